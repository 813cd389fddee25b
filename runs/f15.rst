Run f15: the closure stage with the cells on long nets held
============================================================

Run f15 starts, as f10 to f14 did, from f8's antenna database
(``11_antenna.odb``, ``runs/f8.rst``) and runs the closure stage
(``12_closure``, ``flow/route_repair.tcl``), the antenna stage, the final
views and ``scripts/run_signoff.sh`` by hand with the Makefile's commands on 7
threads, at commit ``f76a6b0``, with ``ROUTE_DRC_STEP=2``.

Cause of f14's stall
--------------------

The closure stage now writes its repaired placement before any net is routed
again (``12_closure_repaired.odb``), and ``scripts/route_changes.tcl`` reads
it against the start. On f14's repair (run again from f14's start at
``1d73a82`` with that write added, on 4 threads, and stopped once the file
was written; its figures are f14's: 156 cells sized up, -0.43 ns, 145 cells
changed, 396 nets to route again), 135 of the 145 changed cells were
resized, and their nets went back to the router whole, however far they
reach: scan enables of up to 130 pins and 660 um (a resized register's
``SCE``), clock leaves (its ``CLK``), the list's ``take_left`` lines, and the
repair buffers of earlier stages that drive the walker's copy lines. The
script counts 402 nets spanning 44,613 um in all, 134 of them over 100 um, 73
over 200 um and 24 over 400 um. The
router's reports of f14 show where they went: after two rounds 2,860 of
9,104 violations lay in the window of x 1,650 to 1,750 um, y 600 to 750 um,
the most crowded wires of the list region, through which those nets pass,
and only 6 changed cells stood in it. From then on the violations were
mostly between nets that the change had not touched, which the router's
later rounds move to make room, in that window.

Change
------

``hold_long_net_cells`` (``flow/common.tcl``) marks dont_touch every cell on
a clock net or on a routed net whose pins span more than
``routed_held_span`` (100 um, ``flow/settings_route.tcl``), for the closure
stage's setup repair alone (``held_span_stages``). That holds 48,246 cells on
9,172 nets. Slew, capacitance and hold repair ran with every cell free.

Repair
------

====================================  =====================  =====================
Step                                  f14                    f15
====================================  =====================  =====================
as routed, extracted                  -0.67 ns (TNS -23.46)  the same
slew and capacitance, no margin       6 resized, 5 buffers   the same
setup, sizing                         156 cells, -0.43 ns    102 cells, -0.47 ns
                                      (TNS -4.74)            (TNS -12.66)
hold                                  1 buffer, +0.05 ns     1 buffer, +0.05 ns
cells new, resized or moved           145                    99
nets routed again                     396                    255
====================================  =====================  =====================

``scripts/route_changes.tcl`` on f15's repaired placement: 6 new, 89 resized
and 4 moved cells; 261 nets spanning 16,366 um, 28 of them over 100 um, 21
over 200 um and 8 over 400 um (f14: 402 nets, 44,613 um, 134, 73 and 24). The long ones left are the
nets of slew and capacitance repair and of hold repair, which ran unheld, and
of moved antenna diodes.

Route and antenna stage
-----------------------

The router's count by round::

    f15  5864 2906 2557 1784 935 706 479 361 265 242 163 74 14 14 0
    f14  20164 10267 9104 6486 4208 3424 2853 2106 1888 1685 1174 751 479 424 418 370 327 617 281 (stopped)

Clean after 15 rounds, 44 minutes, the first closure stage with a database.
The antenna stage after it: 5 nets over the rule, 24 diodes, route clean
after 7 rounds; 1 net, 11 diodes, clean after 4 rounds; then none. The
final views and the GDS followed.

After the route, the stage's own extraction read -0.78 ns (TNS -15.57 ns,
hold +0.05 ns), worse than -0.67 ns as it stood: the walker's
``select[19]`` to ``gather[152]`` path, through ``_118232_`` (nand3b_1), whose
output net ``u_band_walker.gather_next[195]`` went back to the router because
slew repair resized the register ``gather[195]`` on it (sdfxtp_1 to
sdfxtp_2, moved one row). Rerouted, the net carries 0.103 pF where it carried
0.050 pF, with 2.34 ns of slew where it had 1.21 ns, and the path lost 1.3
ns. Sign-off's own extraction does not put that path among its worst (the
difference between the two readings was not traced). Slew repair ran with
every cell free in f15; run f17 holds the same cells through it too.

Sign-off
--------

