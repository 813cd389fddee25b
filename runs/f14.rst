Run f14: the closure stage changing less, with a route of its changes
=====================================================================

Run f14 starts, as f10 to f13 did, from f8's antenna database
(``11_antenna.odb``, ``runs/f8.rst``) and runs the closure stage
(``12_closure``, ``flow/route_repair.tcl``) by hand with the Makefile's
command on 8 threads, at commit ``1d73a82``, with ``ROUTE_DRC_STEP=2`` so that
the router wrote its violations every second round.

The routes of f10 to f13 stalled, and f12's and f13's stalled harder the more
nets they had to route: the timing-repair stage on f7 had changed 812 cells,
most of them resized or with pins swapped, routed 356 nets again from 12,876
violations and ended clean after 22 rounds in 37 minutes (``runs/f8.rst``),
where f12 routed 826 nets from 34,155 violations and f13 every net. The stage
now changes less and routes only its changes
(``flow/settings_route.tcl``):

* no margin on slew and capacitance repair in this stage
  (``routed_margins``), so that it mends the misses that are there: at 10%
  f12 found 161 slew and 29 capacitance misses, where f8's sign-off had 62
  and 12 pins;
* the routed clock tree stays as it is (``split_edge_stages``), since each
  leaf split adds leaf nets of the tree's routing rule to a finished base;
* no route of every net (``reroute_all_stages``).

Repair
------

====================================  ==========================================
Step                                  f14
====================================  ==========================================
as routed, extracted                  setup -0.67 ns (TNS -23.46 ns), hold +0.05
                                      ns; no net over the antenna ratio
clock leaf split                      not run in this stage
slew and capacitance, no margin       18 and 11 found, 6 resized, 5 buffers on
                                      24 nets
setup, sizing round 1                 156 cells sized up: -0.67 to -0.43 ns
                                      with the extraction read again (TNS -4.74)
setup, sizing round 2                 no move found, -0.43 ns
hold                                  1 endpoint, 1 hold buffer, +0.05 ns
legalization                          145 cells new, moved or resized, 79,809
                                      locked; 396 nets to route again
====================================  ==========================================

The 18 slew misses that repair found at ss are nets; sign-off counted 62 pins
on f8, most of them several on one net (the sorter's prep, the walker's copy
and the lanes' pass registers, with antenna diodes among the loads).

Route of the changes
--------------------

The router's count by round, beside f8's timing-repair stage (356 nets)::

    f14  20164 10267 9104 6486 4208 3424 2853 2106 1888 1685 1174 751 479 424 418 370 327 617 281 (stopped in the 20th round at the session's end)
    f8   12876 4194 3410 1530 806 549 347 283 269 209 92 53 34 34 4 3 3 3 3 2 2 0

Rounds 10 to 19 took 11 to 50 minutes each, except the 17th (4 minutes, in
which the count rose to 617; f13's route rose in its 17th round too). Every
violation in the reports after rounds 9, 11, 13, 15 and 17 lies in the list
region, and four in five of them in one window of
100 x 150 um (x 1,650 to 1,750 um, y 600 to 750 um): 1,888 after 9 rounds
(1,157 shorts and 718 metal spacing; 1,576 on met1), 949 of 1,174
after 11, 402 of 479 after 13, 358 of 418 after 15 and 279 of 327 after
17, nearly all on met1. The nets named there
are the list's ``row_pieces`` and the walker's ``copy`` nets and repair
buffers of earlier stages; the window's cell density on f8's antenna
database is 0.47 to 0.65, like the list region's around it, so the crowding
is of wires, not cells. The window lies in the list region whose cut count
the specification measures (1.218 nets per track against 1.0).

The route was stopped in its 20th round at the session's end, at 281 violations, so the
stage's retry of the nets left after 20 rounds was not reached, and the stage
wrote no database. The antenna stage, the final views and the sign-off of a
closure database were not run, and f8 stays the best routed base.

Changing less took the start of the route from 34,155 to 20,164 violations
(f12) and its count after 14 rounds from 707 to 424, and the stall
remained, now located: the window holds wires of the list's ``row_pieces``
and the walker's ``copy`` nets that f8's timing-repair stage had routed
clean. Which of the closure's changes disturb them, and how, was not read (the stage writes no
database between repair and route). Ways that follow from it, none tried: keep
the stage's repair out of the window or pad the cells it sizes there, or
route with a larger met1 reserve in the list region; the list change on
branch ``list-change`` takes wires out of that region.
