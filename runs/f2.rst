Run f2: detailed routing of run g4 and the stages after it
==========================================================

Run f2 takes run g4's global-route database (commit ``933724b``, no overflow,
setup -0.40 ns with global-route parasitics) through detailed routing and the
stages after it. Detailed routing ran at commit ``12eaedd`` on 8 threads. The
later stages ran the scripts of commit ``683acfe``, the last flow before the
ECO hook cells entered the RTL, so that they match g4's netlist, with
``flow/extract.tcl`` and its use from commit ``d572d85`` and the skew check
of ``a34f501``. Each stage was started by hand with the Makefile's command,
from g4's database, since the stages before it were built by an older flow.

Detailed routing
----------------

The gate passed with setup at -0.398 ns against -0.57 ns. The router took 22
rounds and 1 h 45 min (9 h 4 min of CPU) and ended with no violations. The
log by round and region (``8_route_rounds.txt``, counted again from the log
and the saved reports by ``scripts/route_rounds.py --log``):

=====  =======  =====  ======  =====  =====  =======================
Round  Printed  Sort   List    Lanes  CRB    Note
=====  =======  =====  ======  =====  =====  =======================
0      80,150   \-     \-      \-     \-     no report for round 0
1      57,811   4,297  11,897  2,258  1,760  capped at 10,000 a type
2      54,833   4,428  11,805  2,377  1,580  capped
3      14,213   2,123  9,952   1,537  601
4      4,405    198    3,848   266    93
5      1,999    30     1,875   61     33
6      1,270    6      1,235   14     15
7      813      0      799     12     2
8      602      0      592     10     0
10     309      0      309     0      0
12     102      0      102     0      0
14     26       0      26      0      0
18     5        0      5       0      0
21     0        0      0       0      0
=====  =======  =====  ======  =====  =====  =======================

The list region held most violations from round 3 on and the last 23 from
round 10, but its count fell by more than a tenth every five rounds, and the
stop rule never applied (below 1,000 after round 5). The router's own log
writes no report for round 0 and at most 10,000 markers of each type, so the
first two rounds are lower bounds by region. Wire length is 3,748,671 um
(1,279,953 on met1, 1,315,785 on met2, 829,120 on met3 and 323,703 on met4 at
round 13) with 656,086 vias. The routed database has 401 nets over an antenna ratio.

The list region therefore routes, and the microarchitecture change of the
list does not start on this count.

Timing as routed
----------------

Extracted by OpenRCX with the platform's rules, in a session of its own, at
ss_100C_1v60 with the flow's constraints (the ECO reserves included):

========================  ============  ===========  =========
Unit pair                 Worst (ns)    Failing      Cause
========================  ============  ===========  =========
walker to walker          -1.38         25           ``find_quad`` to ``found``
list to list              -1.26         330          ``ordering`` to every entry's ``piece_q``
sorter to sorter          -0.54         81           the loop, held 1.5 ns short by the reserve
========================  ============  ===========  =========

Setup is -1.38 ns (TNS -144.8 ns, 430 endpoints) against -0.40 ns with
global-route wires, and hold -0.41 ns. The list's worst paths start at one
register, ``u_active_list.ordering``, which drives the step select of all 16
entries across the array.

Repair with extracted parasitics
--------------------------------

Stage 9 (``flow/route_repair.tcl``) first stopped in its detailed route on
wires that OpenRCX had reordered (DRT-1010, 84 nets that nothing changed),
which the same database also showed with extraction alone. Extraction now
runs in a session of its own (``flow/extract.tcl``). On the second try repair
fixed 108 slew and 21 capacitance violations, took setup from -1.392 to
-0.271 ns (11 endpoints, TNS -15.5 ns, placement estimates for the changed
nets) by sizing 244 cells, cloning 116 and swapping 55 pins, and hold to
+0.05 ns with 331 buffers. It inserted no setup buffer: every attempt failed
with RSZ-0075 (1,001 times), since the extracted parasitics leave the
resizer no estimate to buffer with. Legalization moved cells by at most
16.5 um, and 1,794 cells were new, moved or resized, with 3,625 nets to route
again.

