Run f7: g7 routed, repaired with extracted parasitics, and signed off
=====================================================================

Run f7 is g7's detailed route (``make route`` at ``4ad0f3e``, runs/g7.rst)
taken through the repair stage (``flow/route_repair.tcl``, stage
9_route_repair) at commit ``90c38eb`` on 8 threads, started by hand with the
Makefile's command, and then through the final views and ``make signoff``'s
script on 10 threads. It is the first run of the stage with the antenna
diodes placed ahead of repair (commit ``2632fc4``) and with the diodes left
movable for the legalization after it (``93dc406``). The timing-repair stage
(10) and the antenna stage (11) were not run: their databases are copies of
stage 9's.

Repair
------

=================================  ================================================
Step                               Result
=================================  ================================================
as routed, extracted               setup -0.86 ns (TNS -56.7 ns), hold +0.01 ns;
                                   352 nets over the antenna ratio
antenna diodes                     1,870
slew and capacitance               96 and 18 misses; 78 cells resized, 20 buffers
setup                              -0.86 to -0.136 ns by repair's estimate (161
                                   resized, 1 buffer, 5 clones, 89 pin swaps)
hold                               45 hold buffers, +0.050 ns
legalization                       2,172 cells new, moved or resized, 79,612
                                   locked; largest move 47.6 um
route                              every signal net again: clean after 23 rounds,
                                   1 h 30 min
after the route, extracted         setup -1.06 ns (TNS -67.5 ns), hold +0.02 ns
=================================  ================================================

The stage's placement check passed: with the diodes legalized after repair,
no padded cell is in breach (f5 failed here with 41), and the floorplan check
finds no cell in the ECO padding. The router's count by round::

    79976 57763 54100 15041 4883 2293 1208 869 672 579 367 207 139 72 54 37
    27 27 24 24 24 3 0

Repair's estimate (-0.136 ns) did not survive the route: setup after it is
-1.06 ns, worse than as routed. Routing every net again from its guides
changes wires that repair had timed as extracted. The worst path after the
route loses 0.61 ns to clock skew alone (launch at 4.888 ns, capture at
4.279 ns at ss), and the rest to rerouted nets that repair had not sized::

    5.756  u_active_list.head_key[15]$_DFF_P_/Q
   10.500  _098073_/Y (nand4_4)           149 fF, 1.36 ns slew
   12.502  _098097_/Y (nor2_8)
   14.120  rebuffer2238/X (buf_2)         17 loads
   15.830  load_slew530/X (buf_16)
   16.029  g_entry[5].edge_q[14]/D, slack -0.993

Sign-off
--------

``scripts/run_signoff.sh`` at commit ``90c38eb``::

    SIGNOFF OPEN rast_top (not signed off): 24 passed; open: antenna, slack, clocks, electrical

====================  ====================  ====================
Check                 f5 (g6, repaired)     f7 (g7, repaired)
====================  ====================  ====================
setup at ss           -0.666 ns, 211 ends   -1.069 ns, 257 ends
TNS at ss             -36.6 ns              -72.2 ns
hold (worst)          +0.010 ns             +0.009 ns
routing, LVS, DRC     clean                 clean
antenna nets          126                   121
slew misses at ss     288                   98
capacitance at ss     32                    19
SRAM outputs, tt, ff  2 and 2 over          1 and 0 over
clock-pin slew, tt    206.2 ps, 48 pins     253.4 ps, 18 pins
skew at ss (own)      0.649 ns              1.097 ns
insertion at ss       4.290 to 4.939 ns     3.856 to 4.953 ns
ECO reserves          -0.28, -0.17 ns       +0.20, +1.35 ns
power (workload, tt)  116.0 mW              115.6 mW
====================  ====================  ====================

The diodes ahead of repair took the slew misses from 288 to 98. Of the 97
distinct pins over 1.5 ns in the report at ss, 16 are diode pins (137 on f5)
and 9 are SRAM inputs (the worst a sort bank's ``din0[7]`` at 1.98 ns). Both ECO
reserves hold on the routed base with extracted parasitics, the first base to
do so. The own checks: scan flush and the four-state reset pass, the reserve
check passes, the skew check fails (1.097 ns at ss; 0.600 ns at tt and
0.375 ns at ff), and the floorplan check fails on the array density (0.561
against 0.520) and one list register 3.6 um east of its column
(``g_entry[7].piece_q[41]``); the ECO padding is free.

What this run settles: the wire RC per corner brings the route's extracted
timing close to the estimate before it (-0.86 ns as routed against -0.12 ns at
global route, where g6 went from -0.05 to -1.56 ns), and the diodes ahead of
repair mend most of the slew misses. It also shows two faults that keep the
base from closing. g7's tree has twice g6's skew (1.097 against 0.649 ns
extracted, 0.939 against 0.494 ns with global-route wires), and the list's
paths carry it. And the full route after repair gives back more than repair
gains when repair has little to do. Setup is therefore worse than f5's. The
timing-repair stage and the antenna stage did not run.

.. image:: final_f7.png
   :width: 100%
