Run f3: repair on run f2's route with the unchanged cells locked
================================================================

Run f2's repair with extracted parasitics stalled in its reroute: 87,763
violations after the first round and 8,190 after the eighth, where the first
route of the same database had 813 after its seventh. In that repair the
legalizer moved unchanged cells as well (1,794 cells new, moved or resized,
3,625 nets to route again). Run f3 repeats the repair stage on f2's routed
database (g4's netlist) with the legalization of commit ``21c05c5``, which
locks every cell that repair did not add, resize or clone. The stage ran by
hand with the Makefile's command on 8 threads. The ECO hook check was skipped,
because g4's netlist has no hook cells.

Repair
------

Repair read the same parasitics and did the same work as in f2: setup from
-1.392 to -0.271 ns (244 cells resized, 116 cloned, 55 pin swaps, no buffer
inserted because of RSZ-0075), 87 cells resized and 30 buffers for slew and
capacitance, and 331 hold buffers for -0.406 ns of hold. Then::

    Legalizing with 79763 unchanged cells locked
    741 cells new, moved or resized; 1132 nets to route again

The router's count after each round, against f2's repair:

=====  ========  ========
Round  f2        f3
=====  ========  ========
0      87,763    52,924
1      50,227    29,575
2      43,445    25,488
3      24,852    16,842
4      14,428    11,845
5      10,958    9,580
6      9,296     8,083
7      8,190     7,371
8      not run   7,098
=====  ========  ========

Most violations are met1 and met2 shorts (26,377 and 15,814 after round 0,
4,258 and 1,052 after round 7). From round 7 the router shared the machine
with run g6's detailed route at a lower priority, and its rounds took 9 to 10
minutes. f3 was stopped after round 8, with the count falling by 4% a round.

What this shows
---------------

Locking the unchanged cells halved the cells that moved and the nets to route
again, and cut the first rounds by about 40%, but the reroute settles near
7,000 violations just as f2's did. The stall is therefore not the legalizer's
moves. It is not traced further. The router keeps every routed net in its
first three rounds and then has to clear shorts around the new and resized
cells by ripping up their neighbours, and the count says it does that
slowly. Two ways out were not tried: a route from the existing guides with
every wire removed (the first route of this database took 1 h 45 min and
ended clean), and fewer changes after routing, since a route that starts
nearer to timing needs fewer hold buffers and resized cells. Run g6's repair
at global route aims at the second. The timing-repair and antenna stages have
still not run on a routed base.
