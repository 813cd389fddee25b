Run g6: the rebuild with the ECO hook cells, repaired again
===========================================================

Run g5 (commit ``063783f``) was the first placement and tree of the RTL with
the ECO hook cells, and its global route read -1.32 ns on the enables of the
list entries' clock gates, where g4 had read -0.40 ns. This record traces that
loss, gives the two changes to the repair that followed, and the rebuild g6
that took them (commit ``e49730c``).

Cause
-----

The list's gate trees are the same in both runs. Over the 32 entry gates, the
gate's clock pin and its registers are 1.08 to 1.12 ns apart for the piece
gates (62 registers, two levels) and 1.32 to 1.40 ns for the edge gates (95
registers, three levels) in g4 and g5 alike, with placement wires at ss. So
the enable paths give up the same time in both, and the loss is in repair.

The repair after the tree started from about the same place in both runs and
ended far apart::

    g4  Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove BufferMove ...
        0*  WNS -1.983  408 endpoints    final  WNS +0.001  (20 buffers removed)
    g5  Repair move sequence: SizeUpMove SwapPinsMove BufferMove ...
        0*  WNS -2.290  596 endpoints    final  WNS -0.684  (none removed)

g5 ran setup repair with ``-skip_buffer_removal``, which had been added to keep
resolve's 64 clipped-alpha buffers (the ECO 2 hooks). Without buffer removal,
the repeater chains of earlier repairs stay on the critical nets: g5's worst
path at global route runs through eight repair buffers across the array
(``rebuffer2655`` to ``rebuffer3880`` and ``wire359`` to ``load_slew355``).

Fixes
-----

* Setup repair removes buffers again. The hook buffers are held dont_touch
  for the setup repair alone (``repair_setup`` in ``flow/common.tcl``), which
  runs without RSZ-3006. On g5's own tree, the repair after the tree ended at
  -0.260 ns (TNS -21.5 ns during repair, 34 buffers removed) instead of
  -0.684 ns (commit ``21c05c5``).
* The repair at global route runs a second round when setup is still short
  (commit ``e49730c``). The incremental route after the first round
  lengthens nets that repair had not seen as critical. On g5's tree with the
  first fix (run g5a), one round left -0.617 ns, and the worst path had a
  ``nand3_1`` driving 76 fF of rerouted net in 1.69 ns. The second round
  resized 71 cells and added 8 hold buffers.
* ``and2_0`` now keeps a free site on each side before every legalization,
  as ``conb_1`` does (``set_npc_padding``), for the seven ``npc.2`` markers of
  run f2. This is not yet confirmed by the kit's deck on a routed base.

Results
-------

g6 is a rebuild from synthesis at commit ``e49730c`` on 4 to 6 threads
(placement p15, its tree and global route). Timing is the flow's own, at ss
with the ECO reserves.

=====================================  ==============  ==============  ==============
Stage                                  g5              g5a             g6
=====================================  ==============  ==============  ==============
placed and repaired                    -0.06 ns        (p14)           -0.03 ns
after the tree's repair                -0.684 ns       -0.260 ns       -0.28 ns
global route, after round 1            -1.32 ns        -0.617 ns       -0.550 ns
global route, after round 2            not run         -0.081 ns       -0.054 ns
TNS at global route                    -341 ns         -0.26 ns        -0.32 ns
hold at global route                   +0.04 ns        +0.05 ns        +0.05 ns
overflow                               0               0               0
=====================================  ==============  ==============  ==============

g6's tree, with placement wires at ss, has 0.384 ns of skew (insertion 4.128
to 4.512 ns, 256 delay cells); with global-route wires, ``scripts/clock_skew.tcl``
reads 0.496 ns (insertion 4.283 to 4.779 ns), just inside the bound of 0.50 ns
and well above the aim of 0.25 ns. The clock gates arrive at 2.58 to 3.83 ns.
On g6's placement, ``make check-floorplan`` passes every rule (the 65 hook
cells among them) and ``make check-reserve`` passes with +0.01 ns beyond the
sorter loop's 1.5 ns reserve and +1.17 ns beyond resolve's 2.5 ns.

g6 passes the route gate (-0.054 ns against -0.57 ns, no overflow), so its
detailed route (run f4) started at once.
