ECO rehearsal on run g6
=======================

Run g6 (commit ``e49730c``) is the first placement and global route of the
RTL with the split sorter compare and the buffered clipped alpha, so it is the
first database on which the two patches in their present forms could be
tried. Both ran on a copy of g6's global-route database with
``flow/eco.tcl`` on 4 threads and ``ECO_ROUTE_ROUNDS=0``. The database has no
detailed wires, so the flow reports "0 nets to route again", and the changed
nets got their routes from the incremental global route (six or seven guides
on each new net of ECO 1).

Every slack below is against the full period, with global-route parasitics
at ss_100C_1v60 and the propagated clock, read from the written database by
``eco/stage_slack.tcl``. Read that way, g6 itself gives setup -0.054 ns
(TNS -0.30 ns) and hold +0.050 ns, the figures of its own stage log.

ECO 1, the tie-break
--------------------

The patched tree was synthesized with ``make eco1-synth`` and the patch run
as::

    ECO=eco1 ECO_START=build/rast_top/7_global_route.odb ECO_ROUTE_ROUNDS=0 \
        ECO_PREFER=u_edge_sort.first_wins openroad -exit -no_init -threads 4 flow/eco.tcl

The search found the patch in its first round, and ABC proved it::

    endpoints: 13229 in the target, 80 differ, 0 only in the target, 0 only in the start
    round 0: u_edge_sort.first_wins takes eco1_net_6 (target net, 3 cells), 452 values fixed
    ABC: the patched start and the target are equivalent at 13229 endpoints
    patch: 3 new cells (0 flops), 1 pins rewired, 2 dead cells removed, 0 flops put on scan chains
    ECO eco1: 3 cells added (0 by repair), 0 start cells moved, 2 removed

The patch is an ``inv_1`` on the up bit of reader 0's head, an ``o21ai_0``
that joins it with reader 1's up bit and ``top_equal``, and a ``nand3_1``
that drives the loop's ``o21ai_4`` (``_070659_``) in place of
``u_edge_sort.first_wins``. Note that it replaces two gates, not one. The
``nand3_1`` also takes the inputs of the less-than's last ``nand2_1``
(``_073236_``), so that gate goes with the ``or2_4`` (``u_join``), and both
kept nets, ``top_less`` and ``first_wins``, are left without a driver or a
load. Repair found no setup violation against the period and sized nothing.
Run again without ``ECO_PREFER``, the search found the same three cells.

=====================================  ==========  ==========
Loop endpoints (``u_edge_sort.``)      g6 (ns)     ECO 1 (ns)
=====================================  ==========  ==========
``g_reader*.u_reader.stored*``         +1.481      +0.052
``g_reader*.u_reader.occupancy*``      +1.605      +0.177
``left_second*``                       +1.733      +0.305
``m_rec*``                             +1.711      +0.315
``left_first*``                        +1.760      +0.330
``g_reader*.u_reader.read_slot*``      +1.891      +0.462
=====================================  ==========  ==========

These are the paths through ``u_edge_sort.first_wins`` on g6 and through
``eco1_net_6`` after the patch. The cost on the loop is 1.481 - 0.052 =
1.43 ns. Nothing else moved: setup stays at -0.054 ns, hold at +0.050 ns and
resolve's alpha stage at +2.685 ns.

The worst patched path starts at the same register as g6's, but reaches the
patch through the up bit of reader 0's head::

    5.846  u_edge_sort.source$_DFFE_PN0P_/Q
    8.516  _070886_/Y (nand2_2)       head select, 8 loads, 121 fF, 0.97 ns slew
    9.831  _107344_/Y (o31ai_1)       up bit of the head, 0.71 ns slew
   10.197  eco1_cell_3/Y (inv_1)
   10.832  eco1_cell_2/Y (o21ai_0)
   11.857  eco1_cell_1/Y (nand3_1)    40 fF, 0.94 ns slew, 195 um to the o21ai_4
   12.594  _070659_/Y (o21ai_4)       0.74 ns, was 0.41
   14.769  g_reader[1].u_reader.stored[1]/D, slack +0.052

