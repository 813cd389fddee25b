List array placement
====================

These attempts place the active-edge list as the bit-sliced array that the
revision after run f1 decides. ``flow/place_array.tcl`` finds the list's entry
registers, the walker's row copy and its outline by name, decodes each bit
into its field from the packed structs of the RTL, and places the 254
registers of each entry in a column of their own over the full core height.
Rows are grouped by bit weight, 38 groups in all: the remainder adder, the
last line, the heights and the flags at the south end, weights 0 to 26 in
the middle, and ``gm`` and ``ge`` at the north end. The registers are FIRM
(FIXED in DEF) through global placement and PLACED again after it.

Every attempt starts from a scan database copied from the main build, runs
``make place`` on four threads, and then global route alone on the repaired
database with the settings of ``flow/global_route.tcl`` (pin access, the
stock 20% reserve, ten congestion rounds, no repair), before the clock tree.
a1 and a2 use run f1's netlist, mapped for delay. a3, a4 and a6 use the
area-mapped netlist that replaced it (65,724 cells), and b0 is that netlist
placed by run f1's own flow (commit ``ee6bd8c``), as the baseline. The cut
counts are those of ``scripts/cut_count.tcl`` on the repaired database (ratio
of nets to tracks, bound 1.0).

Results
-------

=======  ========  ===================================  =======  =======  ============  ========  ========  ===========  ===========
Attempt  Netlist   Placement                            Array    Lanes    Lanes in      WNS (ns)  Overflow  Wire (m)     Cuts, worst
                                                        density  density  array (um2)                                    full width
=======  ========  ===================================  =======  =======  ============  ========  ========  ===========  ===========
a1       f1        head column, soft blockage 63.4%     0.472    0.563    25,533        -0.08     24,234    7.27         1.150
a2       f1        fence, head to the placer            0.524    0.548    3,595         0.00      27,110    7.40         1.556
a3       area      as a2                                0.478    0.583    1,897         -3.35     1         4.77         0.824
a4       area      as a3 with PLACED seeds (placement   n/a      n/a      n/a           n/a       n/a       n/a          n/a
                   only)
a6       area      as a3, array ending at the split     0.494    0.575    930           -2.98     0         4.63         0.778
b0       area      run f1's flow, no array              0.490    0.517    18,501        -2.91     2         4.57         0.633
=======  ========  ===================================  =======  =======  ============  ========  ========  ===========  ===========

The densities are the placed cells, taps and repair buffers included, over
the rows of the array (x = 1,436.58 to 2,011.78 in a1, 1,436.58 to 1,997.06
in a2 and a3, 1,436.12 to 1,967.60 in a6 and b0) and of the lanes' part of
the list region east of it, up to the CRB halo at 2,212.26. Run f1 placed its
global route overflow of 8,785 gcells after the clock tree, and 7,154 before
it at five rounds (``g2.rst``). The last column is the worst horizontal cut
across the whole array, which the columns' vertical wiring crosses.

a1: a soft blockage
-------------------

A soft blockage with a maximum density is what the global placer reads: it
turns the blockage into dummy cells on 36.6% of the free sites (150,736 of
them) and fills the rest to the target of 0.60, and the legalizer ignores it.
With the registers fixed, the blockage over the array holds it at 0.472 after
repair. The placer honoured the cap but not the ownership, since the lanes
filled what the list left, mostly at the north end of the columns where
``gm`` and ``ge`` have little logic. Global route::

    Layer     Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    met1        403361  276085     68.45%     14 /  1 / 10005
    met2        397330  278312     70.05%      2 / 13 /  9293
    met3        282772  162997     57.64%      6 /  1 /  2543
    met4        180980   70337     38.86%      1 /  8 /  2393
    Total      1264443  787731     62.30%     23 / 23 / 24234

Half of the overflow lay at x = 1,300 to 1,500 um, above and below the mouth
of the sort channel. The head register stood in a column of its own west of
entry 0, so the incoming edge fanned out over the full height in a strip
15 um wide beside the sort macros. Since a2 the head is left to the placer.

The congestion maps of this record are drawn by ``scripts/heat_map.py`` from
each attempt's global-route congestion report.

.. image:: congestion_a1.png
   :width: 100%

a2: a fence
-----------

A fence around the lanes, resolve and the accumulator failed first::

    [ERROR GPL-0301] Utilization 118.283 % exceeds 100%.

The placer places each group on its own, counts only the group's own fixed
cells (the CRB macros and taps had to join it), and counts the dummy cells of
every blockage against the group, inside the fence or not. The array's
blockage alone took 185,000 um2 from the lanes' region that way. So the fence
goes around the list and the walker instead, with the array registers and
the taps inside it, and with no blockage. It holds for global placement only
and is taken down before repair, because repair and clock buffers join no
group and the legalizer would push them out. The placer honoured it: the
lanes kept 3,595 um2 in the array against 25,533 um2 in a1. Its Nesterov
iterations diverged at iteration 460, and it went back to iteration 410 at an
overflow of 0.133 (a3 did the same).

Global route overflowed by 27,110 gcells, now in the array itself, and 17,650
of them on met2::

    met2        397330  279872     70.44%      2 / 11 / 17650

.. image:: congestion_a2.png
   :width: 100%

The columns lack vertical tracks. A horizontal cut through entry 10's
registers carries 128 nets against 51.2 tracks, and across the whole array
2,065 nets against 1,327 tracks. Of the 153 nets that cross y = 625 um inside
entry 9's column, 71 span more than 400 um and 82 are driven by buffers: the
trees that synthesis and repair build for the entry's selects and step
controls (about 10 signals, each to up to 157 multiplexers) do not follow the
column, so each leaf net spans most of its height. The architecture counted
about 20 nets across a row group, for ripple carries and single control
wires.

