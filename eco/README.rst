Engineering changes
===================

Two functional changes arrive after netlist freeze, and both revisions ship:
the base, and the revision that carries both changes. The frozen RTL and flow
scripts stay as they are, so that ``make`` still rebuilds the base. Each change
is kept here as patches that ``make`` applies to a copy of the tree, and as a
physical ECO on the routed database of the revision before it.

===========  ====================================================  ==============================
Change       What it does                                          Patches
===========  ====================================================  ==============================
ECO 1        At equal top y the merge sorter puts a downward edge  ``eco/eco1/1-source.patch``,
             ahead of an upward one                                ``eco/eco1/2-cases.patch``
ECO 2        Resolve sends alpha below a per-path threshold as 0   ``eco/eco2/1-source.patch``,
                                                                   ``eco/eco2/2-cases.patch``
===========  ====================================================  ==============================

ECO 2 applies on top of ECO 1. The source patch of each holds the RTL, the
reference model and its self-test, the case generator, the bench, design.json
and the specification text. The cases patch holds the case files that
``model/gen_cases.py`` writes in the patched tree, new ones and those whose
expected beats the change moves.

The tie-break
-------------

The merge compares ``{ytop, up}``, the record's top eight bits, in place of
``ytop`` alone (``rtl/edge_sort_compare.sv``). The record already kept the
direction bit below top y for this, so nothing else in the sorter changes, and
the compare-and-advance loop keeps one cycle.

The base computes the less-than and the equality of the two top y values as
two kept nets and joins them in one kit ``or2`` that drives
``u_edge_sort.first_wins``. The patch replaces only that gate with
``top_less | (top_equal & !(first.up & !second.up))``, so the downward edge
goes first at equal top y and the first run still wins a full tie. The kit
cell is needed because ABC otherwise maps the loop from the compare's inner
nodes and leaves both kept nets without a load. On run g4 every earlier form
of the patch rebuilt or copied the compare on the run heads and cost 1.81 ns
on the loop (*ECO rehearsal on run g4*), which is why the base changed. The
reserve that the loop keeps for the patch is given in the specification's
*ECO reserves*.

The sort order shows at the ports only where a row needs more edges than the
list holds, because the list drops the edges that find it full. The change
therefore also moves the expected beats of two overflowing sub-cases that were
already in the bench (R3 of the directed case, and O5 and O6 of the overflow
case), and the cases patch carries both files again.

The new seam case (``+test=seam``) sends paths whose edges share a top y in
both directions at a list with too few entries left: one triangle apex, a fan
of eight triangles around one apex, a crown of four apexes on a row boundary
where retires free the entries first, and an apex whose two edges are the
first and the last record of the path. Three control paths (the apex sent
downward first, equal top y in one direction, and a fan with room for every
edge) come out the same in both orders. The generator checks each sub-case
both ways and stops if one of them does not behave as its label says.

The alpha threshold
-------------------

The threshold is bits 37:32 of the tile packet, the six bits that the base
revision ignores. It resets to 0, which leaves alpha unchanged, and it is
taken like the fill rule: when the end-of-path packet is accepted, into the
path's descriptor, for the whole path. A tile packet right after an
end-of-path packet therefore changes only later paths.

The threshold travels with the fill rule from the descriptor through
resolve's read stages to the alpha stage, the stage that scales the sum to
alpha and writes the word queue. There each pixel's clipped alpha is compared
with it, the low six bits of every alpha below it are cleared and a quad is
marked to be sent only when one of its values is kept. Bits 7 and 6 need no
clearing, because an alpha below the threshold is below 64. The queue words
carry no threshold and the output stage is the base's, so the compare stays
off the path from ``pix_ready``. The threshold adds 48 flops: 6 in the
configuration, 24 in the descriptor queue and 18 in the read stages.

The base buffers each bit of the clipped alpha with a kit cell
(``u_resolve.clipped_alpha``), so that the word queue's slot multiplexers read
it and cannot absorb the visible select, and the patch inserts its compare and
masks on these nets. Each of the 48 masks is a kit ``and2_2``
(``u_resolve.g_threshold[*].g_mask[*].u_mask``) as well. Written as plain
logic, the masks merged into the slot multiplexers in synthesis, so the ECO
script found no masked net to pair with the clipped alpha and copied the
multiplexers (658 cells on g6, *ECO rehearsal on run g6*). A keep attribute
would hold the nets too, but synthesis ends the delay-mapped cone of the queue
entries at a kept net, which took it from 1,754 to 570 cells and left the
alpha adders mapped for area. With the kit cells the cone has 1,958 cells and
keeps the adders.

On g7 the search pairs all 48 masks on the hook buffers' outputs and copies no
slot multiplexer (*ECO rehearsal on run g7*). It does so because
``scripts/eco_netlist.py`` takes the output of a kit buffer before its input
where both carry the value, and because a pair may move the loads of a start
net that a copy already reads, since the copy stays on that net. The patch is
287 cells (48 flops, 48 masks, 146 cells for the eight compares and 45 others)
and repair adds 27, so ECO 2 adds 314 cells, 64 more than the limit. The
compares are large, about 18 cells for each pixel, because synthesis maps them
for delay inside the queue's cone. The alpha stage ends 0.744 ns short of the
period at the sent bits and 0.105 ns short at the alpha bits.

