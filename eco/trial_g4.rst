ECO rehearsal on run g4
=======================

Both ECOs were tried on the revised placement before netlist freeze: a copy of
run g4's global-route database, which has the ECO padding and repair at global
route but no detailed routing. ``flow/eco.tcl`` ran on 2 to 4 threads with
``ECO_ROUTE_ROUNDS=0``, so the changed nets were routed globally only, and
every slack below is read with global-route parasitics at ss_100C_1v60 against
the full period, except where it says beyond a reserve. The netlist of g4 is
that of the current RTL and synthesis settings, so the patches change only
what the ECOs change.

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
the base, with ``tie_break`` a kept register that resets to 0 and holds its
value, so that ECO 1 only ties that register's input high and puts no new load
or gate on the loop. The 8-bit compare costs the base about one comparator
level (0.3 to 0.5 ns), which the 1.5 ns reserve already covers.

ECO 2, the threshold
--------------------

The compare lands in resolve's alpha stage, from the ``stage4_*`` registers
into the word queue entries (``g_queue*.slot_entry*``). Of 13,283 endpoints,
200 differ and 54 are new. The first search, without pairs, rebuilt each
pixel's visible term with 41 to 64 cells and was stopped after five rounds.
With ``ECO_PAIRS=1`` the script pairs each base alpha net with the shown alpha
that replaces it::

    pair 0: u_resolve.alpha[41] takes eco2_net_162 for n906 (39 cells), 2588 values fixed
    ABC: the patched start and the target are equivalent at 13283 endpoints
    patch: 510 new cells (48 flops), 176 pins rewired, 307 dead cells removed, 48 flops put on scan chains
    ECO eco2: 552 cells added (42 by repair), 0 start cells moved, 307 removed

The second run took the cone cut, the kept clipped alpha alone and the
block's own constraints together, and each later run changed one thing.
Slack is against the full period, with global-route parasitics at ss.

============================  =======  =========  ========  ===========  =========
Run                           Patch    Added      Alpha     Descriptor   Worst
                              cells    (repair)   stage     to stage 2   hold
============================  =======  =========  ========  ===========  =========
g4 as it is                                       +3.37     +1.44        +0.04
kept alpha, shown alpha and   562      599 (37)   -1.15     +0.37        not read
sent, ECO reserves read
cone cut at the kept alpha,   510      552 (42)   -0.89     +0.73        -0.49
block constraints only
new flops beside their        510      538 (28)   -3.50     -10.04       -1.24
registers
scan hop chosen by both ends  510      551 (41)   -2.62     +0.77        -0.64
============================  =======  =========  ========  ===========  =========

The first run started from ECO 1's first database and the others from the
kept form's, whose function is the same. The patch in ``eco/eco2`` is that of
the second run. In every run the path from ``pix_ready`` kept +0.57 ns and
the head entry's path to the output register +5.81 ns, so the compare stays
off both.

Three causes stand out:

* The patch copies the slot multiplexers of the word queue. The base merged
  the visible bit and the alpha polarity into them, so only 8 of the 48
  masked alpha nets could be rewired whole, and 113 queue inputs took a
  copied cone. Had the base kept resolve's alpha as a net (``(* keep *)`` on
  ``alpha``), the patch would be, by this record's estimate, about 18 cells a pixel and
  the 48 flops, some 200 cells.
* Synthesis rebuilt the compare from the adder's partial sums past the kept
  clipped alpha, at 43 cells a pixel, until the delay-mapped cones ended at
  kept nets (``flow/synth.tcl``).
* Repair on the ECO's nets stops where a net drives held start cells
  (``RSZ-3006``, ``RSZ-3009``, ``ODB-0370``), so the slack of a run depends on
  where it stops. With the ECO reserves read, repair chased the alpha stage's
  2.5 ns with 127 rebuffers (723 cells added), so ``flow/eco.tcl`` now reads
  the block's constraints only. Placed beside their registers, the threshold
  stages moved the whole wire onto the descriptor's output, which repair could
  not buffer (-10.04 ns), so that change was not kept.

The worst hold is a scan hop from a new flop in mid-strip, placed there by
its nets, to the sorter's prepare stage, whose hold buffers the insert drops.
Choosing the hop by both of its ends did not cure it, so that change was not
kept either. The repeaters (17 to 19 wire buffers and up to 6 rebuffers) serve
mostly the threshold bits on their way across the strip. At 510 patch cells
and 48 flops ECO 2 misses the limit of 250 before repair, and the alpha
stage misses timing by 0.89 ns at best, so it fails in this form.

The scan flush could not compile the ECO 2 netlist: Icarus stops on instance
names of the clock tree that are also net names (``clk_branch_east``,
``clk_delay_0`` and others). The names come from g4's clock tree stage, so a
netlist of the base written from the same database will likely stop there
too. That was not tried.

What did not run
----------------

* Detailed routing, the fill check, GDS and ``signoff run`` of either ECO
  configuration. The figures rest on global-route parasitics.
* The scan flush (see above) and the gate-level bench of either ECO netlist.
* Hold at the fast corner beyond the flow's own repair, and the ``[frozen]``
  check.
* Run f2's detailed route, which had not finished.

Changes to the base after this rehearsal
----------------------------------------

Both findings were taken into the base's RTL before netlist freeze, with the
base's function unchanged (``scripts/eco_equiv.py`` proves both modules equal
to the earlier RTL, and the bench passes).

* The sorter's compare keeps the less-than and the equality of top y apart and
  joins them in one kit ``or2``, so ECO 1 replaces that gate alone. A keep
  attribute on the two nets was not enough, because ABC then mapped
  ``first_wins`` from inner nodes of the compare. The sorter reserve goes
  back to 1.5 ns until the split form is rehearsed on the rebuilt placement.
* Resolve buffers each bit of the clipped alpha with a kit cell, so that
  ECO 2's compare joins those nets without copying the slot multiplexers.

=========================================  =========  ============  ===============
Synthesis (``flow/synth.tcl``)             Cells      Area (um2)    Queue cone
=========================================  =========  ============  ===============
base before the change                     74,523                   1,754
split compare, keep attribute only         74,566     583,113       1,754
split compare with ``or2``, kept alpha     74,252     582,256       570
split compare with ``or2``, buffered       74,587     583,573       1,754
alpha (committed)
=========================================  =========  ============  ===============

The queue cone is the register cone of ``u_resolve.g_queue*.slot_entry*``
that stays mapped for delay. Neither ECO was rehearsed again on this base.
