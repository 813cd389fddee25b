Area budget and cut count of run f1
===================================

Run f1's placements were measured against the two budgets of the specification,
*Area by region* and *Cut count of the list region*, and compared the cut count
with run f1's global route. The scripts are those of commit ``70f62bf``
(``scripts/area_budget.tcl`` and ``scripts/cut_count.tcl``), run on two
threads. The databases are run f1's own, copied unchanged: after global
placement, after repair, and after the clock tree. Nothing in the flow changed,
and no stage was run again.

Area by region
--------------

The list region is split at x = 1,967.60, where run f1's list and walker come
to 0.50 after repair. With the clock tree in, the list's part fails::

    region   box        x                     rows_um2   units_um2    units  placed_um2   placed  target
    sort                0.00-1436.00            344552      152008    0.441      195315    0.567   0.555
    list                1436.00-1967.60         581170      291704    0.502      321274    0.553   0.500
    lanes               1967.60-3282.10         567717      268510    0.473      304332    0.536   0.600
    FAIL  region list is placed at 0.553, over its target 0.500 by more than 0.02

Placed density of each region, every cell counted, with the density of the
region's own units in parentheses:

===================  ==============  ==============  ==============  ======
Database             Sort            List            Lanes           Result
===================  ==============  ==============  ==============  ======
Global placement     0.506 (0.437)   0.487 (0.492)   0.475 (0.467)   pass
Repair               0.527 (0.441)   0.513 (0.500)   0.503 (0.473)   pass
Clock tree           0.567 (0.441)   0.553 (0.502)   0.536 (0.473)   fail
Target               0.555           0.50            0.60
===================  ==============  ==============  ==============  ======

The clock tree adds 36,485 um2 of buffers and its repair 17,811 um2 of hold
buffers, 22,122 um2 of them in the list's part. The units themselves fit: the
list, the walker, the lanes, the accumulator and resolve measure 559,070 um2
after repair, 0.487 of the 1,148,887 um2 of rows in the list and lanes
regions. What fails is where the placer put them. Lane 0 lies 66% and lane 2
85% west of the split, and about a third of the list and the walker lies
outside their part.

Cut count
---------

The area is the list's part, x = 1,436.00 to 1,967.60 over the full height,
with cuts every 10 um. Every placement fails the bound of 1.0::

    Vertical cuts of the area in 150 um windows: 53 cuts at x = 1446.00 to 1966.00, 14 windows each
      tracks across the last: met1 441 less 111 supply, 20%; met3 221 less 0 supply, 20%
               x             span in y    nets    tracks   ratio
         1766.00         600.00-750.00     471     396.8   1.187
    Worst ratio 1.187: Vertical cuts of the area in 150 um windows, at x = 1766.00 over y = 600.00 to 750.00 (471 nets, 396.8 tracks)
    FAIL  the worst cut carries 1.187 nets per track, over the bound of 1.00

===================  ===========  ===========  ===========  ===========  ========
Database             Vertical     Horizontal   Vertical,    Horizontal,  Entry
                                               windows      windows      columns
===================  ===========  ===========  ===========  ===========  ========
Global placement     0.758        0.933        1.187        1.041        1.051
Repair               0.788        0.951        1.187        1.041        1.092
Clock tree           0.810        0.982        1.202        1.057        1.117
===================  ===========  ===========  ===========  ===========  ========

The worst vertical cuts lie on the met4 strap at x = 1,766, whose via pads
take 55 met3 tracks (44 after the reserve) from each window. The entry columns are not columns in
run f1: the box of each entry's registers is 105 to 435 um wide, and the boxes
overlap.

Comparison with global route
----------------------------

