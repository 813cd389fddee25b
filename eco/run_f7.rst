ECO runs on run f7
==================

Both ECOs ran on f7's routed database (``final.odb`` of g7's route, repaired
at ``90c38eb``), the best routed base so far. f7 is not signed off, so the
revisions cannot be either. What is judged here is whether each ECO adds a
failure that f7 does not have. The scripts are those of ``913a5d8`` with the
changes below, and ``flow/eco.tcl`` ran on 4 threads with the default 64
route rounds.

The base's database had no stage stamps in this build folder, so make would
have rebuilt the whole flow for any target that reads ``final.odb``. The
physical ECOs, the GDS and the sign-off runs were therefore started by hand
with the commands of ``eco/eco.mk`` (``make eco1-synth``, ``make
eco2-synth`` and ``make eco-bench`` ran through make). The recipes had left
out the search steering that both rehearsals used, ``ECO_PREFER`` for ECO 1
and ``ECO_PAIRS=1`` for ECO 2, and now pass them.

Slacks are against the full period at ss_100C_1v60, read by
``eco/stage_slack.tcl``. A routed database is read with its own sign-off
run's SPEF (``PARASITICS``), which gives f7's sign-off figures exactly
(setup -1.069 ns, TNS -72.154 ns, hold +0.009 ns). ECO 2's database has
global routes only on its changed nets, so both sides of its table are read
with global-route estimates instead.

ECO 1, the tie-break
--------------------

::

    ECO=eco1 ECO_START=build/rast_top/final.odb ECO_PREFER=u_edge_sort.first_wins \
        openroad -exit -no_init -threads 4 flow/eco.tcl

::

    round 0: u_edge_sort.first_wins takes eco1_net_6 (target net, 3 cells), 452 values fixed
    ABC: the patched start and the target are equivalent at 13229 endpoints
    ECO eco1: 5 cells added (2 by repair), 0 start cells moved, 2 removed
    ECO eco1: 7 nets to route again

The patch is the one rehearsed on g7: an ``inv_1``, an ``o21ai_0`` and a
``nand3_1`` that replace ``u_edge_sort.u_compare.u_join`` and the
less-than's last ``nand2`` (``_073211_``). Repair again put a
``dlymetal6s2s_1`` and a ``clkbuf_2`` on ``top_equal``. The router found 30,
7, 20 and 0 violations in its four rounds. Pin access took 4 min 55 s, the
rounds 2 min 49 s and the whole ECO 10.9 minutes. The process peaked at
6,159,564 kB. ``DRT-1231`` did not appear.

=====================================  ==============  ==============
Figure                                 f7              ECO 1
=====================================  ==============  ==============
Cells added (by repair)                                5 (2)
Start cells moved, removed                             0, 2
Flops added                                            0
Router rounds (violations)                             4 (30, 7, 20, 0)
Route, whole ECO (minutes)                             8.1, 10.9
Sorter loop, to ``m_rec*``             +1.931          +0.277
to ``occupancy*``                      +1.959          +0.307
to ``stored*``                         +2.008          +0.356
Alpha stage                            +3.852          +3.852
Setup (TNS), endpoints below zero      -1.069 (-72.2)  -1.069 (-72.2)
                                       257             257
Hold, worst corner                     +0.009          +0.009
=====================================  ==============  ==============

The loop loses 1.654 ns, 0.08 ns inside its reserve of 1.73 ns. Its worst
path now starts at ``u_edge_sort.source`` and runs through the equality
(9.840 ns at the ``nor4_1``), the two repair buffers (0.78 ns), the
``o21ai_0`` and the ``nand3_1``, which drives its wire to the loop's
``o21ai_4`` with a 1.09 ns edge (1.16 ns). It ends at ``m_rec[62]`` at
14.930 ns.

The first sign-off run failed the frozen check on two items::

    fail placement: 2 changes: _073211_ (removed), u_edge_sort.u_compare.u_join (removed)
    fail listed: 1 frozen.except names that match no change: FILLER_*

The fill placed again does not count as a change, so ``FILLER_*`` left the
except list, and the two removed cells joined it with their reason. The run
also errored in its record check, because ``runs/signoff.csv`` had no row
for ``rast_top_eco1``. The ECO sign-off recipes now run with ``--record`` as
the base's does, and copy the file back to the checkout. Every other class
reads exactly as f7's:

