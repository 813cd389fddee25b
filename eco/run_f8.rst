ECO 1 on run f8
===============

ECO 1 ran on run f8's final database (``runs/f8.rst``), the best routed base
so far, which is not signed off. The scripts are those of ``8fff176``, and the
patched tree and its synthesis are the ones of the run on f7
(``eco/run_f7.rst``), since the RTL and the patches have not changed since.
As on f7, the base's database had no stage stamps in its build folder, so the
ECO, its GDS and its sign-off were started by hand with the commands of
``eco/eco.mk``, ``flow/eco.tcl`` on 4 threads and the sign-off on 8. ECO 2 was
not run on f8. On f7 it took 318 cells against the specification's limit of
250 cells, and its
route was stopped unfinished (``eco/run_f7.rst``).

::

    ECO=eco1 ECO_START=build/rast_top/final.odb ECO_PREFER=u_edge_sort.first_wins \
        openroad -exit -no_init -threads 4 flow/eco.tcl

    round 0: u_edge_sort.first_wins takes eco1_net_6 (target net, 3 cells), 452 values fixed
    ABC: the patched start and the target are equivalent at 13229 endpoints
    ECO eco1: 5 cells added (2 by repair), 0 start cells moved, 2 removed
    ECO eco1: 7 nets to route again
    ECO eco1: 10.7 minutes

The patch and its repair are those of f7: an ``inv_1``, an ``o21ai_0`` and a
``nand3_1`` in place of ``u_edge_sort.u_compare.u_join`` and ``_073211_``,
and a ``dlymetal6s2s_1`` and a ``clkbuf_2`` on ``top_equal``. The router's
count by round was 28, 7, 8 and 0, and ``DRT-1231`` did not appear.

Slacks are read by ``eco/stage_slack.tcl`` with each database's own sign-off
SPEF, at ss against the full period (``LOOP_NET=eco1_net_6`` for the patched
database).

=====================================  ==============  ==============
Figure                                 f8              ECO 1
=====================================  ==============  ==============
Cells added (by repair)                                5 (2)
Start cells moved, removed                             0, 2
Router rounds (violations)                             4 (28, 7, 8, 0)
Sorter loop, to ``m_rec*``             +1.935          +0.140
to ``occupancy*``                      +1.961          +0.168
to ``stored*``                         +2.010          +0.217
Alpha stage                            +3.834          +3.834
Setup (TNS)                            -0.684          -0.684
                                       (-23.85)        (-23.85)
Hold                                   +0.038          +0.038
=====================================  ==============  ==============

ECO 1 costs 1.795 ns on the loop here, against 1.654 ns on f7 and the
reserve of 1.73 ns. The loop still closes (+0.140 ns), because f8 kept 0.205 ns
beyond the reserve. By the specification's rule (*ECO reserves*) the reserve
rises to the measured cost plus 0.3 ns when that sum is over it, which now
gives 2.1 ns. The constraint in
``constraints/eco_reserve.sdc`` now holds 2.1 ns, and the next rebuild takes it.
Three placements made with it (``make ci-flow`` on 8 threads from the flow
inputs of ``c85397d``, and CI's rehearsals at ``c85397d`` and ``275da6d``)
read -0.26, +0.02 and -0.05 ns beyond the new reserve with ideal clocks,
within the placed allowance of 5% of the period, with placed setup -0.35,
-0.10 and -0.08 ns. Synthesis did not repeat exactly between clean clones
then; it repeats since commit ``115c316`` (Building and testing, in the README).
None of them has been routed. The worst patched path now
starts at ``u_edge_sort.source``.

Sign-off, from the patched tree::

    SIGNOFF OPEN rast_top_eco1 (not signed off): 26 passed; open: slack, clocks, electrical

The frozen check passes (clock tree, placement, pins and outline without a
change outside the two removed cells) and ``eco_cells`` is 5 against 250.
The open classes are the base's, with the same figures: setup -0.684 ns on
140 endpoints, clock-pin slew 247.95 ps on 18 pins, 62 slew and 12
capacitance misses at ss and one SRAM output at tt. ECO 1 adds no failure of
its own. ``runs/signoff.csv`` holds the revision's figures from this run.

ECO 2 on f8
-----------

ECO 2 ran twice on f8's ECO 1 database (``build/eco1/eco1.odb`` of the run
above), each started by hand with the command of ``eco/eco.mk`` on 6 threads,
with ``ECO_CELL_LIMIT=100000`` so that the stage went on past the cell limit,
which it misses (the stage stops there by default). The patched tree and its
synthesis were made by ``make build/eco2/synth.v`` at ``48b8ba9`` and serve
both runs. Since f7 (``eco/run_f7.rst``), where its incremental route was
stopped at 6,862 violations, ECO 2 routes every signal net again from its
guides (``ECO_ROUTE_ALL``, ``48b8ba9``)::

    ECO=eco2 ECO_START=build/eco1/eco1.odb ECO_PAIRS=1 ECO_ROUTE_ALL=1 ECO_CELL_LIMIT=100000 \
        openroad -exit -no_init -threads 6 flow/eco.tcl

    patch: 287 new cells (48 flops), 200 pins rewired, 28 dead cells removed, 48 flops put on scan chains
    ECO eco2: 318 cells added (31 by repair), 0 start cells moved, 30 removed
    ECO eco2: 226 nets to route again
    ECO eco2: routing all 82361 signal nets again from their guides
    ECO eco2: 126.3 minutes