``scripts/run_signoff.sh`` at ``f76a6b0`` (the script and configuration of
main at that commit), 7 threads::

    SIGNOFF OPEN rast_top (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

====================  ====================  ====================
Check                 f8                    f15
====================  ====================  ====================
setup at ss           -0.684 ns, 140 ends   -0.578 ns, 80 ends
TNS at ss             -23.9 ns              -13.0 ns
hold (worst)          +0.038 ns             +0.040 ns
routing, LVS, DRC     clean                 clean
antenna nets          0                     0
slew misses at ss     62 pins               21 pins
capacitance at ss     12 pins               7 pins
SRAM outputs, tt      1 over (28.11 fF)     1 over (28.11 fF)
clock-pin slew, tt    248.0 ps, 18 pins     248.0 ps, 18 pins
skew at ss (own)      1.096 ns              1.094 ns
skew at tt, ff (own)  0.597, 0.373 ns       0.595, 0.372 ns
ECO reserves          +0.20, +1.33 ns       -0.12, +1.34 ns
                      (1.73, 2.5 ns)        (2.1, 2.5 ns)
====================  ====================  ====================

The worst path is a list entry's clock-gate enable, as on f8::

    -0.578  u_active_list.head_key[14]$_DFF_P_/Q
            -> u_active_list.g_entry[4].u_piece_gate.u_cell/GATE

The worst slew pin is ``_086760_/Y`` (1.701 ns against 1.496 ns), in the
sorter's prep. Own checks: scan flush, four-state reset and the floorplan
(4,735 padded sites free, 65 ECO hooks) pass; skew fails at 1.094 ns; the ECO
reserve check fails on the sorter loop at -0.12 ns beyond 2.1 ns, the
reserve that the specification set after f8 for the next rebuild, which f15
is not (f8's loop kept +0.20 ns beyond the 1.73 ns it was built with).

Run f17: slew and capacitance repair held too
---------------------------------------------

Run f17 (commit ``f32a549``, the same start, chain and threads) held the same
cells through slew and capacitance repair as well, so that no register on a
clock net would be resized and its long nets routed again, as
``gather[195]`` was in f15. A net whose loads are all held cannot take a
buffer in front of them (RSZ-3006), so the repair ran past such nets
(``repair_past_held``, ``flow/common.tcl``) and left 7 of them as they were,
among them ``net3600`` (the sorter's prep), ``u_edge_sort.u_prep.b_adx[5]``
and ``g_lane[0].u_lane.in_next[130]`` and ``[131]``. Its first start also
held the cells through hold repair, which stopped on the first hold buffer
in front of a held register::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'g_lane\[1\].u_lane.base2\[9\]$_DFF_P_/Q'.

and it was started again with hold repair free. Its log counts only 3 nets
routed again for 87 changed cells, since the repair's undone attempts had
already taken the wires off the others; the route started at 1,596
violations and ended clean after 10 rounds (17 minutes), and the stage's own
extraction read -0.49 ns (TNS -12.90 ns) after it. The antenna stage added 1
diode. Sign-off at ``f32a549``::

    SIGNOFF OPEN rast_top (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

====================  ====================  ====================
Check                 f15                   f17
====================  ====================  ====================
setup at ss           -0.578 ns, 80 ends    -0.520 ns, 78 ends
TNS at ss             -13.0 ns              -12.8 ns
slew misses at ss     21 pins               64 pins
capacitance at ss     7 pins                12 pins
clock-pin slew, tt    248.0 ps, 18 pins     248.0 ps, 18 pins
====================  ====================  ====================

f17's worst path is the same list gate enable as f15's, 0.058 ns better; why
the same endpoint differs by that much between the two routes was not
traced. Holding slew and capacitance repair gave back nearly all that f15's
repair had gained on electrical limits (f8: 62 and 12 pins), so the flow
keeps f15's form (commit ``851aa56``) and f15 is the base that the ECOs start
from.

Run f18: the closure stage with the clock leaves split
------------------------------------------------------

The clock-pin slew comes from leaves of resolve's stage 4 tree that reach up
to 584 um from their buffer (``runs/f8.rst``). Run f18 (commit ``851aa56``
with ``12_closure`` added to ``split_edge_stages`` in
``flow/settings_route.tcl``, the same start, chain and threads) splits those
leaves in the closure stage ahead of repair, as the repair stages do:

==================================  ===========================================
Step                                f18
==================================  ===========================================
leaf split                          56 registers on 7 leaves, 33 buffers
slew and capacitance                6 resized, 5 buffers (as f15)
setup, sizing                       99 cells, -0.47 ns (TNS -12.43)
hold                                11 hold buffers, +0.05 ns by the estimate
cells new, resized or moved         141; 259 nets routed again
route                               clean after 17 rounds, 48 minutes
after the route, extracted          -0.56 ns (TNS -13.43), hold -0.06 ns
antenna stage                       3 nets, 23 diodes, clean after 7 rounds
==================================  ===========================================

The router's count by round::

    5680 2474 2258 1307 903 671 377 299 246 157 122 24 13 2 2 2 0

Sign-off at ``851aa56`` with that setting::

    SIGNOFF FAIL rast_top (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The clock-pin slew at tt passes for the first time: the clocks class fails
only on its pending row, which the tool asks to remove because nothing
fails under it any more. Routing, LVS, DRC and antenna pass. Setup reads -0.584 ns on 81 endpoints (the same
list gate enable), 21 slew and 8 capacitance pins at ss. Hold now fails at
every corner, in the walker's queue: -0.079 ns at ss on 1 endpoint
(``u_band_walker.gap_quad[4]`` to ``g_queue[0].stored[38]`` ``SCD``), -0.053
ns at tt on 6 and -0.049 ns at ff on 10 (``counted[36]`` to
``g_queue[0].stored[15]``). The split and the hold buffers after it were
timed by the estimate before the route (+0.05 ns), and the route of the new
clock leaves and hold buffers took that back; which arrivals moved was not
read. Own checks on f18: scan flush, four-state reset and the floorplan pass
(4,755 padded sites free); skew 1.125 ns at ss (f15 1.094 ns), 0.594 ns at
tt and 0.372 ns at ff; the sorter loop -0.12 ns beyond 2.1 ns, as on f15.
So f18 trades the clock-pin slew for a hold miss of under 0.08 ns on a
few walker endpoints, and the flow keeps f15's form (the tree as routed in the
closure stage) until a hold repair after the closure stage's route exists;
f15 stays the base that ECO 1 ran on.

What was not run
----------------

``scripts/route_changes.tcl`` is a reading, not a check; it stops with an
error when either database is missing (tried with a path that does not
exist).

The route's wires were not compared with f8's in the window beyond the
router's reports. Sign-off's reading of the walker path that the stage's
extraction put at -0.78 ns was not read. f15 was not rebuilt by make from a
clean checkout.