==========================  ========================  ========================
Check                       f7                        ECO 1
==========================  ========================  ========================
Verdict                     OPEN, 24 passed           FAIL, 24 passed
setup at ss                 -1.069 ns, 257 ends       -1.069 ns, 257 ends
hold (worst)                +0.009 ns                 +0.009 ns
antenna nets                121                       121
slew and capacitance, ss    98 and 19                 98 and 19
capacitance, tt             1 SRAM output             1 SRAM output
clock-pin slew, tt          253.4 ps, 18 pins         253.4 ps, 18 pins
routing, LVS, DRC           clean                     clean
equiv, rtl, bench, gatesim  pass                      pass
power, IR drop              115.6 mW, 0.064%          115.6 mW, 0.064%
frozen                      not applicable            2 removed, not listed
record                      recorded                  no row
goals                       2 of 2                    3 of 3, eco_cells 5
==========================  ========================  ========================

The second run, with the except list corrected and ``--record``, gave::

    PASS  frozen       5 of 5 items passed, 258 s
            note: placement: frozen.except allows 2 changes
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rast_top_eco1 (not signed off): 25 passed; failed: antenna, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

Its failing classes are exactly f7's open ones, with f7's figures, so ECO 1
adds nothing that fails. The verdict is FAIL and not OPEN because
``signoff/pending`` names ``rast_top`` only, so in the ECO configuration the
base's open classes count as failures. Its figures are now in
``runs/signoff.csv`` under ``rast_top_eco1``.

ECO 2, the threshold
--------------------

ECO 2 started from ECO 1's database::

    ECO=eco2 ECO_START=build/eco1/eco1.odb ECO_PAIRS=1 \
        openroad -exit -no_init -threads 4 flow/eco.tcl

::

    pair 0: u_resolve.clipped_alpha[42] takes eco2_net_160 for n783 (38 cells), 2833 values fixed
    ...
    pair 48: u_resolve.clipped_alpha[45] takes eco2_net_522 for n766 (38 cells), 153 values fixed
    round 2: net1260 takes eco2_net_524 (target net, 1 cells), 311 values fixed
    ABC: the patched start and the target are equivalent at 13283 endpoints
    patch: 287 new cells (48 flops), 200 pins rewired, 28 dead cells removed, 48 flops put on scan chains
    ECO eco2: 318 cells added (31 by repair), 0 start cells moved, 30 removed
    Error: eco.tcl, 357 ECO eco2 adds or moves 318 cells, more than 250

The patch has g7's 287 cells, all 48 masks paired on the hook buffers'
outputs and no hook buffer removed. Repair added 31 cells (9 wire buffers
before ``RSZ-3006`` on ``u_resolve.stage4_visible[4]`` ended
``repair_design``, 9 setup buffers and 13 hold delay cells). ECO 2 is 68
cells over the limit and is a miss. It was run again on the same patch with
``ECO_REUSE_PATCH=1 ECO_CELL_LIMIT=100000`` to read the timing.

