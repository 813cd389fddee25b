ECO rehearsal on run g4
=======================

Both ECOs were tried on the revised placement before netlist freeze: a copy of
run g4's global-route database, which has the ECO padding and repair at
global route but no detailed routing. ``flow/eco.tcl`` ran on 4 threads with
``ECO_ROUTE_ROUNDS=0``, so the changed nets were routed globally only, and
every slack below is read with global-route parasitics at ss_100C_1v60 and
the flow's constraints. The netlist of g4 is that of the current RTL and
synthesis settings, so the patches change only what the ECOs change.

ECO 1, the tie-break
--------------------

Of 13,229 endpoints, 80 differ, all behind the run-head select. Three forms of
the patch were tried, and ABC proved each on the first search:

=========================================  =======  =========  ==========  =============
Patch                                      Patch    Added      Worst loop  Cost on the
                                           cells    (repair)   slack (ns)  loop (ns)
=========================================  =======  =========  ==========  =============
g4 as it is                                                    +1.49
equality tree beside the kept compare      22       26 (4)     -0.70       2.19
reversed compare, search left to itself    24       34 (10)    -0.73       2.22
reversed compare, ``ECO_PREFER``           27       27 (0)     -0.31       1.81
=========================================  =======  =========  ==========  =============

Slack is against the full period, and none of the forms moved a start cell.
The first form did reuse the base's compare result: its last gates replaced
one ``or2`` on the loop, and the path through ``u_edge_sort.first_wins`` lost
only 0.30 ns. The equality tree beside it was slower than the compare it
should have matched, though::

    5.416  source$_DFFE_PN0P_/Q
    9.286  _108996_/Y (o21ai_0)        head bit, now with 5 loads
   11.484  eco1_cell_5/Y               nor2, nor4_1, nor4b_2, inv
   12.515  eco1_cell_2/Y (o31ai_4)     0.961 ns slew into 275 um of wire
   12.928  eco1_cell_1/Y (nand2_4)     the last gate on the loop
   15.378  g_reader[1].u_reader.stored[1]/D, slack -0.698

The kept form (the third, now in the patch) rebuilt the whole compare beside
the base's, and its worst path reads the same way: the head bit leaves its
multiplexer's ``o21ai_1`` at 9.38 ns, about 1.0 ns later than the base's worst
head bit because of the copy's load, the copy's four small gates and the
``nand2_1`` that drives the loop's ``or2`` take 2.5 ns where the base's sized
compare takes 2.0, and the ``or2`` then takes 0.74 ns for 0.49 on the slow
edge.

This is where run f1's 2.1 ns went as well. The extra logic is one or two
gates deep, but every form reads the run heads from the multiplexer outputs
that the base's compare already loads, and the copied gates are size 1, placed
up to 275 um from the gate they feed, and repair may not size the base's
cells. On f1 the patch also copied the multiplexers.

The measured cost, 1.81 ns, is over the 1.5 ns reserve, so the reserve rises
to 2.11 ns. ``scripts/eco_reserve.tcl`` on g4's database then reads::

    eco_reserve: sorter loop   reserve 2.11 ns, slack beyond it -0.60 ns
    eco_reserve: resolve alpha reserve 2.50 ns, slack beyond it +1.30 ns
    eco_reserve: FAIL short of the reserve beyond the placed allowance of -0.57 ns: sorter loop

The base loop cannot hold it. A change of the sorter's RTL before netlist
freeze would let it: compare the full 8-bit key ``{ytop, up & tie_break}`` in
the base, with ``tie_break`` a register that resets to 0, so that ECO 1 only
ties that register's input high and puts no new load or gate on the loop. The
8-bit compare costs the base about one comparator level (0.3 to 0.5 ns), which
the 1.5 ns reserve already covers.

ECO 2, the threshold
--------------------

ECO 2 started from ECO 1's first database. The compare lands in resolve's
alpha stage, from the ``stage4_*`` registers into the word queue entries
(``g_queue*.slot_entry*``), with ``ECO_PAIRS=1``. The first search, without
pairs, rebuilt each pixel's visible term with 41 to 64 cells and was stopped
after five rounds. With pairs::

    endpoints: 13283 in the target, 200 differ, 54 only in the target, 0 only in the start
    pair 0: u_resolve.alpha[41] takes eco2_net_170 for n1775 (43 cells), 2588 values fixed
    ABC: the patched start and the target are equivalent at 13283 endpoints
    patch: 562 new cells (48 flops), 176 pins rewired, 304 dead cells removed, 48 flops put on scan chains
    ECO eco2: 599 cells added (37 by repair), 0 start cells moved, 304 removed

Each pixel's pair copies about 43 cells, because synthesis rebuilds the
compare from the adder's partial sums past the kept alpha nets, and the
copies' load slows the base's alpha outputs (a ``nor2_2`` there now takes
1.98 ns).

==================================  ===========  ===============
Figure                              g4           g4 with ECO 1
                                                 and ECO 2
==================================  ===========  ===============
Alpha stage into the word queue     +3.37 ns     -1.15 ns
Descriptor to ``stage2_*``          +1.44 ns     +0.37 ns
Head entry to the output register   +3.31 ns     +3.31 ns
``pix_ready`` to the output         +0.57 ns     +0.57 ns
Cells added: patch, repeaters,      n/a          562, 23, 12
hold cells
Start cells moved, removed          n/a          0, 304
Flow time, peak memory              n/a          4.1 min, 2.7 GB
==================================  ===========  ===============

The 23 repeaters (17 wire buffers and 6 rebuffers) serve mostly the threshold
bits on their way from the descriptor queue across the strip. Added and moved
cells come to 599 against the limit of 250, and the stage misses timing by
1.15 ns, so ECO 2 fails in this form.

What did not run
----------------

* Detailed routing, the fill check, GDS and ``signoff run`` of either ECO
  configuration. The figures rest on global-route parasitics.
* The scan flush of either ECO netlist, and the gate-level bench.
* ECO 2 on the database of the third ECO 1 form, which is the one in the
  patch. It started from the first form's, whose function is the same.
* Hold at the fast corner beyond the flow's own repair, and the ``[frozen]``
  check.
* Run f2's detailed route, which had not finished.
