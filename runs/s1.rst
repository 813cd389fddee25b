Area recovery (run s1) and its placements (p4 to p6)
=====================================================

Run f1 mapped every gate for delay, and the five units that share the list
and CRB regions came to 496,614 um2 in its synthesized netlist. The
specification's area gate (*Area gate*) asks for at least 10% less, measured
on the synthesized netlist before placement. The mapping choices were tried one
at a time on the netlist of commit ``f918fc9`` and then on the RTL with the
pass registers and the copy gates (``2514fa4``), measured each by unit with
``scripts/unit_area.tcl``, and placed the kept ones.

Synthesis trials
----------------

Every trial keeps the sorter and resolve mapped for delay. Areas are the
whole netlist before scan, in um2, and the gated units against run f1.

==========================================================  =======  ========  ======
Trial                                                       Cells    Area      Gated
==========================================================  =======  ========  ======
Run f1, flat, delay script everywhere                       97,232   631,074   0%
Hierarchy kept (``read_slang --keep-hierarchy``), delay     112,676  698,836   n/a
Flat, ``map -a`` outside the delay set                      92,977   615,949   n/a
Same, Brent-Kung carries in place of Kogge-Stone            88,188   595,591   -5.3%
Same, full adders extracted onto ``fa_1``                   70,572   572,378   -10.3%
Pass registers and copy gates in, ``map -a``                72,061   588,249   -7.0%
Same, half adders onto ``ha_1`` as well                     69,887   615,174   n/a
Same, ``map -a`` after ``ifraig; scorr; dc2``               69,496   578,691   n/a
Same, ``amap``                                              64,764   566,595   -10.6%
Same, ``amap`` after ``ifraig; scorr; dc2``                 63,484   562,074   -11.5%
==========================================================  =======  ========  ======

Keeping the hierarchy for per-unit mapping cost 11% of area with the same
script, most likely because constants and unused outputs no longer propagate
across unit boundaries. So the delay set is chosen inside the flat netlist
instead: the cells whose source attribute names a delay-mapped source,
together with the unnamed arithmetic cells that feed them. Half adders on
``ha_1`` made the netlist larger; the cause was not traced, and they were left out.

The pass registers of the four lanes and the per-entry copy gates (review row
R2 and the lane-input decision of the revision) added 501 flops and about
16,000 um2, and took the plain area map from -10.3% to -7.0%. ABC's area
mapper ``amap`` after fraiging and rewriting brought the gate back to -11.5%.

Placements
----------

Each placement uses the method of run p3 (one target density of 0.555, no
array), to see what the area mapping does to placed timing before the array
and the region densities go in.

====  =======  =============================================  =============================
Run   Commit   Netlist                                        Placed timing
====  =======  =============================================  =============================
p4    867aa37  ``map -a``, 70,572 cells                        WNS -0.03 ns, TNS -0.13 ns
p5    80b3d45  ``amap`` outside sorter and resolve            repair began at -8.46 ns in
                                                              edge setup's divider; stopped
p6    b397ab1  ``amap``, edge setup and stepping for delay    WNS -2.91 ns, TNS -2,653 ns
p7    b6fcedf  lane and list cones ``map -a``                 WNS -1.13 ns, TNS -34.2 ns,
                                                              104 list endpoints
p8    f95b664  list entries for delay                         WNS -1.05 ns, 65 endpoints
p9    6b3fc70  list first, lanes' square stage ``amap``       WNS -1.36 ns, 175 endpoints
p10   (below)  whole cones, with the list array (kept)        see below
====  =======  =============================================  =============================

In p5 repair started 8.46 ns short at ``u_edge_setup.div_quotient[45]``, with
3,720 endpoints failing, where p4's ``map -a`` netlist had started 0.81 ns
short. The dividers of edge setup and of the sorter's stepping stage have no
slack to give, so both sources joined the delay set. They are not among the
gated units. The run was stopped in its first round of setup repair.

Run p6 shows what ``amap`` costs in time. Its repair ended at -2.91 ns, and
the failing endpoints sit in the lanes (pass register, case, square and
rounding stages), in every list entry (1,103 ``edge_q`` and 757 ``piece_q``
endpoints) and on the reset net, which the reset tree will carry. From the
worst paths of the placed netlist::

    g_lane[3] -> g_lane[3]                          -2.910        59
    u_active_list -> u_active_list                  -2.470       700
    u_band_walker -> g_lane[2]                      -1.920         4
    u_reset_sync -> u_resolve                       -1.760       280

ABC's ``amap`` builds every XOR from AOI and OAI gates with inverters, so the
lanes' adders and the list's step adders grow deep. With ``map -a`` the same
stages had started repair 0.81 ns short in run p4 and closed. So the kept
mapping takes the fan-in cones of those registers with ``map -a`` and leaves
``amap`` to the rest, and resolve keeps delay mapping only on its alpha and
output stages, which the ECO reserve needs. The delay targets of ``map -D``
and ``&nf`` made no difference to their results here, and both missed the
gate.

To judge a mapping before placing it, each netlist was timed without wires at
the slow corner. The lanes' rounding registers read +2.65 ns with ``map -a``,
-1.48 ns with ``amap`` and +2.20 ns with the kept mapping. The same figure is
useless for the list, whose enables fan out to hundreds of loads before
buffering.

In run p7 every unit closed but the list, whose 104 failing endpoints ran
through the entries' step adders (11.65 ns of arrival at the worst, nearly all
of it cells, with two ``fa_2`` carries and a ripple of ``o21a`` and ``a21oi``
stages). The list entries therefore joined the delay set, which costs about
1,000 um2 and leaves the gate at -10.2%.

Runs p8 and p9 still failed in the list, and their worst paths still ran
through ``fa_2`` carries that no full-adder extraction should have reached.
The cause was the cone selection itself: it found the registers by the wires
they drive, and after Yosys purged its aliases only 128 of the 2,512 list
entry flops still drove a wire of their own name. So most of the list, and
parts of the lanes' stages, had gone to ``amap`` with full adders in every
run from p7 on, and the gate figures of those runs counted them there. The
flow now selects the registers by cell name. With whole cones the lanes'
stages and the list entries map with ``map -a``, and the five units come to
454,386 um2, -8.5% against run f1.

The gate is therefore missed by the mapping that placed timing allows. The
attempts were area mapping by unit and by register cone with three ABC
mappers (``map -a``, ``amap``, ``&nf``) and delay-bounded mapping, half and
full adders on the kit's adder cells, and Brent-Kung against Kogge-Stone
carries. What limits it is the lanes' and the list's logic depth: every
mapping that brings them under the gate makes them miss placed timing by 1.1
to 2.9 ns. The list's microarchitecture change that the architecture names
for this case has not been started.