The router then went over the whole layout again, and its count fell much
more slowly than in the first route:

=====  ================  ==================
Round  After repair      First route
=====  ================  ==================
0      87,763            80,150
3      24,852            14,213
5      10,958            1,999
7      8,190             813
=====  ================  ==================

It was stopped after round 7 for time (1 h 36 min, on a loaded machine), so
stage 9 wrote no database, and the timing-repair stage (10) and antenna repair
(11) did not run. The cause of the slow convergence is not traced. The final
database of f2 is therefore the detailed route itself (stage 8), filled.

Sign-off
--------

``scripts/run_signoff.sh`` ran on f2's final database (detailed route, fill)
with g4's synthesized netlist, synthesized again at commit ``933724b`` (74,899
cells, as in g3), and a chain report traced from the routed database
(``CHAINS_OUT`` of ``scripts/check_floorplan.tcl``), since g4 kept neither.
The signoff run took 23 minutes on 8 threads, and its figures are in
``runs/signoff.csv``::

    SIGNOFF FAIL rast_top (not signed off): 21 passed; failed: routing, lvs;
    open: antenna, drc, slack, clocks, electrical

====================  ==========================================================================
Check                 Result
====================  ==========================================================================
routing               0 router violations, 0 shorts, 0 opens of 82,934 nets; fails only on the
                      pending rows of run f1 that no longer apply
lvs                   239,672 instances, 83,258 nets and 138 ports compared clean, no fault at
                      the SRAM edges; fails only on f1's pending rows
drc                   7 ``npc.2`` markers, each where an ``and2_0`` abuts an ``o21ai_0`` in the
                      south rows of the list region
antenna               401 nets over the ratio (no diode repair ran)
slack                 setup -1.109 ns at ss (390 of 23,885 endpoints, TNS -108.4 ns), worst on
                      the band walker's ``find_quad`` loop; +2.94 ns at tt and +3.87 ns at ff;
                      hold at least +0.011 ns (ff), recovery at least +0.84 ns and removal at
                      least +0.26 ns at every corner
clocks                port-register skew 0.308 ns (at most 0.5); clock-pin slew 333.9 ps at tt
                      on 99 of 11,686 pins (at most 150)
electrical            at ss, 600 pins over the slew limit (worst 2.108 ns) and 123 over
                      capacitance; at tt, one SRAM output over capacitance (28.48 fF for 27.56)
ir, power             0.060% and 0.064% static drop; 116.0 mW on the workload at tt
====================  ==========================================================================

The project's own checks:

====================  ==========================================================================
Check                 Result
====================  ==========================================================================
scan flush            PASS, 8 chains of 1,460 to 1,462 flops
four-state reset      PASS on the final netlist
clock skew            FAIL, 0.896 ns at ss with extracted parasitics (bound 0.50, aim 0.25),
                      insertion 4.142 to 5.038 ns (aim 3.0); 0.403 ns at tt, 0.277 ns at ff
floorplan             FAIL, array density 0.552 (limit 0.520, repair at global route put it
                      there), 13 cells in the ECO padding beside hold and wire buffers that
                      repair at global route added (g4 predates the padding rule of every
                      legalization)
ECO reserves          PASS, sorter loop +0.15 ns beyond 1.5 ns, resolve head +3.91 ns beyond
                      2.5 ns (the reserves of g4's constraints)
====================  ==========================================================================

The first run of the floorplan check counted the fill into the region
densities (1.002 for the array); the check now leaves fill out, and the
figures above are from it.

What this run settles. The list region routes without violations, the SRAM
edge faults of f1's LVS were its unfinished routing and are gone, and hold,
recovery and removal close at every corner with the reset tree of g4. What
remains is setup at ss (the walker's ``find_quad`` loop and the list's
``ordering`` fan-out), the clock tree's skew and slew, slew and capacitance at
ss, antenna repair, and one cell pair for DRC. None of these was burnt down in
this session. The picture is the routed layout (``runs/final_f2.png``).

.. image:: final_f2.png
   :width: 100%
