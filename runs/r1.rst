First placement of the whole design
===================================

These runs took the full RTL, at full size, from synthesis through global
placement and timing repair for the first time. Timing is the functional mode
at ss_100C_1v60 with scan flops, 5% derates (10% on the SRAMs), 0.35 ns setup
uncertainty and ideal clocks, with wire parasitics estimated from placement.

List depth
----------

The first count of the integrated RTL (run c1, Yosys generic synthesis mapped
to the typical library) gave 75,422 cells at ``AEL_DEPTH`` 24, against a plan
of 39,000. By unit:

==================  =======  ===================
Unit                Cells    Plan
==================  =======  ===================
active_list         27,966   15,000
coverage_lane x4    24,296   8,000 with walker
band_walker          9,913
edge_sort (prep)     7,980   3,500
resolve              4,460   1,000
edge_setup           2,952   6,000
accumulator            520   3,500
seg_input              506   900
==================  =======  ===================

The exact-area lanes carry two 14x24 multipliers and two squarers each, the
list holds 158 bits and about 1,165 cells per entry, and the sorter's stepping
stage runs three dividers in each of four engines. The customer accepts a
depth of 16 to 32, so 16 was taken, which gave 65,506 cells (run c2), the
nearest to the plan in that range. The delay-mapped netlist of the flow has
97,232 cells, still inside the 117,000 that the size check allows.

Row end
-------

The first workload run printed ``coverage_pixels_per_cycle 3.8903`` against
the goal of 3.9. The walker sent each row's end as a marker of its own, one
spare cycle per 64 quads of a full row. It now flags the row's last pass, and
a row without passes sends the flag alone. The workload rose to 3.9363 (run
b3), and the interlock needed a one-cycle delay before the next row is copied,
since the last pass now reads the copy one cycle later than the marker did.

Placement
---------

====  =======  ===============================  ========  ==========  ==========
Run   Commit   Flow                             WNS (ns)  TNS (ns)    Failing
====  =======  ===============================  ========  ==========  ==========
r1    737aea1  one repair pass (earlier flow)   -0.318    -0.96       7
r2    3268a02  one repair pass, clean checkout  -0.87     n/a         42 in list
r3    b222f19  two repair passes                -0.005    -0.00       1
====  =======  ===============================  ========  ==========  ==========

Run r2 was the first run of ``make ci`` from a clean copy. Its repair left the
list's insert path 0.87 ns short::

    u_active_list.head_key[19] -> 24-bit compare in every entry -> select fan-out
    -> u_active_list.g_entry[5].piece_q[43]/D    10.51 required  11.37 arrival  -0.87

The repair report of r2 also listed recovery paths from ``test_mode``, because
the flow lifts the case analysis during repair so that shift paths are
repaired too; with the functional case analysis of sign-off those paths are
constant. A second ``repair_timing`` pass on the repaired netlist closed the
remaining paths in a few seconds (r3), which was adopted::

    Scene slow: worst setup slack by unit pair
    u_active_list -> u_active_list                   0.000
    u_band_walker -> u_band_walker                   0.010
    u_edge_sort -> u_edge_sort                       0.020

The first global route of r3 overflows in the list region (``g1.rst``). What
is not yet checked: hold, clock skew and slew on a built clock tree, routed
parasitics, and the slack
that the sorter's compare loop and resolve's alpha stage keep for the two
ECOs. In r2 the worst path into the sorter's run counters ended 0.23 ns inside
the period, well short of the 1.5 ns that the architecture reserves for the
tie-break ECO, and it runs from the stepping stage's handshake rather than the
compare itself; resolve's path from ``pix_ready`` to its output register kept
0.77 ns. Both wait for the routed run.

The layout picture ``placed_r3.png`` shows run r3.
