Clock tree and reset tree to the plan (runs t2 and t3)
======================================================

Run f1's tree was OpenROAD's builder from one root buffer, fed by the ``clk``
port net over 1.6 mm (1.23 ns, 1.64 ns of slew at ss). The builder balanced
the 107 gated branches against the free registers with 119 delay buffers, and
the result was 1.644 ns of skew at ss before routing and 2.350 ns after. The
SRAM pins hung on the same tree, with the sort macros' clocks 2.37 ns behind
the registers that launch into them, which gave the hold misses at their data
pins. The reset net was buffered by placement repair only, and sign-off read
-0.15 ns of removal.

The fix is the block's own tree down to the taps (``flow/cts.tcl``). An
inverter at the pin drives a trunk of ``clkinv_16`` along the centre line to
the middle of the core, where a west and an east branch inverter split it.
Each region has a register tap and a gate tap, four inverters from the pin.
The tree builder only builds from the register taps and from each gate's
output, with no non-default rule. The gates sit at the centre of their
registers and take the clock through bin buffers from their own tap. Delay
cells then bring the free registers of each region, the registers behind each
gate and each SRAM pin to the latest group, an SRAM pin to the registers of
its own port. The reset synchronizer's output gets binned ``buf_4`` leaves
under one ``buf_16`` per region.

Run f1's placed database had been rebuilt for other work by the time these
runs started, so both runs use a placement rebuilt in a separate build from run
f1's flow and netlist (97,232 cells, 107 gates), on 3 threads. Run t2 is
commit 3fc02b0. Run t3 (commit 68ba361) adds a ``clkbuf_16`` driver at each
SRAM clock pin and buffers for registers on slow edges. In t2 the unused
sort ``clk1`` pins hung from a delay cell over 400 um of wire, with 0.9 ns of
slew at tt, and 164 register and SRAM pins were above 150 ps.

The tree stage of t3 reports::

    Tap arrivals at the slow corner
      clk_tap_sort           x   440.5 um   1.228 ns
      clk_tap_list           x  1783.6 um   1.251 ns
      clk_tap_lanes          x  2975.3 um   1.283 ns
    Tap spread 0.056 ns, tolerance 0.080 ns
    Registers on slow edges: 178 on 25 nets, 82 buffers added
    Balance target 4.603 ns
    Balance round 5: 0 delay cells
    Reset tree: 903 loads, 17 buffers removed
    Clock tree at the slow corner: insertion 4.204 to 5.096 ns, mean 4.642 ns, skew 0.892 ns, 277 delay cells

``scripts/clock_skew.tcl`` on the repaired database at ss::

    Parasitics: estimated from placement
    Insertion delay over registers and SRAM pins: min 4.204, mean 4.642, max 5.096 ns
    Skew over registers and SRAM pins: 0.892 ns
    FAIL skew 0.892 ns against the limit of 0.25 ns at ss_100C_1v60

and the repair after the tree::

    [INFO RSZ-0032] Inserted 321 hold buffers.
    worst slack max -0.05
    worst slack min 0.05

Before and after, with placement estimates unless stated. Run f1's figures are
its own record (tree t1), on its own placement.

==========================================  ===================  ===================  ===================
Figure                                      f1                   t2                   t3
==========================================  ===================  ===================  ===================
Skew at ss, own script                      1.644                0.815                0.892
Insertion at ss, min to max (mean)          5.015 to 6.659       3.969 to 4.784       4.204 to 5.096
                                            (5.942)              (4.509)              (4.642)
Skew at tt and ff                           0.975, 0.681         0.484, 0.331         0.508, 0.355
Skew at ss with global-route estimates      not run              not run              1.490
Tap arrivals at ss                          no taps, port net    1.227 to 1.283       1.228 to 1.283
                                            1.23 ns
SRAM pins to their own registers at ss      2.37 late (signoff)  -0.08 to +0.17       -0.13 to +0.14
Register and SRAM clock pins over 150 ps    669 ps worst         164, 904 ps worst    0, 147 ps worst
at tt                                       (signoff)
Clock cells                                 1,458 ``clkbuf_16``  not counted          1,730
                                            (119 delay)
Hold buffers after the tree                 1,779                314                  321
Setup and hold WNS after repair             -0.60, 0.05          -0.07, 0.04          -0.05, 0.05
Tree and repair run time                    7 + 4 min, 8         4 + 3.5 min, 4       3.5 + 3 min, 4
                                            threads              threads              threads
==========================================  ===================  ===================  ===================

The 1,730 clock cells of t3 are 10 inverters of the trunk, branches and taps,
37 gate bins, 16 SRAM drivers, 1,308 buffers of the builder, 82 edge buffers
and 277 delay cells. The reset tree has 108 leaves and 3 region buffers. With
it, recovery and removal close at both flow corners: removal +1.03 ns at ff
and recovery +5.40 ns at ss with placement estimates, and +1.20 ns and
+3.24 ns with global-route estimates.

Global route of t3 (``make build/rast_top/7_global_route.odb``, 4 threads,
9 min 45 s) routed the clock nets without a non-default rule and without the
restarts that f1's rule caused. Its overflow is 8,147 gcells (f1: 8,785),
nearly all of it in the list region as before, and the slow corner reads
-3.92 ns of setup and -0.54 ns of hold with global-route estimates (f1:
-5.81 ns and -0.78 ns). The clock nets detour there too, and at ss the skew
grows to 1.490 ns, with 152 clock pins above 150 ps at tt.

What is open and what was not run:

* Both aims are missed: skew 0.892 ns against 0.25 ns and insertion 5.10 ns
  against 3.0 ns. The skew comes from the balancing's step of about 0.1 ns
  either side, the spread inside the row copy's tree (1,216 flops under one
  gate) and the lane gates' trees, whose registers spread over 500 to 800 um,
  and one row-copy register 0.18 ns ahead of all others. A gated register is
  nine stages from the pin before any delay cell, at 0.3 to 0.5 ns each.
* t3 traded 0.08 ns of skew for clean clock edges. Balancing at the level of
  the builder's leaves was tried and left the skew worse (1.24 ns), and a
  wire-length repair of the clock nets doubled the insertion delay, so
  neither was kept.
* Nothing was measured with extracted parasitics, since the design was not
  routed in detail. Sign-off's clock check (slew at tt, port skew) was not
  run: ``signoff run --early`` on the t3 database uses ideal clocks. Its sdc,
  constrained and exceptions checks pass, and its tap check fails on the
  placed database before the tree as well.
* Recovery and removal at tt were not checked, since the flow loads the slow
  and fast corners only.
