Global route of the first placement
===================================

Run g1 global-routed the placed database of r3 (commit ``b222f19``) on met1 to
met4, with 45%, 35%, 10% and 35% of the tracks held back on met1 to met4, to
see whether the placement can be routed before starting on the clock tree.
It cannot yet. A first attempt with 50 congestion rounds was still reporting
overflow after 30 rounds and 40 minutes, and was stopped. ``flow/global_route.tcl``
now stops after five rounds and keeps the overflow so that it can be read::

    Layer     Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    met1        269320  189845     70.49%      8 /  3 / 10600
    met2        306787  219647     71.60%      1 /  9 / 18006
    met3        319577  203380     63.64%      6 /  1 /  6119
    met4        144867   71391     49.28%      1 /  6 /  4313
    Total      1040551  684263     65.76%     16 / 19 / 39038
    [WARNING GRT-0115] Global routing finished with congestion.
    worst slack max -4.92
    tns max -3922.24

The overflow of the congestion report, by position along the block:

=============  ==============  ========
x (um)         gcells over     overflow
=============  ==============  ========
900 to 1200    729             729
1200 to 1500   3,036           5,554
1500 to 1800   4,244           11,391
1800 to 2100   5,052           14,553
2100 to 2400   3,037           5,299
2400 to 2700   1,317           1,506
2700 to 3300   6               6
=============  ==============  ========

Nearly all of it lies between the sort banks (which end at about 1,430 um)
and the west column of the coverage row buffer (from about 2,310 um), the
region of the active-edge list and the band walker, and the nets named in the
worst gcells are ``row_pieces``, the walker's row copy and its gather. This is
the all-to-all list-to-lane bus that the requirements warned about: the list
hands 16 pieces of 100 bits to the walker's copy, and the copy feeds two
16-to-1 selections of every piece field. The placement packs that region to the
0.60 density of the whole block, and with global-route parasitics the setup
slack falls from -0.005 ns to -4.92 ns.

What follows from it, for the next run: the list region needs a lower local
density and more width, the walker's copy and gather should sit between the
list and the lanes rather than among the list entries, and the piece fields
that only the lanes use (``gm``, ``ge``, ``s``) are candidates to leave the
copy. None of this has been tried yet; routing, the clock tree and everything
after them wait for it.
