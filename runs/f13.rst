Run f13: the closure stage with a route of every net
====================================================

Run f13 starts, as f10 to f12 did, from f8's antenna database
(``11_antenna.odb``, ``runs/f8.rst``) and runs the closure stage
(``12_closure``, ``flow/route_repair.tcl``) by hand with the Makefile's
command on 8 threads, at commit ``c98b717``. Its repair is f12's (the
margins of 10%, two rounds of gate sizing without pin swaps, the extraction
read again after each), and it changed the same 351 cells. What differs is
the route after it: in f10 to f12 the stage routed only the nets of its
changes and had not finished after 12 to 15 rounds (647 to 2,568 violations
left, rounds of up to 45 minutes; ``runs/f10.rst``), so the stage now routes
every signal net again from its guides, as the first repair stage after
routing does (``reroute_all_stages`` in ``flow/settings_route.tcl``).

Repair
------

====================================  ==========================================
Step                                  f13 (the same as f12)
====================================  ==========================================
as routed, extracted                  setup -0.67 ns (TNS -23.46 ns), hold +0.05
                                      ns; no net over the antenna ratio
clock leaf split                      56 registers on 7 leaves, 33 buffers
slew and capacitance, margin 10%      161 and 29 found, 110 resized, 56 buffers
setup, sizing round 1                 145 cells sized up: -0.672 to -0.43 ns
                                      with the extraction read again (TNS -4.97)
setup, sizing round 2                 no move found, -0.43 ns
hold                                  12 endpoints, 11 hold buffers, +0.05 ns
legalization                          351 cells new, moved or resized, 79,706
                                      locked
====================================  ==========================================

After repair the worst paths end at the list entries' clock-gate enables
(``g_entry[4].u_piece_gate``), as in f8.

Route of every net
------------------

The route started from 80,985 signal nets without wires, on the guides of
the stage's incremental global route. Its count by round, beside f7's route
of every net after the first repair (``runs/f7.rst``, 81,103 nets)::

    f13  91565 66246 61797 19122 7730 4893 3959 2805 2583 1892 1318 855 684 598 572 563 547 1435 800 (20th round running when stopped)
    f7   79976 57763 54100 15041 4883 2293 1208 869 672 579 367 207 139 72 54 37 27 27 24 24 24 3 0

Up to the fifth round the two routes ran alike. From there f13 fell far more
slowly (855 after 12 rounds, where f7 had 207), and its rounds 16, 17 and 19
took 19, 21 and 76 minutes with the process using about one core (CPU time
about equal to elapsed time), so a few stubborn tiles set their length. Where
those tiles lie was not read: the router writes its violation report only
after its last round. The run was stopped at the end of the session in its
20th round, with 800 violations after 19 rounds (f7: 24), so the stage's
retry of the nets left after 20 rounds was not reached.

The closure stage therefore has no database on any run, and the antenna
stage, the final views and the sign-off of a closure database were not run.
The stage's repair changes 351 cells in a design that routed clean before it,
and its route, whether of its changed nets alone (f12) or of every net (f13),
has not finished within a session. f8 stays the best routed base.
