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