The threshold case (``+test=threshold``) sends pixels whose alpha lies just
below, at and just above 1, 32 and 63, with thresholds 0, 1, 32, 63 and 40
(under even-odd and a clip rectangle), and changes the threshold between two
paths, inside a path and before an empty path.

Bench
-----

Each tree was built as ``make eco1-rtl eco2-rtl`` builds it, and run with
``signoff run signoff/rast_top.toml --only design,bench -j 2``.

==================================  =====================  ===================================
Tree                                Result                 Notes
==================================  =====================  ===================================
base with ECO 1                     PASS, 12 of 12 items   ``+test=seam``: 7 paths, 1,463
                                                           beats, 2,672 cycles
base with ECO 1 and ECO 2           PASS, 13 of 13 items   ``+test=threshold``: 10 paths, 722
                                                           beats, 4,712 cycles
base RTL, ECO 1's bench and cases   FAIL, as it must       seam fails at path 0 (S1), and the
                                                           directed and overflow runs fail
==================================  =====================  ===================================

The ECO 2 row was run again once the masks became kit cells, with the same
result. The ECO 1 row is from before that change, which does not touch ECO 1's
patches. The base tree was not run again with these patches, and neither was
ECO 2's bench on ECO 1's RTL, which failed on the threshold case with the
earlier form of the patch.

The coverage rate of the workload run is 3.9363 pixels per cycle on both
patched trees, as on the base. On the base RTL the seam case stops at the
first sub-case::

    ERROR at cycle 410 (4663280): beat 72 of path 0 (counted from 0) is wrong
      expected 00e3ff000000 row 3 quad 35 last 0 overflow 0 alpha ff000000 reserved 00
      received 00e3e30d0100 row 3 quad 35 last 0 overflow 0 alpha e30d0100 reserved 00

With the base's model the beats of S1, S3, S4 and S6 differ from the patched
model's, and those of S2, S5 and S7 are equal.

Making the patches
------------------

The patches were made by editing scratch copies of the tree and comparing
them, never the checkout. ``eco/make_patches.sh BASE EDIT1 EDIT2`` takes the
source changes from such copies. Without arguments it applies the present
source patches to a copy of the current tree, runs the generator in each
patched copy and writes all four patches again, which keeps them applying
while the base moves. When a source patch no longer applies, the script lists
the rejected hunks and keeps its copies, so that the hunks can be redone there
and the patches made from the copies alone. ``make eco-patches`` runs it. The source patches keep
off the hunks that change most in the base (the band walker and the list),
and add case files rather than edit the existing ones, except where the
tie-break moves their expected beats.

The script failed on its default work folder, which it named relative to the
checkout and then read from inside the copies (``eco1.source: No such file or
directory``, reported as a patch that does not apply). It now makes the folder
absolute. It then refreshed the patches once after the directed cases H1 and
H2 were added to the base, which changes ``tests/cases/directed.*`` under the
cases patches: the source patches moved by their offsets, ECO 1's cases patch
took the new expected beats, and ``make eco-bench`` passed on both patched
trees. On the list change of branch ``list18`` one hunk of ECO 1's source
patch, in *Loops* of the specification, no longer applied; it was redone in
the kept copy and the patches made from the copies, as the script directs.

Physical ECO
------------

``flow/eco.tcl`` works on the routed database of the revision before, with
``scripts/eco_netlist.py`` finding the patch. The script dumps the database's
netlist, compares it with the patched RTL's netlist by simulation cut at the
registers (whose names match), rewires the nets that the change moves to
copies of the new logic, copies what is left of the changed registers' fan-in
cones, and sweeps the gates left without a load. ABC must then prove the
patched netlist equal to the patched RTL's at every register, port and macro
pin. A counterexample joins the simulation and the search runs again, up to
twelve times.

The flow reads the block's own constraints, without the ECO reserves, since an
ECO is held to the period alone. It then adds the cells, hangs each new flop
on the nearest leaf of its own clock (the clock port, or the clock gate of its
register group) and puts it on the scan chain of the nearest flop, so the
chains grow and their report is written again. The fill comes out, and the new
cells are legalized with every start cell locked. Repair may size and buffer
only the ECO's cells and nets. The changed nets are routed incrementally, and
the fill and the final views follow. The flow stops when more than 250 cells
were added or moved, and writes every added, moved and removed cell to
``build/ECO/changes.txt``. New cells and nets take the database's form of a
flat name, with the brackets escaped.