To compare the count with the router, the cut count ran on the clock-tree
database, the one that global route read, with cuts on the 6.9 um gcell
boundaries (``CUT_AREA="1431.98 2.92 1967.60 1093.44" CUT_PITCH=6.9``). A short
Python script, not kept, then read the router's congestion report
(``7_congestion.rpt``) and its route guides (``7_route.guide``). A net crosses a
cut in the guides when one of its guide boxes on a layer of the crossing
direction spans the gcell boundary. The overflow of a cut is that of the
overflowing gcells on either side of it within its span.

==========================  =====  =============  ================  =================  ================
Cuts                        Cuts   Routed at or   Routed over       Overflow on cuts   Cuts over 0.8
                                   above count    count (median)    over 0.8           that overflow
==========================  =====  =============  ================  =================  ================
Vertical, full height       77     49%            1.00              none over 0.8      n/a
Horizontal, full width      158    99%            1.36              91%                100%
Vertical, 150 um windows    1,078  66%            1.10              95%                91%
Horizontal, 150 um windows  1,106  100%           1.61              94%                99%
==========================  =====  =============  ================  =================  ================

Over a full-height cut the router crosses as often as the count says, within
1% (2,512 counted and 2,501 routed at the worst cut). The small shortfall comes
from pins that straddle a gcell boundary. In a window the router crosses
10% more often on the median, but less often where the window is full: at
x = 1,839.08, y = 602.92 to 752.92, 514 nets were counted and 464 routed,
because the router moved crossings out of the window. So a window's count is
a lower bound only for routes that stay within their pins' box.

The overflow sits where the count is high. Of the overflow of 8,542 that the
report lists (the router's total is 8,785), 6,341 lies in the list region and
4,520 of that between y = 600 and 700, where the worst horizontal cuts of the
list's part lie too (y = 630 to 680). Every full-height vertical cut has
overflow along it, though none counts more than 0.79 of its tracks, which is
why the cuts are also counted in windows. The bound of 1.0 flags only
129 of the 424 vertical windows above 0.8, and those 129 hold 39% of the
overflow along vertical cuts. A bound of 0.8 would have caught about 95% of
it.

Against ``runs/g2.rst``, which counted 552 nets across x = 1,800 um (die) in
the 150 um band on the centre line of placement r3: on run f1's repaired
placement the same cut and band have 495 nets counted that way (a pin in the
band and pins on both sides of the cut anywhere) and 364 by the script's rule
(pins on both sides within the band). The band holds 441.6 tracks after the
rails and the reserve, where g2 gave about 530 without the rails.

Checks of the scripts
---------------------

Each script fails on a bad input. The regions of the last two area rows were
changed by a file in a scratch folder that defines them before sourcing the
script, which the script allows.

=======================================  ===========  ==========================================================
Input                                    Script       Result
=======================================  ===========  ==========================================================
Scan database, not placed                area budget  FAIL 97224 of 118270 standard cells are not placed
Scan database, not placed                cut count    FAIL 307750 pins belong to cells that are not placed
No database                              both         FAIL no database was loaded
List target tightened to 0.45            area budget  FAIL on the placed (0.513) and the units' (0.500) density
``u_resolve`` left out of the regions    area budget  FAIL unit u_resolve belongs to no region
``CUT_AREA`` of three numbers            cut count    FAIL CUT_AREA must be 4 numbers
``CUT_AREA`` over the CRB macros         cut count    FAIL macro g_crb[0].u_crb.u_macro lies inside the cut area
``CUT_BOUND=1.2`` on the repaired run    cut count    passed, worst 1.187
=======================================  ===========  ==========================================================

The area budget takes 4.5 to 6 s and 0.39 GB, the cut count 19 to 23 s and
0.6 GB.

Not done
--------

The scripts are not yet part of ``make``, and the regions stand at the top of
``scripts/area_budget.tcl`` until the flow's settings carry them. The routed
database was not measured, and the array placement of the list did not exist
yet. The split into list and walker nets per cut that ``runs/g2.rst`` gave was
not repeated, because most nets of the flat netlist carry no unit name. The
bound stays at 1.0, as the specification states, although run f1 overflowed
at counts from 0.8 up.
