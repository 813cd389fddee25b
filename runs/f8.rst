Run f8: the timing-repair and antenna stages on f7's route
==========================================================

Run f8 takes f7's repaired route (stage 9_route_repair of g7's route, commit
``90c38eb``, ``runs/f7.rst``) through the timing-repair stage, the antenna
stage, the final views and ``make signoff``'s script, each started by hand
with the Makefile's command on 8 threads. It is the first base on which both
stages completed.

In f7 the repair stage routed every signal net again from its guides, and
that route took repair's -0.136 ns back to -1.06 ns. Routing only the changed
nets had stalled near 7,000 violations in f2 and f3, where repair changed 741
cells and more. On a base that repair has already been through, the second
repair changes fewer cells, so the timing-repair stage now routes only the
nets that its changes touch (commit ``823de09``, ``reroute_all_stages`` in
``flow/settings_route.tcl``). The wires that repair timed as extracted stay
as they are.

Timing repair
-------------

==================================  ================================================
Step                                Result
==================================  ================================================
as routed, extracted                setup -1.06 ns (TNS -67.5 ns), hold +0.02 ns;
                                    121 nets over the antenna ratio
antenna diodes                      670
slew and capacitance                32 and 12 misses; 17 cells resized, 7 buffers
setup                               -1.06 to -0.070 ns by repair's estimate (94
                                    resized, 8 clones, 93 pin swaps)
hold                                15 hold buffers, +0.050 ns
legalization                        812 cells new, moved or resized, 79,813
                                    locked; largest move 58.1 um
route                               356 nets: clean after 22 rounds, 37 min
after the route, extracted          setup -0.69 ns (TNS -21.7 ns), hold +0.05 ns;
                                    27 nets over the antenna ratio
==================================  ================================================

The router's count by round::

    12876 4194 3410 1530 806 549 347 283 269 209 92 53 34 34 4 3 3 3 3 2 2 0

This time the route kept most of what repair gained: -0.69 ns after it
against -0.070 ns by repair's estimate, where f7's full route ended at -1.06
ns from -0.136 ns.

Antenna stage
-------------

The first run of the antenna stage (``823de09``) mended every net in three
rounds and then failed its own placement check::

    [WARNING DPL-0011] Padding check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.

The diode placement of ``repair_antennas`` had put ``ANTENNA_2717`` against
``u_resolve.stage4_visible[4]``, a register in the padding of resolve's alpha
stage. The stage now legalizes the diodes of each round among the locked
unchanged cells before their nets are routed (``49d93da``), as the repair
stage does. Run again from the same database:

=====  ===============  ======  =================================
Round  Nets over ratio  Diodes  Route rounds (violations)
=====  ===============  ======  =================================
1      27               230     12 (1,292 to 0)
2      4                56      6 (831 to 0)
3      1                10      4 (387 to 0)
end    0
=====  ===============  ======  =================================

The stage's placement check passed.

Sign-off
--------

