Run f5: repair with extracted parasitics on run f4's route
==========================================================

Run f5 is the repair stage (``flow/route_repair.tcl``, stage 9_route_repair)
on run f4's routed database, at commit ``341e658`` on 8 threads, started by
hand with the Makefile's command. It is the first run of the stage with
extraction per corner by the kit's rules, with antenna diodes placed before
the route, and with every signal net routed again from its guides.

Repair
------

The stage's extraction of f4 reads what sign-off read: setup -1.56 ns at ss
(TNS -122.8 ns, with the ECO reserves held), against -1.566 ns in f4's
sign-off run, and hold -0.01 ns. Repair then worked against those
parasitics:

==================================  ===========================================
Step                                Result
==================================  ===========================================
slew and capacitance                173 slew and 19 capacitance misses; 138 cells
                                    resized, 20 buffers
setup                               -1.56 to -0.084 ns by repair's estimate (361
                                    cells resized, 11 buffers, 23 clones, 123 pin
                                    swaps; no other buffering, RSZ-0075)
hold                                42 hold buffers, +0.050 ns
legalization                        79,278 unchanged cells locked
antenna diodes                      461 nets over the ratio as routed; 2,377 diodes
==================================  ===========================================

Together 2,938 cells were new, moved or resized, and all 80,192 routed signal
nets went back to their guides. The router's count by round::

    90535 66924 61693 18357 6289 3447 2012 1396 1122 835 486 159 125 109 97 79 78
    78 53 32 31 27 27 26 26 26 16 16 5 5 5 5 0

The route ended clean after 33 rounds in 1 h 46 min (8 h 32 min of CPU),
with the CI rehearsals sharing the machine for part of it. From round 11 the
last hundred violations were met1 shorts and spacing, and the rounds ran on
about one thread. The router's own check then found 126 nets over the antenna
ratio, against 409 on f4.

The stage's placement check then failed::

    [WARNING DPL-0011] Padding check failed (41).
    [ERROR DPL-0033] detailed placement checks failed.

so the stage wrote its database as ``9_route_repair_failed.odb`` and stopped
before its own extraction and reports. The 41 cells are existing cells of
resolve's word queue, the sorter and the clock tree's edge bins, in breach of
the padding once the diodes were placed: the changed cells had been legalized
with the padding before ``repair_antennas``, whose diode placement does not
keep it. The stage now legalizes after the diodes (commit ``7794cd1``);
that order has not run yet. A first attempt of
the same stage with the platform's typical extraction rules read f4 at
-1.02 ns and repaired to -0.064 ns by its own estimate, which sign-off's
extraction shows to be about 0.5 ns optimistic, so it was stopped after its
third round (58,353 violations) and the stage started again with the kit's
rules.

Sign-off
--------

The final views were made from ``9_route_repair_failed.odb`` by hand (fill,
DEF, netlist, GDS), with the timing-repair and antenna stages not run, and
``scripts/run_signoff.sh`` ran at commit ``7794cd1`` on 14 threads::

    SIGNOFF OPEN rast_top (not signed off): 24 passed; open: antenna, slack, clocks, electrical

====================  ====================  ====================
Check                 f4 (as routed)        f5 (repaired)
====================  ====================  ====================
setup at ss           -1.566 ns, 451 ends   -0.666 ns, 211 ends
TNS at ss             -130.5 ns             -36.6 ns
setup at tt, ff       +2.72, +3.71 ns       +2.71, +3.71 ns
hold (worst, ff)      +0.012 ns             +0.010 ns
routing, LVS          clean                 clean
DRC                   clean                 clean
antenna nets          409                   126
slew misses at ss     696                   288
capacitance at ss     133                   32
SRAM outputs, tt      2 over                2 over
clock-pin slew, tt    215.1 ps, 24 pins     206.2 ps, 48 pins
skew at ss (own)      0.677 ns              0.649 ns
====================  ====================  ====================

The worst setup path now runs from the list's head key
(``head_key[15]``) to ``g_entry[2]``'s piece gate enable. The worst slew is
on the inputs of a sort bank SRAM (``din0[19]``, 2.19 ns at ss), and the
capacitance misses at tt are the same two SRAM outputs as in f4.

The project's own checks: the scan flush and the four-state reset pass. The
skew check fails at 0.649 ns. The floorplan check fails on three rules: the
array density (0.556 against 0.520), one list register outside its column
(``g_entry[14].piece_q[52]``, 2.7 um west of it, moved by the repair), and
40 diodes in padded sites of resolve's alpha stage, the padding breach that
stopped the stage. The reserve check fails with -0.28 ns beyond the sorter
loop's 1.73 ns and -0.17 ns beyond resolve's 2.5 ns. The base was placed and
routed for 1.5 ns; the repair worked against 1.73 ns, and the route after it
left both stages short.

What this run settles: repair with sign-off's extraction and a full route
after it takes setup from -1.566 to -0.666 ns and antennas from 409 to 126
nets without breaking routing, LVS or DRC. The timing-repair stage, the
antenna stage and a rebuild with the 1.73 ns reserve and the wire RC per
corner did not run in this session.

.. image:: final_f5.png
   :width: 100%