On g6 the same path left the less-than's ``nand2_1`` at 10.150 ns and the
``or2_4`` at 10.783 ns, and ``_070659_`` switched at 11.194 ns. After the
patch it switches at 12.594 ns, and the rest of the path is unchanged, so the
endpoint sees 1.43 ns less. The 1.40 ns goes to three places. The up bits never fed the base's
compare, so their multiplexer was never sized for the loop, and the first
run's up bit arrives at 9.83 ns behind a select that crosses 460 um of the
strip. Then come three size-0 and size-1 gates, 2.0 ns in all, where the
base's last gate, the ``or2_4``, took 0.63 ns. Finally, the ``nand3_1`` drives the 195 um to the
loop's ``o21ai_4`` with a 0.94 ns edge, which costs that gate another
0.33 ns. Read through each input of the patch, the worst slack is +0.052 ns
through the up bits, +0.243 ns through ``top_equal`` and +0.771 ns through
the less-than, so even the path that the base sized loses 0.71 ns to the
weaker last gate.

ECO 2, the threshold
--------------------

ECO 2 started from ECO 1's database, with ``make eco2-synth`` for the target
and ``ECO_PAIRS=1`` as on g4::

    ECO=eco2 ECO_START=build/eco1/eco1.odb ECO_ROUTE_ROUNDS=0 ECO_PAIRS=1 \
        openroad -exit -no_init -threads 4 flow/eco.tcl

The search paired 8 base nets ``u_resolve.alpha[*]`` (36 to 39 cells each)
and 121 queue inputs ``u_resolve.g_queue[*].next[*]``, and copied 44 more
queue cones::

    endpoints: 13283 in the target, 200 differ, 54 only in the target, 0 only in the start
    pair 0: u_resolve.alpha[42] takes eco2_net_162 for n826 (39 cells), 2833 values fixed
    pair 8: u_resolve.g_queue[3].next[73] takes eco2_net_452 for n421 (99 cells), 1786 values fixed
    ABC: the patched start and the target are equivalent at 13283 endpoints
    patch: 585 new cells (48 flops), 176 pins rewired, 489 dead cells removed, 48 flops put on scan chains
    ECO eco2: 658 cells added (73 by repair), 0 start cells moved, 490 removed
    Error: eco.tcl, 351 ECO eco2 adds or moves 658 cells, more than 250

The flow stops there, as it must. It was run again with
``ECO_REUSE_PATCH=1 ECO_CELL_LIMIT=100000``, the same patch, to read the
timing. Repair stopped early in two of its steps (``RSZ-3006`` on
``eco2_net_928`` in ``repair_design``, ``RSZ-3009`` on
``u_resolve.stage4_threshold[1]`` in the hold repair), and its setup step
added 73 buffers (38 ``buf_12``, 30 ``buf_2``) and sized 93 cells.

===============================================  =========  ==========
Figure                                           ECO 1      ECO 2
===============================================  =========  ==========
Cells added (by repair)                                     658 (73)
Start cells moved                                           0
Flops added                                                 48
Removed, of them ECO hook buffers                           490, 40
Alpha stage, ``stage4_*`` to the queue entries   +2.685     -2.014
Threshold register to the queue entries                     -0.556
Descriptor to ``stage2_threshold``                          +3.846
From ``pix_ready``                               +0.257     +0.257
Band walker to the lanes                         +0.09      -1.00
Worst setup (TNS)                                -0.054     -2.014
                                                 (-0.30)    (-85.3)
Worst hold at ss, at ff                          +0.289,    -0.539,
                                                 +0.050     -0.268
===============================================  =========  ==========

ECO 2 therefore misses the limit of 250 cells more than twice over, and the
alpha stage misses the period by 2.01 ns, 4.70 ns below its slack on ECO 1's
database.