That run's incremental route did not come close. After the first round the
router found 10,249 violations (4,489 shorts on met1 and 2,722 on met2), with
50,800 um more wire than ECO 1. It was stopped at 80% of the second round
(6,862 violations), 14.5 minutes in, because it had reached 7,282,228 kB.
The flow takes off the whole wire of every net that gains or loses a pin,
and ECO 2 touches many. The flow counted 226 nets to route again, and 347 of
ECO 1's routed nets carry no wire in ECO 2's database, 100.6 mm in all
(their lengths read from ECO 1's DEF):

==============================================================  ====  =====
Nets whose wire was taken off                                   Nets  mm
==============================================================  ====  =====
Clipped alpha, which the pairs and the compares change          64    18.5
Other nets that the patch rewires or joins                      141   55.0
Nets of the 28 gates that the patch removes                     48    3.7
Scan hops of the new flops                                      55    4.1
Scan enables that the new flops join (93 to 144 pins each)      11    11.4
Clock nets that the new flops join                              28    7.7
==============================================================  ====  =====

Most of the work is therefore the patch's own rewiring, and the scan enables
and clock nets add a fifth. A second attempt on 2 threads took 9.4 minutes
for pin access and reached 6,036,600 kB at 60% of the first round, with
4,056 violations as on 4 threads, and was stopped as well. The threads thus
do not set the memory, and ECO 1's first round, with 30 violations, took
nearly as much. No ``DRT-1231`` appeared in either attempt.

The timing was then read on a third run with ``ECO_ROUTE_ROUNDS=0``, which
leaves the changed nets to global routing (1.8 minutes, 2,823,784 kB):

=============================================  ===============  ===============
Figure (global-route estimate)                 ECO 1            ECO 2
=============================================  ===============  ===============
Cells added (by repair)                                         318 (31)
Start cells moved, removed                                      0, 30
Flops added                                                     48
Alpha stage, ``stage4_*`` to the queue         +3.200           -1.343
``stage4_threshold`` to the queue                               -1.343
Descriptor to ``stage2_threshold``                              +4.978
Sorter loop                                    -0.109           -0.104
Setup (TNS)                                    -0.329 (-14.0)   -1.343 (-43.3)
Hold                                           +0.038           -0.009
=============================================  ===============  ===============

Global-route estimates do not agree with the extraction on the routed base
(ECO 1 reads setup -0.329 ns against -1.069 ns extracted, and the loop
-0.109 ns against +0.277 ns), so only the difference between the columns
counts. The hold figure of ECO 2 was not traced. The alpha stage now misses
from the threshold register itself::

    8.045  u_resolve.stage4_threshold[1]$_DFF_P_/Q (sdfxtp_1)   187 fF, 2.72 ns slew
    9.654  eco2_cell_47/Y (inv_1)                                8 loads
   13.597  eco2_cell_168/Y (nand2_2)                             end of the compare
   14.271  wire1220/X (buf_6)                                    base repeater
   15.790  _061138_/Y (nand4_2)                                  base sent[0] gate
   16.395  g_queue[1].slot_entry[72]/D, slack -1.343

The new register is a ``sdfxtp_1`` that drives 187 fF over the global route
to the compares, 2.83 ns from clock to output, and repair left it at that
size.

The frozen check and the goals alone (``--only frozen,goals``) on this
database failed as ECO 1's first run did, on the cells that the ECO removes
and on ``FILLER_*``, and on the cell count (``eco_cells``, 318 against at
most 250)::

    fail placement: 30 changes: _061009_ (removed), _061013_ (removed), _061017_ (removed), _061021_ (removed), _061025_ (removed) and 25 more
    fail listed: 1 frozen.except names that match no change: FILLER_*
    note: clock_tree: frozen.except allows 48 changes

The 30 are the 19 gates and 9 repeaters that the patch sweeps and two hold
delay cells on the scan hops that new flops split. With them listed and
``FILLER_*`` gone, the check passes (48 clock-tree and 30 placement changes
allowed). Placement and the clock tree do not depend on the route, so the
list holds for a routed ECO 2 with this patch.

The scan flush of ``eco2.v`` passes on all eight chains, 11,734 flops in
chains of 1,460 to 1,495. ECO 2's full sign-off was not run. Its database
has no detailed routes on the changed nets, so
routing, LVS and extraction would fail on opens that say nothing about the
change.

Bench
-----

``make eco-bench`` passes on both patched trees: 12 of 12 items on ECO 1's
tree and 13 of 13 on ECO 2's, with the coverage rate at 3.9363 pixels per
cycle on both. To show that the revision before each change fails its new
case, ``signoff run signoff/rast_top.toml --only design,bench`` ran on
two scratch copies. The first is ECO 1's tree with the base's ``rtl/``, and
it fails 5 of 12 items: the seam case at the first sub-case as in the
rehearsal (``beat 72 of path 0``), and both runs each of the directed and
overflow cases, whose expected beats the change moves. The second is ECO 2's
tree with ECO 1's ``rtl/``, and it fails the threshold case alone::

    fail run/test=threshold: ERROR at cycle 1365 (15512080): beat 179 of path 2 (counted from 0) is wrong

What failed and what did not run
--------------------------------

* ECO 2 adds 318 cells against the specification's limit of 250 cells, and
  its alpha stage misses by about 1.3 ns from the threshold register.
* ECO 2's incremental route was stopped with 6,862 violations, at 7,282,228
  kB. The router takes up a net that keeps its wire only where it finds a
  violation, so a net that gains or loses a pin must lose all of its wire,
  and ECO 2 takes the wire off 347 nets. A smaller patch is the main cure.
* ``DRT-1231`` did not appear in ECO 1's route or in the parts of ECO 2's
  that ran, so its cause on f1 was not traced further and ``flow/eco.tcl``
  keeps its retry. f1's own route still had 138,883 violations.
* ECO 2's detailed route, GDS and full sign-off.
* ECO 1's route peaked at 6,159,564 kB. The design held about 3.6 million kB
  before the rounds began.