The patch is f7's: the same 287 cells, 30 removed cells and repair's 31
(9 wire buffers before ``RSZ-3006`` ended ``repair_design``, 9 setup buffers
and 13 hold buffers). The route of every net ended clean after 28 rounds in
2 h 0 min (peak 7.7 GB)::

    83431 60603 56618 16649 5573 2858 1841 1415 1100 891 553 300 147 84 55 25 21 21 13 13 6 6 1 1 1 1 1 0

The first run's sign-off (``make eco2-signoff`` with ``-o`` on the hand-run
database, from the patched tree)::

    SIGNOFF FAIL rast_top_eco2 (not signed off): 21 passed; failed: antenna, power, ir, parasitics, slack, clocks, electrical, goals

==========================  ==============================================================
Check                       First run of ECO 2 on f8
==========================  ==============================================================
frozen                      pass: clock tree, placement, pins and outline, with the 48
                            flops and 30 removed cells of the except list
routing, LVS, DRC           clean
equiv, rtl, gatesim, bench  pass
antenna                     78 nets over the rule (worst ratio 955 on met3, limit 400)
power, IR drop              error: the extraction names the 48 new flops in a form that
                            the power run cannot find
parasitics                  133 of 83,134 nets with no or partial parasitics, at all
                            three corners
setup at ss                 -0.596 ns on 117 endpoints (TNS -21.2 ns), from
                            ``g_entry[8].piece_q[44]`` to ``g_entry[8]``'s edge gate
                            enable (f8: -0.684 ns, 140 endpoints)
hold                        -0.211 ns at ss, -0.183 ns at tt, -0.129 ns at ff, from
                            ``stage3_threshold[2]`` to ``stage4_threshold[2]``
clock-pin slew at tt        350.4 ps on 24 of 11,734 pins, ``stage4_folded[12]``
                            (f8: 248.0 ps on 18)
slew, capacitance at ss     91 and 15 pins (f8: 62 and 12); one SRAM output at tt
goals                       ``eco_cells`` 318 against at most 250
==========================  ==============================================================

Two of its failures were the flow's own:

* ``flow/eco.tcl`` created the 48 new flops with the names of the patched
  synthesis, whose brackets are plain, where the database keeps a flat name
  with its brackets escaped. The extraction then named them in a form that
  the power run could not match (96 instance and pin names not found), and
  the same names stand at the head of the parasitics check's list. The ECO now
  creates and finds cells and nets by the database's form of their names
  (``eco_db_name``, ``0208bdd``).
* A route of every net loses the wires that the base's antenna stage had left
  within the rule. ``flow/eco_antenna.tcl`` now follows ECO 2's route: it
  takes the fill out, adds diodes in rounds as the base's antenna stage does,
  with every cell of the database locked, routes their nets and fills again,
  and writes the diodes to the ECO's list of changes, since they count against
  its limit. It ran on the first run's database (4 threads, 1 h 55 min):

  =====  ==========  ======  ==========================================
  Round  Nets over   Diodes  Router's count by round
  =====  ==========  ======  ==========================================
  1      78          421     3314 731 561 261 170 132 113 82 68 58 55 55 0
  2      11          130     3521 1275 1199 673 320 221 155 155 143 129 73
                             47 45 45 0
  3      1           11      1885 779 748 689 516 449 305 288 258 258 205
                             61 26 0
  =====  ==========  ======  ==========================================

  It ended with no net over the rule and 562 diodes, at the base's margin of
  30% (``antenna_margin``), where one diode for each net repaired would have
  been 90.
  Its placement check then failed (``DPL-0033``, the padding of 172 cells),
  because the new diodes were legalized with the density padding that keeps
  sites free for the ECOs, and the ECO's own cells fill those sites. The
  database was not written. The diodes are now legalized with the cells' own
  spacing alone, as ``flow/eco.tcl`` legalizes its cells, and a session that
  repeats the first round's diodes and legalization on the same database and
  stops before the route passed the check, with the 421 diodes of round 1 in
  place. The whole stage has not
  been run again with that change.