a3: the area-mapped netlist
---------------------------

The same flow on the area-mapped netlist routes before the clock tree with
1 gcell of overflow, and run f1's flow on it (b0) with 2. Most of the gain is
the netlist's: from a2 to a3 the demand fell from 777,679 to 490,011 tracks,
and the netlist has 684 buffers where run f1's had 3,749. Against b0 the
array costs 4.4% more wire, and it moves the load from the horizontal tracks
to the vertical ones (run f1's figures as the specification's cut count gives
them):

==========================  ======  ======  ======
Worst ratio of the cuts     f1      b0      a3
==========================  ======  ======  ======
Vertical, full height       0.788   0.559   0.570
Horizontal, full width      0.951   0.633   0.824
Vertical, 150 um windows    1.187   0.847   0.726
Horizontal, 150 um windows  1.041   0.749   0.976
Entry columns               1.092   n/a     1.377
==========================  ======  ======  ======

The entry column of ``scripts/cut_count.tcl`` is the box of the entry's
placed registers and gates, about 24 um of the 31.28 um column. Counted over
the whole column (``CUT_COLUMN``), entry 8's worst cut still carries 103 nets
against 77.6 tracks (1.327). Global route found room for them in the
neighbouring columns and the gather strip, but the columns are where the
margin is smallest.

Placed timing misses the target of -0.57 ns in a3 (-3.35 ns) and in b0
(-2.91 ns), in the lanes (-2.67 to -3.35 ns) and inside the list (-2.59 ns
in a3, -2.47 ns in b0, about 700 endpoints each). That is the area-mapped
netlist's, not the array's. The sorter's own paths read -2.59 ns in a3
against -1.29 ns in b0, with the padding narrowed to its compare stage and
without the ECO reserve constraints of ``constraints/eco_reserve.sdc``, which
this flow did not read yet.

a4: seeds instead of fixed registers
------------------------------------

With the registers PLACED at their slots instead of FIRM, global placement
moved them by 455.8 um at the median and 1,486.3 um at most, and nothing of
the array was left. Its initial placement does not start from the seeds. The
flow keeps them FIRM. Repair and legalization then moved no register out of
its column, and one register of a6 three rows from its group.

a6: the array at the list split
-------------------------------

The specification splits the list region at x = 1,967.60 um, where run f1's
list and walker after repair come to 0.50. In a6 the array ends there, and
the gather strip is the 31.0 um left east of entry 15. Global route before
the clock tree has no overflow at all, with 1.5% more wire than b0::

    met1        382009  175293     45.89%      0 /  0 /     0
    met2        397330  171029     43.04%      0 /  0 /     0
    met3        282772   92565     32.73%      0 /  0 /     0
    met4        180980   35252     19.48%      0 /  0 /     0
    Total      1243091  474139     38.14%      0 /  0 /     0

``scripts/area_budget.tcl`` passes: the list and the walker lie wholly in
their part at 0.494, the lanes' part of the list region holds 0.575, and the
lanes keep 930 um2 in the array. ``scripts/cut_count.tcl`` still fails on the
entry columns (entry 8, 91 nets against 72.0 tracks, 1.264), and the
horizontal cuts across the array stand at 0.778 over the full width and 0.898
in windows, against 0.633 and 0.749 in b0. The vertical cuts are lighter than
b0's (0.729 in windows against 0.847). Placed WNS is -2.98 ns against b0's
-2.91 ns, with the same failing units as a3 (lanes -2.98 ns, list -2.67 ns
over 698 endpoints). ``make check-floorplan`` passes every array and region
check on a6, and fails on copies of it with entry 5 moved one column east
(254 registers outside their column) and with entry 3's weight-5 group moved
60 um north (6 registers outside their group). Its utilization check fails on
this netlist (41.2% against 45%), since the area-mapped netlist is smaller
than the one that fixed the outline.

.. image:: placed_a6.png
   :width: 100%

The picture (``scripts/unit_map.tcl`` on the repaired database, then
``scripts/unit_picture.py``) colours each 4 um square by the unit with the
most cell area there: the list blue with its registers dark, the walker cyan, the lanes red,
resolve yellow, the accumulator purple and the sort units green.

On this netlist the array and run f1's placement both route before the clock
tree. The array keeps the list to its columns and the lanes out of it, and
it trades run f1's horizontal crowding for vertical crowding inside the
columns. Whether that margin is enough after the clock tree and its hold
buffers is the next measurement.

What was not done
-----------------

* No clock tree or global route after it was run on any attempt, so the
  figures compare with run f1's 7,154 gcells before the clock tree, not its
  8,785 after it.
* Run f1's netlist was not placed again by run f1's flow for this global-route
  script, so a1 and a2 have no baseline of their own.
* Routability-driven placement was not tried. The placer's figures here are
  its final overflow and its minimum feasible density (0.59 in a1, 0.57 and
  0.45 in the fenced array of a2 and a3, 0.48 in b0).
* The lanes' fence, which the architecture describes as holding the lanes at
  0.60, could not be built, for the reason in a2. The lanes' part of the list
  region is held only by the placer's target.
* Resolve left 30,494 um2 in the lanes' part of the list region in a6, at
  its south end, though it belongs to the CRB region.
* Attempt a5 (columns of 33.12 um with a 30 um gather strip) was stopped
  during repair, since 16 such columns do not fit west of the list split.
