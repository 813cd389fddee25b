Run f6: the timing-repair stage on f5's route
=============================================

Run f6 is the timing-repair stage (``flow/route_repair.tcl``, stage
10_timing_repair) on the database that f5's repair stage wrote (its
``9_route_repair_failed.odb``, whose route is clean), at commit ``93dc406``
on 7 threads, started by hand with the Makefile's command. It is the first run
of the base's own timing-repair stage on a routed database, and the first with
the antenna diodes left movable in the legalization after repair. The diodes
still went in after repair in this run, since the stage order changed later
(commit ``2632fc4``).

==================================  ===========================================
Step                                Result
==================================  ===========================================
as routed, extracted                setup -0.66 ns (TNS -33.2 ns), hold +0.04 ns,
                                    the same as f5's sign-off (-0.666 ns)
slew and capacitance                60 and 11 misses; 30 cells resized, 21 buffers
setup                               -0.66 to -0.049 ns by repair's estimate (91
                                    resized, 6 buffers, 15 clones, 111 pin swaps)
hold                                7 hold buffers, +0.050 ns
antenna diodes                      135 nets over the ratio, 722 diodes
legalization                        3,410 cells movable (the diodes among them),
                                    79,577 locked; largest move 10.5 um
route                               every signal net again from its guides
==================================  ===========================================

The route had not converged when the session's runs were stopped, so the
stage wrote no database and nothing after it ran. The router's count by
round::

    93353 67382 63598 20485 7928 4407 2833 2200 1817 1435 743 443 344 318
    241 177 168 168 130 112 105 104 102

From round 20 each round took about 13 minutes on about one thread, with
the remaining violations met1 shorts and spacing (64 and 38 at round 21). f5's
route of the same kind ended clean after 33 rounds. The stage's placement
check, its extraction after the route and a sign-off run are therefore
missing for f6, and its only timing is repair's own estimate before the route,
which run f7 shows can be lost in the route.