``scripts/run_signoff.sh`` at ``49d93da``, 8 threads, about 15 minutes::

    SIGNOFF FAIL rast_top (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical

The antenna check finds no net over the rule, and it fails only because
``signoff/pending`` still held a row for it, which the tool asks to remove.
Sign-off was run again on the same database at ``3d6236a``, without that row
and with the floorplan check described below::

    SIGNOFF OPEN rast_top (not signed off): 25 passed; open: slack, clocks, electrical

Its figures equal the first run's and are those of ``runs/signoff.csv``.

====================  ====================  ====================
Check                 f7                    f8
====================  ====================  ====================
setup at ss           -1.069 ns, 257 ends   -0.684 ns, 140 ends
TNS at ss             -72.2 ns              -23.9 ns
hold (worst)          +0.009 ns             +0.038 ns
routing, LVS, DRC     clean                 clean
antenna nets          121                   0
slew misses at ss     98                    62
capacitance at ss     19                    12
SRAM outputs, tt      1 over                1 over (28.11 fF)
clock-pin slew, tt    253.4 ps, 18 pins     248.0 ps, 18 pins
skew at ss (own)      1.097 ns              1.096 ns
insertion at ss       3.856 to 4.953 ns     3.854 to 4.950 ns
ECO reserves          +0.20, +1.35 ns       +0.20, +1.33 ns
power (workload, tt)  115.6 mW              115.7 mW
IR drop               0.060%, 0.064%        0.060%, 0.064%
recovery, removal     +4.20, +0.73 ns       +4.16, +0.73 ns
====================  ====================  ====================

The worst path is a list entry's clock-gate enable, as before::

    -0.684  u_active_list.g_entry[8].piece_q[60]$_DFF_P_/Q
            -> u_active_list.g_entry[8].u_edge_gate.u_cell/GATE

Of the 140 failing endpoints, the repair stage's report puts 107 inside the
list and 13 inside the walker (``select`` to ``gather``, -0.34 ns). The list's
clock gates take the clock about 1.2 ns before their registers (gate pins at
2.58 to 3.99 ns against registers at 3.85 to 4.95 ns), so an enable has that
much less of the period than a register path.

Own checks: the scan flush, the four-state reset and the ECO reserves pass,
and the skew check fails at 1.096 ns (0.597 ns at tt, 0.373 ns at ff). The
floorplan check of ``49d93da`` failed on the array's columns, row groups and
density (0.563 against 0.520, one register out of its column, one out of its
row group). From ``45485dd`` the check judges those on the placed design only,
as the specification sets them, and prints them as notes on a routed one. In
the sign-off run at ``3d6236a`` it passes, with the ECO padding free (4,738
sites).

Clock skew by stage
-------------------

The tree's skew grows after the tree stage. The arrivals at ss without the
derates, by ``scripts/clock_skew.tcl`` and a dump of every sink from the same
session:

================================  ========  =====================================
Database                          Skew      Parasitics
================================  ========  =====================================
g7's tree stage (``4ad0f3e``)     0.759 ns  placement estimate, scaled per corner
g7's global route                 0.939 ns  global-route estimate
g7's detailed route (f7's start)  1.107 ns  extracted at the start of f7's repair
f7 after repair                   1.093 ns  extracted
f8                                1.096 ns  sign-off's extraction
================================  ========  =====================================

Between the tree stage and f7's repaired route, the mean arrival of the
walker's registers moved from 4.363 to 4.636 ns, the sorter's from 4.369 to
4.692 ns and the list entries' by 0.2 to 0.3 ns, while the lanes' moved from
4.364 to 4.485 ns and resolve's from 4.354 to 4.457 ns. Routing thus slows the
clock most in the dense middle of the block, which the tree stage's estimate
does not see.

.. image:: final_f8.png
   :width: 100%

Run f9: clock leaves split after routing
----------------------------------------

The clock-pin slew comes from leaves of resolve's stage 4 tree that reach up
to 584 um from their buffer. The tree stage split such leaves against its
slew limit (0.22 ns at ss) with placement parasitics, and routing slowed them
again: six registers on one leaf read 0.39 ns at ss on f7's route. Run f9
(branch ``f9``, not merged) repeats f8's timing-repair stage with the same
split after repair, with extracted parasitics, and then a second round of the
stage. The procedures of the tree stage moved to ``flow/clock_edit.tcl``;
the tree stage run again on p16 with them gave the same database, byte for
byte.

=================================  ===========================================
Step                               Result
=================================  ===========================================
first round, split                 56 registers on 7 leaves, 33 buffers; every
                                   register edge within 0.22 ns at ss after it
                                   (sign-off's check at tt was not run)
first round, route                 363 nets, clean after 17 rounds
after the first round              setup -0.67 ns (TNS -20.9 ns), hold -0.01 ns;
                                   skew 1.093 ns
second round                       repair to -0.197 ns by its estimate, 13 hold
                                   buffers, 339 cells changed, 187 nets; no
                                   register edge over the limit
second round, route                9,551 violations after the first round, 10
                                   after the 23rd and 8 after the 29th; stopped
=================================  ===========================================

The router's count in the second round::

    9551 4311 3524 2164 1349 1042 745 685 637 574 350 276 225 156 103 98 95 95
    86 74 70 70 10 10 10 10 10 8 8

From the 22nd round on, every other round worked on the stubborn tiles for
about 9 minutes on six or seven cores, and the count stayed at 8 to 10. The
route was stopped after 2 h 10 min, so f9 has no database after its second
round, no antenna stage and no sign-off.

With the split, the first round ended with hold at -0.01 ns, where f8's round
without it ended at +0.05 ns. The split runs after hold repair and shifts the
arrivals of the registers it touches, so that repair does not see it. The
split brings every register edge within the tree stage's limit, but it stays
on its branch until a run completes with it. Moving it ahead of repair needs parasitics for the new
clock nets, which the stage does not have while it times the rest as
extracted.