The hold misses sit on the threshold's own stages: stage 3's flops are on the
free clock and stage 4's on resolve's stage 4 gate. Sign-off timed their nets
without parasitics, since it could not match their names, and why the ECO's
hold repair left them was not traced. The clock-pin slew grew on resolve's
stage 4 leaf, which the six flops of ``stage4_threshold`` join. Setup is
0.09 ns better than f8's on the same list paths, which ECO 2 does not touch;
every net was routed again, and the difference was not traced further.

The second run of ECO 2 (``flow/eco.tcl`` of ``0208bdd``, with the same tree,
synthesis and patch) named its 48 flops as the database does and otherwise
repeated the first: the same 318 cells, and the route of every net with the
same count in every round, clean after 28 rounds (123.2 minutes in all). For
time, its sign-off ran on its database as routed, without the antenna stage
(``make eco2-signoff`` on 8 threads, with ``-o`` on the hand-run database)::

    SIGNOFF FAIL rast_top_eco2 (not signed off): 24 passed; failed: antenna, slack, clocks, electrical, goals

==========================  ==============================================================
Check                       Second run of ECO 2 on f8
==========================  ==============================================================
frozen                      pass
routing, LVS, DRC           clean
equiv, rtl, gatesim, bench  pass
parasitics, power, IR drop  pass (the names now match the extraction)
antenna                     78 nets over the rule, as in the first run (the antenna stage
                            was not run on this database)
setup at ss                 -2.068 ns on 227 endpoints (TNS -86.7 ns), from
                            ``stage4_threshold[1]`` to ``g_queue[1].slot_entry[72]``
hold                        -0.009 ns at ss, -0.080 ns at tt, -0.059 ns at ff, from
                            ``g_crb[0].u_crb.rd_data[7]`` to ``stage4_folded[7]``
clock-pin slew at tt        368.2 ps on 24 of 11,734 pins, ``stage4_threshold[0]``
slew, capacitance at ss     146 and 33 pins, the worst at the threshold flops (3.32 ns
                            at ``stage3_threshold[4]/D``, 229.7 fF on
                            ``stage2_threshold[4]/Q`` against 102.5 fF)
goals                       ``eco_cells`` 318 against at most 250
==========================  ==============================================================

With the flops' nets extracted, the first run's setup figure (-0.596 ns) is
seen to have left out the ECO's own stage: the threshold registers are
``sdfxtp_1`` cells driving up to 230 fF over the route, and the alpha stage
misses by 2.07 ns from them, as the global-route estimate on f7 had shown
(-1.34 ns). The ECO's repair did not reach them: ``repair_design`` stopped at
its first ``RSZ-3006`` (a net of the ECO whose loads are start cells, which it
may not buffer), and the wrapper in ``flow/eco.tcl`` ends the step there. The
hold misses now lie on a base path into resolve's stage 4, whose leaf the six
``stage4_threshold`` flops join, and that leaf also carries the 24 slow clock
pins. The views of this revision were made by ``make eco2-views`` and read
back by ``make eco2-views-check`` (PASS), from the database as routed without
the antenna stage. ``runs/signoff.csv`` holds this run's figures for
``rast_top_eco2`` (power 115.83 mW on the workload). The read-back's last
lines::

    Liberty ff_n40C_1v95: linked, 14 port paths timed
    GDS top cell rast_top, 540 cells, 51 layers, box (0.000, 0.000) to (3302.340, 1115.200)
    GDS box equals the LEF's SIZE 3302.34 BY 1115.2
    SPEF: 83134 nets at every corner
    SDC: clk and the case analysis of each mode present
    views_check: PASS

Changes to the ECO flow after the second run
--------------------------------------------

Three changes answer the second run's failures at their causes:

* ``eco_repair`` (now in ``flow/common.tcl``, ``5675eab``) goes on past
  ``RSZ-3006``: it reads the net that the resizer names, marks it dont_touch
  and runs the repair again, so that one net whose loads are start cells no
  longer ends the step. On the third run ``repair_design`` left one net
  (``u_resolve.stage4_visible[4]``) and then found 21 slew and 1
  capacitance misses, resized 20 cells and buffered one net.