The buffered clipped alpha did not keep the slot multiplexers out of the
patch. The patched tree's netlist has no ``shown_alpha`` net at all:
synthesis merges the masks into the queue's slot multiplexers, because
nothing keeps the masked value. The pairs then find no net to give the loads
of ``u_resolve.clipped_alpha``, so the search paired the buffers' inputs
instead, and for the rest it copied the multiplexers, as it did on g4. Of the
64 kit buffers, 40 lost their loads and were swept, and the other 24 now
carry a masked value. A kit buffer (or keep) on each masked bit in the patched
RTL would give the pairs their 48 nets. That has not been tried, since the
patches are not changed in this rehearsal.

The worst path shows the cost of pairing ahead of the buffers::

    5.862  u_resolve.stage4_folded[91]$_DFF_P_/Q
    8.303  _061999_/Y (o21ai_0)        alpha adder
   11.161  _062000_/Y (a21oi_2)        base gate, 204 fF, 3.81 ns slew
   15.531  eco2_cell_393/Y (inv_1)     seven patch gates, 4.37 ns
   16.174  wire573/X (buf_4)
   16.662  u_resolve.g_clipped[58].u_buffer/X
   17.126  g_queue[0].slot_entry[58]/D, slack -2.014

The adder's last gate sits at the south edge of the core (3142, 33 um) and
the first patch gates some 500 um to the north-west of it (2744, 544 um). The
path then goes back south to the kit buffer and north again to the queue. Repair may not size or buffer the
base's ``a21oi_2``, so its 2.86 ns stays.

The hold misses have another cause. ``eco_clock`` in ``flow/eco.tcl`` takes
the nearest net below the clock root that drives any sequential cell, and the
kit's clock gates count as such. Twelve of the new flops were therefore hung
on ``clk_delay_47`` and ``clk_delay_45``, tree nets that drive only a clock
gate. ``clk_delay_47``, a ``clkbuf_4`` that drove 7 fF, now drives 247 fF,
and its delay goes from 0.29 to 1.03 ns at ss (0.10 to 0.41 ns at ff), which
delays the whole subtree of the band walker's gather gate. That gives the
-0.539 ns hold (161 endpoints, 129 of them scan inputs in the walker) and the
-1.00 ns on the paths from the walker to the lanes. The fix belongs in the
flow (only flops should mark a leaf) and has not been made here.

The reserves
------------

The sorter loop's reserve is 1.5 ns. ECO 1 costs 1.43 ns, which is under the
rule of more than 1.5 ns, so by that rule the reserve holds, with 0.07 ns to
spare. The reason written in ``constraints/eco_reserve.sdc``, and the
specification's section *ECO reserves*, give the rule as more than 1.2 ns
instead. By that rule the reserve rises to 1.73 ns. The two texts disagree,
and this record does not settle which one stands. The specification's rule
was kept, so the reserve is now 1.73 ns. Note also that g6's loop
already has +1.481 ns, 0.02 ns inside the 1.5 ns reserve, and would be
-0.25 ns against 1.73 ns, where the routed base must reach zero.

ECO 2 does not fit in 250 cells in its present form (658 added), and the
2.5 ns reserve of the alpha stage does not cover it (4.70 ns lost).

``scripts/eco_reserve.tcl`` does not set the propagated clock before it
reads the constraints, so it times g6 with an ideal clock. It reports +0.06
and +0.61 ns beyond the two reserves, where the propagated clock gives -0.02
and +0.19 ns. On ECO 1's database it stops with "no timed path for the sorter
loop", because ``u_edge_sort.first_wins`` no longer carries the loop. The
first fault is mended (the script now times any database with its clock
tree by propagated clocks). The second stays, and matters once the ECO
revisions are checked against their reserves.

What did not run
----------------

* Detailed routing, extraction, antenna repair, GDS and ``signoff run`` of
  either ECO. The figures rest on global-route parasitics.
* Any form of ECO 2 other than the one in ``eco/eco2``, and ECO 2 with new
  flops on flop leaves of the clock tree alone.
* The scan flush and the gate-level bench of either ECO netlist.
* Repair toward the reserves or with a margin. The flow repairs against the
  period, so it left ECO 1's three gates at sizes 0 and 1 with +0.052 ns.
