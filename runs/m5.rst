Runs m4 and m5: the rebuild for windings up to the list depth and a timed scan enable
=====================================================================================

The RTL of ``bdb67a3`` keeps the walker's span term, the lane values and the
accumulator's sums modulo 2^17, and the SDC of the same commit times
``scan_en`` in shift. Both change every stage, so the block is laid out again
by ``make signoff`` from clean clones on 10 threads.

Run m4 (``f26239c``)
--------------------

Synthesis gave 75,164 cells (74,926 in m3). Placement read -0.04 ns (TNS
-0.21 ns) and the tree stage -0.51 ns (TNS -3.26 ns), hold +0.04 ns, both in
func. In shift, the tree stage's database gave ``scan_en`` -7.60 ns of setup at
ss. Repair had buffered the net for slew and capacitance alone, as one chain of
``buf_16`` cells that each drove about 120 select pins and the next buffer::

    Fanout     Cap    Slew   Delay    Time   Description
                              5.97    5.97   clock network delay (propagated)
                             12.00   17.97 ^ input external delay
        65    0.39    0.59    0.67   18.72 ^ scan_en_buffer194/X (sky130_fd_sc_hd__clkbuf_16)
       119    0.65    0.98    1.06   19.78 ^ wire2353/X (sky130_fd_sc_hd__buf_16)
       118    0.65    0.97    1.18   20.96 ^ wire2352/X (sky130_fd_sc_hd__buf_16)
       ...
       107    0.58    0.88    1.08   43.70 ^ load_slew2327/X (sky130_fd_sc_hd__buf_16)

The last select pins saw the fall of ``scan_en`` 34 ns after the port, where
the shift period leaves 28 ns after its 12.0 ns budget. Every layout before
m4 had the same chain, and none was timed there, because the SDC held
``scan_en`` at 1 in shift. m4 was stopped in global route.

The scan enable tree
--------------------

``flow/repair.tcl`` of ``62ed2f0`` builds a tree on the port buffer's net
before ``repair_design``: the 11,848 select pins (10,803 ``sdfxtp_1``, 902
``sdfrtp_1``, 18 ``sdfstp_1`` and 125 ``sdlclkp_2``) are halved across the
longer side of their box until each group has at most 24 pins under a
``buf_4``, and those buffers are grouped the same way, at most 12 under a
``buf_8``: 512, 64 and 8 buffers. On m4's global placement, repair with the
tree (trial t1) read:

=========================================  ==============  ==============
Placed design, estimate                     m4, chain       t1, tree
=========================================  ==============  ==============
``scan_en`` setup in shift at ss            -6.192 ns       +22.139 ns
``scan_en`` hold in shift at ff             +0.308 ns       +0.696 ns
Worst setup in func at ss                  -0.04 ns        -0.16 ns
Sorter loop beyond its 2.1 ns reserve      -0.04 ns        -0.04 ns
Placement repair                           22 min          7.6 min
=========================================  ==============  ==============

The figures come from ``scripts/scan_enable.tcl`` (ideal clocks, wires
estimated from placement), which ``make ci`` now runs on the placed design and
which fails on m4's placed database. Hold in shift is repaired with the other
hold paths after the tree stage, where the test controls are freed.

Run m5 (``62ed2f0``)
--------------------

Not finished at this record's commit; see below.