* A new flop joins the clock leaf that has the register nearest to it and
  moves beside that register (``eco_clock``, ``57f15f4``), where it had
  joined the leaf whose buffer was nearest and stayed where its data pins
  pulled it, so that six flops hung on one stage 4 leaf from up to 600 um.
  The legalizer then placed the flops up to 210 um from the registers they
  were put beside, since the sites there are taken.
* ``flow/eco_routed.tcl`` (``188c24c``, was ``flow/eco_antenna.tcl``) runs
  after each ECO's route: it extracts the routed database, repairs the ECO's
  own cells and nets again with those parasitics (slew and capacitance, then
  setup by gate sizing in rounds with the extraction read again, then hold;
  every other cell and net dont_touch), legalizes what it added among the
  locked others, routes what changed, and then runs the antenna rounds. The
  stock setup moves stopped there on ``RSZ-0074`` (a buffer tree from global
  routes for a base net), so setup repair sizes gates only, as the base's
  repair on a routed database does.

The routed stage on the second run's database
---------------------------------------------

The stage of ``188c24c`` ran on the second run's database
(``0208bdd``'s ECO, 318 cells) by hand on 6 threads::

    ECO=eco2 openroad -exit -no_init -threads 6 flow/eco_routed.tcl

===================================  =========================================
Step                                 Routed stage on the second run
===================================  =========================================
as routed, extracted                 setup -2.05 ns (TNS -82.89 ns), hold
                                     -0.04 ns
slew and capacitance                 one net left (RSZ-3006), 18 slew misses,
                                     18 cells resized
setup, sizing round 1                8 cells sized up: -0.55 ns with the
                                     extraction read again (TNS -17.09 ns)
setup, sizing round 2                no move found, -0.55 ns
hold                                 17 endpoints, 2 hold buffers, -0.04 ns
                                     left (RSZ-0064: the misses lie on base
                                     nets, which the stage may not touch)
route of the changes                 30 cells new, moved or resized;
                                     987 146 70 43 43 0
antenna round 1                      75 nets over the rule; its diodes' route
                                     17307 6761 5515 3195 2083 1408 1088
                                     648 611 568 261 217 200 (stopped)
===================================  =========================================

The run was stopped at the session's end in the route of the first antenna
round, so the stage did
not finish, wrote no database and the revision was not signed off through it.
Sizing 26 of the ECO's cells took the alpha stage from -2.05 to -0.55 ns by
the stage's own reading; which paths hold the -0.55 ns was not read. Nor were
the hold misses left (-0.04 ns), which the stage could not buffer; on the
second run's sign-off the hold miss lay on a base path into resolve's stage
4, whose leaf the clock move above is meant to leave as the base had it.

A first trial of the stage, on one thread and with the stock setup moves,
stopped on ``RSZ-0074``, which is why setup repair there sizes gates only;
its second trial repeated the table's repair and route figures on one thread
and was stopped in its first antenna round once the run above started.

ECO 2, third run
----------------

The third run (``flow/eco.tcl`` of ``57f15f4``, with the same tree, synthesis
and patch, ``ECO_REUSE_PATCH=1``, ``ECO_CELL_LIMIT=1000``, 6 threads) added
308 cells (21 by repair) and removed 30. Its route of every net ran behind
the second run's from the sixth round on::

    third   82197 59452 56322 17384 5489 3080 2027 1548 1335 1083 746 516 421 392 360 256 249 1130 196 (stopped)
    second  83431 60603 56618 16649 5573 2858 1841 1415 1100 891 553 300 147 84 55 25 21 21 13 13 6 6 1 1 1 1 1 0

with rounds of up to 25 minutes from the fourteenth on. Where its
violations lie was not read, since the ECO's route wrote no report before its
last round; it now writes one every ``ROUTE_DRC_STEP`` rounds (``0267c52``).
The route was stopped in its 20th round at the session's end, so the third run wrote no
database and was not signed off. Whether the moved flops crowd the sites
around resolve's stage 4 registers, and so slow the route, was not read.

What failed and what was not run
--------------------------------

* ECO 2 misses its cell limit (318, and 562 diodes more where the antenna
  stage ran), its alpha stage (-2.07 ns), electrical limits, clock-pin slew
  and hold. Its repair stops at the first net that it may not buffer.
* The antenna stage ran on the first run's database only, and its placement
  fix was checked only up to its first round's legalization; no database of
  ECO 2 both routed and antenna-clean has been signed off.
* ECO 1 was not run again on a new base, and not through the routed stage.
* The routed stage's antenna rounds and the sign-off of a database that has
  been through it did not finish within the session; the third run's route did not finish either.
