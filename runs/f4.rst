Run f4: run g6 routed in detail, and its sign-off as routed
===========================================================

Run f4 takes run g6's global-route database (commit ``e49730c``, no
overflow, setup -0.054 ns with global-route parasitics) through detailed
routing with ``make route`` at commit ``8467799`` on 8 threads. The final views were then made from the routed database without
the repair and antenna stages, and ``scripts/run_signoff.sh`` ran the whole
sign-off on them with the scripts of commit ``6f60b08`` (the reserve check
of ``d940d05``), on 6 threads.

Detailed routing
----------------

The gate passed at -0.054 ns. The router took 16 rounds and 59 min 45 s
(6 h 3 min of CPU) and ended with no violations, against 22 rounds and
1 h 45 min for run f2. The log by round and region (``8_route_rounds.txt``):

=====  =======  =====  ======  =====  =====  =======================
Round  Printed  Sort   List    Lanes  CRB    Note
=====  =======  =====  ======  =====  =====  =======================
0      80,773   \-     \-      \-     \-     no report for round 0
1      57,931   4,654  11,557  2,579  1,409  capped at 10,000 a type
3      13,924   2,170  9,675   1,407  672
5      1,550    164    1,351   28     7
8      462      69     387     6      0
10     164      9      155     0      0
12     21       0      21      0      0
16     0        0      0       0      0
=====  =======  =====  ======  =====  =====  =======================

Wire length is 3,748,642 um with 654,346 vias. The router's own antenna
check finds 409 nets over the ratio.

Sign-off as routed
------------------

::

    SIGNOFF FAIL rast_top (not signed off): 23 passed; failed: drc; open: antenna, slack, clocks, electrical

====================  ==========================================================================
Check                 Result
====================  ==========================================================================
routing, lvs          pass: 0 violations, shorts and opens of 82,650 nets; LVS clean
drc                   clean; fails only because the pending ``npc.2`` row of run f2 no longer
                      applies (the ``and2_0`` padding of commit ``21c05c5``), so that row is gone
antenna               409 nets over the ratio (worst 817.6 on met3 into an SRAM ``web0``)
slack                 setup -1.566 ns at ss (451 of 23,885 endpoints, 130.5 ns in all), from
                      ``g_entry[8].piece_q[60]`` to ``g_entry[8]``'s piece gate enable;
                      +2.72 ns at tt, +3.71 ns at ff; hold at least +0.012 ns (ff)
clocks                port-register skew 0.277 ns (at most 0.5); clock-pin slew 215.1 ps at tt
                      on 24 of 11,686 pins (at most 150), in resolve's stage 4 and touched-row trees
electrical            at ss 696 pins over the slew limit (worst 2.066 ns) and 133 over
                      capacitance; at tt and ff two SRAM outputs over capacitance (31.9 fF)
power, ir             115.9 mW on the workload at tt; static drop 0.060% and 0.064%
====================  ==========================================================================

The project's own checks:

====================  ==========================================================================
Check                 Result
====================  ==========================================================================
scan flush            PASS, 8 chains of 1,460 and 1,461 flops
four-state reset      PASS on the final netlist
clock skew            FAIL, 0.677 ns at ss with extracted parasitics (bound 0.50, aim 0.25),
                      insertion 4.296 to 4.974 ns (aim 3.0); 0.385 ns at tt, 0.273 ns at ff
floorplan             FAIL, array density 0.550 (limit 0.520); the ECO padding is free (4,784
                      sites) and the 65 hook cells are in place
ECO reserves          FAIL, sorter loop -0.01 ns beyond 1.5 ns (-0.24 ns against the 1.73 ns of
                      the next rebuild), resolve's alpha stage +0.17 ns beyond 2.5 ns
====================  ==========================================================================

Against f2, setup at ss is worse (-1.566 ns for -1.109), but on fewer
paths' causes: the band walker's ``find_quad`` loop misses by 0.44 ns with
the flow's own extraction, and the list's clock-gate enables carry the rest.
Hold no longer needs repair after routing (0.00 ns with the flow's
extraction, against -0.41 ns in f2), skew fell from 0.896 to 0.677 ns and the
clock-pin slew misses from 99 to 24 pins. DRC is clean.

The flow's extraction at the start of the repair stage reads, with the ECO
reserves held::

    u_active_list -> u_active_list     -1.020   64
    u_band_walker -> u_band_walker     -0.440   23
    u_edge_sort -> u_edge_sort         -0.270   21
    g_lane[0] -> g_lane[0]             -0.060    3

The worst path is a weak cone of the list's compare (a ``nand4_1`` into a
``nor4_4`` with a 1.05 ns edge, then a ``nand4_2`` driving 81 fF in 1.19 ns)
into an entry's gate enable, whose clock arrives 1.8 ns before the launching
register's. The repair stage's sizing takes the flow's figure to -0.064 ns by its own
estimate (84 cells resized, 4 buffers, 3 clones, 90 hold buffers), and its
route of every net again is run f5.

The clock pins over 150 ps sit on leaves of resolve's gated trees whose
registers spread over up to 115 x 446 um, while their edges at placement were
under the tree stage's limit of 0.22 ns at ss. Of p15's register leaves, 296
span more than 200 um (half perimeter). A trial of the tree stage on p15 that
split every such leaf into bins, as slow leaves are split, added 1,471
buffers (against 136) and raised the skew with placement wires from 0.384 to
0.510 ns and the insertion by 0.2 ns, so it was not kept. The slew misses are
still open.

Extraction
----------

The flow's own extraction of f4 read the list's worst path at -1.02 ns with
the ECO reserves held, and sign-off -1.57 ns. Read on the same final database
with the same constraints, the flow's SPEF gives -1.019 ns and sign-off's ss
SPEF -1.565 ns on that path. The flow extracted with the platform's typical
OpenRCX rules, and sign-off with the kit's ``max`` rules at ss and ``min`` at
ff. From commit ``341e658`` the flow extracts each corner with the rules that
sign-off uses.

.. image:: final_f4.png
   :width: 100%