ECO 2 departs from the incremental route. Its patch rewires so many nets that
the incremental route on f7 was stopped at 6,862 violations, so it routes
every signal net again from its guides (``ECO_ROUTE_ALL=1`` in its rule), with
the guides, the placement and the clock tree as they were. That is not the
incremental routing that the ECO plan asks for, and it loses the base's
antenna repair: ``flow/eco_routed.tcl`` then adds diodes in rounds, with
every other cell locked, routes their nets and fills again, and the diodes
join the ECO's list of changes and its cell count.

After each ECO's route, ``flow/eco_routed.tcl`` extracts the routed database,
repairs the ECO's own cells and nets again with those parasitics (slew and
capacitance, setup, hold; every other cell and net dont_touch), legalizes
what it added among the locked others and routes what changed, before the
antenna rounds. The repair by placement parasitics in ``flow/eco.tcl`` had
seen 9 of ECO 2's endpoints short where its sign-off read 227.

For a trial on another database the flow reads five variables, none of which
belongs in a sign-off run: ``ECO_ROUTE_ROUNDS`` (0 leaves the changed nets to
global routing), ``ECO_CELL_LIMIT``, ``ECO_REUSE_PATCH`` (the patch of the
last run on the same start), ``ECO_ATTEMPTS`` and ``ECO_ALLOW_UNPROVEN``. Two
more steer the search and may stay in a real run: ``ECO_PAIRS=1`` pairs base
nets with their replacements first, and ``ECO_PREFER`` names base nets to
rewire first (``u_edge_sort.first_wins`` for ECO 1).

The removed cells are the swept gates of the base, whose names only the run on
the real base database gives. They must join the ``except`` list of the
``[frozen]`` table of that revision's configuration before its sign-off. The
fill placed again is no change to that check and stays off the list.

Both ECOs ran on run f7's routed database, which is not signed off
(``eco/run_f7.rst``). ECO 1 adds 5 cells, and its sign-off fails only f7's
open classes, with f7's figures. ECO 2 adds 318 cells, and its incremental route was
stopped before it converged. ECO 1 ran again on run f8's base
(``eco/run_f8.rst``): 5 cells, 1.795 ns on the sorter loop, which keeps
+0.140 ns but is over its 1.73 ns reserve, and SIGNOFF OPEN with only the
base's open classes. ECO 2 ran on f8's ECO 1 with every net routed again
(``eco/run_f8.rst``): routed clean, and its first sign-off failed, on its cell
count, the base's open classes and failures that the flow caused (the names
of its new flops, behind the power and IR errors, and the antenna repair that
the route lost), which ``eco_db_name`` and the antenna rounds of ``flow/eco_routed.tcl`` address. ECO 1 ran a third time on run f15's base, the first through
the closure stage (``eco/run_f15.rst``): 5 cells, 1.711 ns on the sorter
loop, which keeps +0.273 ns within the 1.73 ns reserve that f15 was built
with, and SIGNOFF OPEN with only the base's open classes. ECO 1 ran a
fourth time on run f21's base, after the hold stage (``eco/run_f15.rst``):
the same 5 cells, 1.714 ns on the loop, which keeps +0.270 ns, and one
capacitance miss of its own (0.7 fF on ``_073209_/Y``) beside the base's
open classes. ECO 1 ran a fifth time on run f22e's base, after the electrical
stage (``eco/run_f15.rst``): the same 5 cells, 1.672 ns on the loop, which
keeps +0.312 ns, no electrical miss, and SIGNOFF OPEN with the base's slack
alone open. ECO 2 did not run on f15 or f22e; on f21 it took 308 cells, and
with its cell stop raised its route of every net was stopped at 317
violations after 14 rounds (``runs/f22.rst``).

Make targets
------------

``eco/eco.mk`` holds the targets and is read by the line ``include eco/eco.mk``
at the end of the Makefile, after the variables it uses.

==============================  ================================================================
Target                          What it does
==============================  ================================================================
``make eco1-rtl``               copies the tracked tree to ``build/eco1/tree`` and applies ECO 1
``make eco2-rtl``               the same in ``build/eco2/tree``, with ECO 1 and then ECO 2
``make eco-bench``              the bench (``--only design,bench``) on both patched trees
``make eco1-synth``             ``flow/synth.tcl`` in the ECO 1 tree, to ``build/eco1/synth.v``
``make eco2-synth``             the same for ECO 2, to ``build/eco2/synth.v``
``make eco1``, ``make eco2``    the physical ECO and its GDS, ``build/ECO/ECO.{odb,def,v,gds}``
``make eco2-scan-flush``        the scan flush of the ECO 2 netlist, with its longer chains
``make eco1-signoff``           ``signoff run signoff/rast_top_eco1.toml`` from the ECO 1 tree
``make eco2-signoff``           the same for ECO 2; ``make signoff`` runs both after the base
``make eco-patches``            ``eco/make_patches.sh``, the patches made again on the current tree
``make eco1-views``             the hand-off views of ECO 1's database in ``build/eco1/views``
``make eco2-views``             the same for ECO 2, in ``build/eco2/views``
``make eco1-views-check``       their read-back, and ``eco2-views-check`` for ECO 2
==============================  ================================================================
