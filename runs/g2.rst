Global-route trials on the list region
======================================

Run g1 left 39,038 gcells of overflow between the sort banks and the CRB, so
before the clock tree was built the causes were tried one at a time on global
route alone, five congestion rounds each. Every trial started from the same
netlist (commit ``5733b57``), on eight threads or four, and the figures are the
router's own totals from its congestion report.

Where the overflow comes from
-----------------------------

In g1 the worst gcells lie in a band about 150 um high on the core's centre
line, from x = 1,350 to 2,400 um, and they overflow in both directions. The
nets were counted whose pins span a vertical cut at x = 1,800 um inside that
band and sorted them by the unit of the registers they feed:

==============================  =====
Nets across x = 1,800 um        Count
==============================  =====
inside ``active_list``          356
inside ``band_walker``          145
list to walker                  16
other units                     35
all                             552
==============================  =====

The band holds about 530 horizontal tracks on met1 and met3 at the stock reserve, so the list's
own wiring fills it. The 16 entries lie side by side from x = 1,450 to 2,200 um,
each a slice about 50 um wide and 300 um high, with the walker's row copy
interleaved with them (copy entry k beside list entry k). The broadcast of the
incoming edge and the insert position to every entry therefore runs the whole
width of the list.

Trials
------

================================  =======================  ======  ========  ==========
Placement                         Reserve met1 to met4     Rounds  Overflow  WNS (ns)
================================  =======================  ======  ========  ==========
r3, density 0.60, repaired (g1)   0.45, 0.35, 0.10, 0.35   5       39,038    -4.92
r3                                0.20 each (stock)        5       8,436     -4.02
r3                                0.30, 0.25, 0.10, 0.25   5       12,481    -4.55
r3                                0.20 each                20      45,426    -21.12
density 0.60, before repair       0.20 each                5       27,168    n/a
same, routability-driven          0.20 each                5       25,260    n/a
density 0.555, before repair      0.20 each                5       22,603    n/a
same, routability-driven          0.20 each                5       24,969    n/a
density 0.555, repaired (p3)      0.20 each                5       7,154     n/a
================================  =======================  ======  ========  ==========

The placements before repair still carry the unbuffered clock and the row
copy's gated clock (1,397 and 1,217 pins) as plain nets, which is why they read
higher than the repaired ones. They compare with each other only.

The g1 reserve was the main cause. It held back 45% of met1 and 35% of met2
and met4, and the stock 20% cut the overflow by 78%. More rounds did not help:
at 20 rounds the router detoured so far that the demand rose from 679,067 to
835,535 tracks and the overflow grew. The placer's routability mode spread the
list but raised the density elsewhere to 0.68 and moved the hot spot west, for
a gain of 7% at 0.60 and a loss of 10% at 0.555. A lower target density of
0.555, just above the 0.54 that the free area allows, cut the overflow by 17%
before repair and 15% after it.

A trial also held the list and the walker at a density of 0.45 by padding
their cells. The global placer ignores cell padding (the placed positions came
out identical), and padding that only the legalizer sees would push cells
hundreds of microns from their global places, so it was dropped. The sorter and
resolve keep their padding, which the legalizer honours, for the ECOs.

What was kept: the stock reserve of 20% on every layer, ten congestion rounds
and a target density of 0.555. The placement p3 has WNS 0.00 ns at the slow
corner after repair. The worst of the overflow is still in the list region.
