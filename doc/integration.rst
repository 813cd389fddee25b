Integration notes
=================

``rast_top`` is one flat hard block for the strip between the glyph cache and
the display timing block. Its outline is long and narrow, about 3:1, and was
fixed from the measured cell area at RTL freeze. The specification derives it
in its section *Floorplan*. The die measures 3,302.34 x 1,115.20 um
(3,682,770 um2), and the LEF view carries that outline. The edge stream enters
at the west end and the compositor link leaves at the east end.

Every figure below names the run that made it. Most are those of run f7,
whose views were the first made; the best routed base is now run f22e, which
is not signed off either, and its views and open items are given where they
differ (see `What is still open`_).

Placement and abutment
----------------------

The north and south edges abut the neighbouring blocks and carry no signal
pins. Every signal pin is on met3, on the west or the east edge, within the
height of the centre channels. The pins below are read from the LEF view of
run f7 (``runs/views_f7.rst``), with y in um from the die's lower left corner.
Each pin is 0.80 x 0.30 um and touches the die edge.

===============  ======  =====  ====  ==================
Ports            Side    Layer  Pins  y (um)
===============  ======  =====  ====  ==================
``rst_n``        west    met3   1     510.34
``seg_data``     west    met3   64    511.70 to 602.82
``scan_en``      west    met3   1     533.46
``clk``          west    met3   1     557.94
``test_mode``    west    met3   1     564.74
``seg_ready``    west    met3   1     594.66
``seg_valid``    west    met3   1     604.18
``scan_in``      west    met3   8     668.10 to 677.62
``pix_data``     east    met3   48    458.66 to 586.50
``scan_out``     east    met3   8     465.46 to 474.98
``pix_valid``    east    met3   1     572.90
``pix_ready``    east    met3   1     587.86
``VPWR``         all     met5   1     straps, see `Power`_
``VGND``         all     met5   1     straps, see `Power`_
===============  ======  =====  ====  ==================

The west edge carries 78 signal pins and the east edge 58. The block routes
its signals on met1 to met4 across its whole outline, and its met5 straps run
the full length. The abstract therefore obstructs every layer from li1 to
met5 over the outline (y = 5.11 to 1,109.07 um), and chip routing must not
pass over the block. The SRAM macros and their halos lie inside the outline,
and the block needs no keep-out from its neighbours.

Power
-----

``VPWR`` and ``VGND`` are horizontal met5 straps, 3.2 um wide, that run the
whole length of the block over the macros too. Each net has 20 full-length
straps at a pitch of 54.4 um, with the two nets 27.2 um apart, and a few
shorter pieces (LEF of run f7). The width and pitch are derived in the
specification's section *Power grid and IR drop*. The straps are the block's
supply pins and part of the chip's grid. Because met5 is the top layer, the
chip's met5 straps meet them in line at the west and east edges.

The static drop limit per rail is shared between the chip and the block,
because their drops add. Sign-off of run f7 fed each net over its met5 pin
shapes as ideal supplies and found 1.07 mV (0.060%) on ``VPWR`` and 1.15 mV
(0.064%) on ``VGND``, both worst at a sort bank's macro, against the
specification's 3%. The block thus leaves nearly all of the limit to the chip.
When a strap is fed only at its two ends, the strap itself drops about 3 mV at
the middle of the block at the first power estimate, and that part belongs to
the chip's share.

The power of the workload run (``+test=workload``) on run f7's routed netlist
is 115.6 mW at tt_025C_1v80 with extracted parasitics. Sign-off adds to each
SRAM macro the 5 mW that the specification takes for IR drop, on top of what
the macro's Liberty gives.

===================================  ==========
Part (run f7, tt, workload)          mW
===================================  ==========
Clock network                        22.0
Registers                            16.5
Combinational logic                  4.0
SRAM macros by their Liberty         33.1
SRAM macros, 8 x 5 mW added          40.0
Total                                115.6
===================================  ==========

Power per SRAM macro, from sign-off's power report of run f7 (the Liberty's
figure, before the 5 mW is added):

====================================================  ======================================  ============
Instances                                             Macro                                   mW each
====================================================  ======================================  ============
``g_crb[0..3].u_crb.u_macro``                         ``sky130_sram_1kbyte_1rw1r_32x256_8``   3.40 to 3.41
``u_edge_sort.g_bank[0..1].u_{low,high}.u_macro``     ``sky130_sram_2kbyte_1rw1r_32x512_8``   4.88
====================================================  ======================================  ============

Nearly all of each figure is the view's internal power, which barely moves
with the activity (switching is under 0.03 mW a macro). The SRAM views exist
for the typical corner only, so these figures are estimates.

Clock
-----

``clk`` enters at the middle of the west edge and drives the block's own tree.
The chip delivers it at the periods of the specification's section *Clocks,
modes and scan*: 11.36 ns in functional mode and 40 ns in scan shift. The port
budgets count from the mean clock arrival at the block's registers, so the
chip balances the neighbours' clocks against the block's insertion delay.

The insertion delay below is from sign-off's run of ``scripts/clock_skew.tcl``
on run f7 with extracted parasitics, from the edge at the ``clk`` port, with
the SDC's ``buf_4`` driving the port and without OCV derates. The port-register
skew is sign-off's, about the same mean. The Liberty views give the tree's
delay without the port's driver, as ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk``.

=============  ===============================  ======  =============  ====================
Corner         Registers and SRAM pins (ns)     Skew    Port-register  Liberty clock tree
               min, mean, max                   (ns)    skew (ns)      delay (ns)
=============  ===============================  ======  =============  ====================
ss_100C_1v60   3.856, 4.613, 4.953              1.097   0.282          3.555 to 4.648
tt_025C_1v80   2.245, 2.617, 2.845              0.600   0.105          2.067 to 2.669
ff_n40C_1v95   1.507, 1.726, 1.882              0.375   0.073          1.380 to 1.758
=============  ===============================  ======  =============  ====================

The skew at ss misses the specification's bound of 0.50 ns, and the insertion
delay its aim of 3.0 ns (see `What is still open`_). The port registers, which
are the ones the chip sees, stay within 0.29 ns of the mean at every corner.

Timing at the ports
-------------------

The budgets are those of the interface document, as the func and shift SDCs
state them. Each counts the time outside the block from the clock edge as it
arrives, on average, at the block's registers. The minimum delay is 0 at every
port, and the SDC puts a ``sky130_fd_sc_hd__buf_4`` on every input.

==================  ================================  ================  ================  ======
Interface           Ports                             Outside, func     Outside, shift    Load
==================  ================================  ================  ================  ======
Edge stream         ``seg_valid``, ``seg_data``,      4.5 ns            12.0 ns           10 fF
                    ``seg_ready``
Compositor link     ``pix_valid``, ``pix_data``,      5.7 ns            12.0 ns           25 fF
                    ``pix_ready``
Scan chains         ``scan_in``, ``scan_out``         4.544 ns (40%)    12.0 ns (30%)     10 fF
Scan enable         ``scan_en``                       held at 0         12.0 ns (30%)     10 fF
Test mode           ``test_mode``                     held at 0         held at 1         10 fF
Reset               ``rst_n``                         see `Reset`_      see `Reset`_      10 fF
==================  ================================  ================  ================  ======

A port held by case analysis launches no path, so the SDC's budgets on
``scan_en`` in func and on ``test_mode`` in both modes time nothing. In shift
mode ``scan_en`` is free, because the tester lowers it after the last shift
edge and captures on the next one. Its paths to the scan flops' select pins
and to the clock gates' test enables therefore get the 28 ns that its budget
leaves of the shift period. Sign-off of run f7
met every port budget at every corner. The tightest port paths are
``pix_ready`` into the output register (+0.473 ns of setup slack at ss), the
hold of ``scan_in[0]`` (+0.21 ns at ff), the hold of ``pix_data[41]`` (+0.23 ns
at ff) and the setup of ``pix_valid`` (+3.35 ns at ss).

For timing at the chip level the Liberty views give the ports' own arcs, each
counted from the edge at the ``clk`` pin and including the insertion delay.
The read-back of run f7's views gives, for the worst bit of each port:

===========  ===============  ============  ============  ============
Port         Arc (ns)         ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
===========  ===============  ============  ============  ============
seg_valid    setup            -1.999        -1.386        -0.950
seg_valid    hold             2.406         1.533         1.015
seg_data     setup            -2.291        -1.516        -1.017
seg_data     hold             2.855         1.761         1.150
pix_ready    setup            -0.276        -0.376        -0.336
pix_ready    hold             2.527         1.584         1.101
seg_ready    clock to output  5.600         3.168         2.068
pix_valid    clock to output  6.176         3.453         2.276
pix_data     clock to output  5.958         3.328         2.171
scan_out     clock to output  5.954         3.299         2.138
===========  ===============  ============  ============  ============

A negative setup means that the data may arrive after the edge at ``clk``. For
example, at ss ``seg_valid`` may arrive up to 11.36 + 1.999 - 0.35 = 13.01 ns
after the edge at the pin, and must hold 2.406 ns after it. The models carry
no OCV derate, so the chip applies its own, and they describe the functional
mode only.

Reset
-----

``rst_n`` may be asserted and released asynchronously in functional mode,
because the block synchronizes the release through two flops. It must be held
low for at least four rising edges of ``clk`` (the specification's section
*Reset*). The SDC bounds the path from ``rst_n`` to every register that it
clears to one period, without clock latency and with no hold check, so that a
release reaches the synchronizer and, in ``test_mode``, every register within
a cycle. Sign-off of run f7 found recovery slack of at least +4.20 ns (ss) and
removal slack of at least +0.73 ns (ff) on the synchronizer's tree.

In ``test_mode`` the synchronizer is bypassed, so the tester must release
``rst_n`` clear of the clock edge, within the recovery and removal times of
the Liberty view.

Scan and test mode
------------------

``scan_en`` and ``test_mode`` come from the chip's test control. Both are held
at 0 in functional mode. In shift mode ``test_mode`` is held at 1 and bypasses
the reset synchronizer. ``scan_en`` is 1 while the chains shift, which opens
every clock gate through its test enable and makes the flops take their scan
inputs, and the tester lowers it for the capture edge.

Scan is mux-D, with eight chains from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge. In run f7 they hold 11,686 scan flops, 1,460
or 1,461 each, and the project's scan flush shifted every chain at that length
without a mismatch. The flow stitches the chains by placement and writes each
chain's length and end flops to ``build/rast_top/scan_chains.rpt``.

Clock skew and insertion delay
------------------------------

The project's own script measures the tree, one corner per session, from the
repository root on a database that holds the clock tree:

.. code-block:: sh

   CORNER=ss_100C_1v60 REPORT=build/rast_top/clock_skew_ss.rpt \
       openroad -exit -no_init -threads 4 -db build/rast_top/6_cts.odb scripts/clock_skew.tcl

``CORNER`` is ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``. OpenSTA
mixes the latencies of corners that are loaded together, so every corner gets
a session of its own and sign-off runs the script three times. The script
reads that corner's standard-cell Liberty, the typical SRAM views that
``make kit`` puts in ``build/kit``, and the SDC in ``func`` mode with the tree
built. ``SPEF=path`` gives extracted parasitics. Without it the wires are
estimated from global routing where the database holds it, and from placement
otherwise, and the report names the source that was used.

The script walks the clock network from the ``clk`` port through buffers,
inverters and clock gates. It finds three kinds of sink.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Sink
     - Pins
   * - Registers
     - the clock pin of every flop and latch, the scan flops included
   * - SRAM pins
     - ``clk0`` and ``clk1`` of the eight macros
   * - Clock gates
     - ``CLK`` of every ``sky130_fd_sc_hd__sdlclkp``, reported as intermediate
       points and left out of the skew

An arrival is the time from the rising edge at ``clk`` to the sink, with
propagated clocks. The SDC's OCV derates are left out, because the stage
budget counts clock-path OCV separately beside the skew. The insertion delay
is the arrival at a sink, given as minimum, mean and maximum. The skew is the
latest minus the earliest arrival over the registers and the SRAM pins. Its
limit of 0.25 ns applies at ``ss_100C_1v60``, and the other corners are
reported only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Report item
     - Contents
   * - Sinks
     - count and minimum, mean and maximum arrival of the registers, the SRAM
       pins and the clock gates
   * - Skew
     - over the registers and SRAM pins, and again without the SRAM pins that
       time no path (``clk1`` of the sort macros)
   * - SRAM pins
     - each pin's arrival against the mean of all registers, and against the
       mean of its own port's registers, which are those that launch into the
       port's address, data, mask and select pins and those that capture its
       read data
   * - Extremes
     - the five earliest and the five latest registers or SRAM pins
   * - Verdict
     - PASS or FAIL at the slow corner, INFO at the others

The summary goes to stdout and the whole report to ``REPORT``, or to stdout
when no ``REPORT`` is given. A run takes about 15 seconds. The script exits
with 1 and says why in any of these cases:

* ``CORNER`` is missing or unknown, or a Liberty file is missing.
* A register or SRAM clock pin is not reached from ``clk`` through buffers
  and clock gates.
* A register or SRAM clock pin has no clock buffer between ``clk`` and
  itself, which means that the tree, or part of it, is missing.
* The SPEF does not load, or leaves a net of the tree unannotated.
* The skew at the slow corner is over its limit.

Run on the placed database from before the tree
(``build/rast_top/5_repair.odb``), it stops at the buffer check::

   clock_skew: FAIL no clock tree: none of the 11201 register and SRAM clock pins has a clock buffer between clk and itself

What the block expects of its neighbours
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Neighbour
     - Expected
   * - Path flattener (west)
     - Drives every input at least as strongly as ``sky130_fd_sc_hd__buf_4``
       and keeps to the edge stream's budget in the interface document. Loads
       ``seg_ready`` with at most 10 fF. Sends a tile packet, and a clip
       packet where the clip changes, before the paths of each tile, and sends
       both again after a reset.
   * - Compositor (east)
     - Loads each output of the link with at most 25 fF and keeps to the
       link's budget. May hold ``pix_ready`` low for any time. Discards a path
       cut short by a reset, since no end beat follows it.
   * - Test control
     - Drives ``scan_en``, ``test_mode`` and ``scan_in`` like the flattener,
       and loads ``scan_out`` (east edge) with at most 10 fF.
   * - Glyph cache and display timing block (north and south)
     - Abut the long edges. No signals cross them, and no chip routing passes
       over the block.

Constraints
-----------

One SDC (``constraints/rast_top.sdc``) serves both modes, and the Tcl variable
``SIGNOFF_MODE`` selects ``func`` or ``shift``. It holds the clock and its
uncertainty, the case analysis of ``test_mode`` and of ``scan_en`` in func,
the drivers and loads above, the port budgets of the interface document counted from the
mean clock arrival, the derates and the bound on the reset. Every exception
carries its reason in a comment above it. The flow reads a second file,
``constraints/eco_reserve.sdc``, which holds slack for the two ECOs and is
never part of the hand-off.

The hand-off SDC of each mode is that file as the timer reads it, written out
with the tree built. Its port budgets name the register nearest the mean clock
arrival at all three corners as the reference pin (in run f7,
``g_lane[0].u_lane.label2[4]``), so they serve flat timing with the block's
netlist and SPEF. A chip that times the block through its Liberty view uses
the arcs of `Timing at the ports`_ instead.

Hand-off views
--------------

``make views`` writes the views of one routed database into a folder of its
own, ``build/rast_top/views`` for the base, and ``make views-check`` reads them
back. Both take the database, netlist and GDS as they stand and never rerun the
flow. ``VIEWS_DB``, ``VIEWS_NETLIST``, ``VIEWS_GDS`` and ``VIEWS_DIR`` name
another revision, and ``make eco1-views`` and ``make eco2-views`` do so for the
two ECO revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``rast_top.gds``
     - the complete layout of the block, SRAM macros included
   * - ``rast_top.lef``
     - the abstract: the outline, the signal pins on met3 at the west and east
       edges, ``VPWR`` and ``VGND`` on the met5 straps, and one obstruction
       over the outline on each layer up to met5
   * - ``rast_top_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - a timing model of the ports in functional mode, each written in a
       session with its corner alone, with the clock's insertion delay
   * - ``rast_top.v``, ``rast_top_pg.v``
     - gate-level Verilog after scan insertion, without and with the supply
       connections, with the SRAM macros and the clock gates as kit cells and
       without tap and fill cells
   * - ``rast_top_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``, ``_ff_n40C_1v95.spef``
     - parasitics extracted from the routed block with the kit's max, nominal
       and min rules
   * - ``rast_top_func.sdc``, ``rast_top_shift.sdc``
     - the constraints of each mode, written out

The views of run f7 were made and read back as ``runs/views_f7.rst`` records:
the LEF linked beside a one-instance netlist in OpenROAD, each Liberty linked
and timed in OpenSTA, and the GDS's top cell and box checked against the LEF
in KLayout. The LEF carries no antenna data, the Liberty views no power, and
the SRAM timing in them rests on the kit's typical-only model.

Revisions
---------

Two revisions ship: the base, and the revision that carries both ECOs (ECO 2
applies on top of ECO 1). Both ECOs change only cells inside the block, with
the clock tree, the macros, the outline, the pins and the power grid frozen,
so the LEF and the chip's floorplan serve both.

===========  ============================================================  ==========================================
Revision     Change seen at the ports                                      Views
===========  ============================================================  ==========================================
Base         none                                                          ``build/rast_top/views``, runs f7, f8, f15,
                                                                           f21 and f22e
ECO 1        at equal top y a downward edge is merged ahead of an upward   ``make eco1-views``, made on f15's and
                                                                           f21's ECO 1
             one; the beats differ only where a row needs more edges than
             the list holds
ECO 2        tile packet bits [37:32], reserved in the base, become a      ``make eco2-views``, made on f8's ECO 2
             per-path alpha threshold (reset value 0, which leaves alpha
             as it is); alpha below it is sent as 0
===========  ============================================================  ==========================================

ECO 2 adds 48 flops, which join existing clock leaves and scan chains, so
those chains grow and the scan report is written again. Neither ECO touches a
port register, and ECO 2's compare stays off the path from ``pix_ready``, so
the arcs at the ports are expected to stay. The netlist, the SPEF and the GDS
change with every ECO, and each revision's views must come from its own
database, never from the base's.

ECO 1 has run on the routed bases f7, f8, f15, f21 and f22e, and ECO 2 on
f7 and f8 (``eco/run_f7.rst``, ``eco/run_f8.rst``, ``eco/run_f15.rst``). On
f22e, ECO 1 costs 1.672 ns on the sorter loop, within the 1.73 ns reserve
that f22e was built with, and the loop keeps +0.312 ns (1.714 ns on f21,
1.711 ns on f15, 1.795 ns on f8). ECO 2
takes 318 cells, over the specification's limit of 250 cells; on f8 it was
routed and signed off, and fails (its alpha stage misses by 2.07 ns from the
threshold registers, with the antenna, electrical, clock-pin slew and hold
misses of ``eco/run_f8.rst``). Its views were made from that database as
routed, before any antenna repair, and read back; they show the revision's
ports and arcs, not a revision that can ship.

What is still open
------------------

The base is not signed off. Run f22e, f8's antenna database after the
closure stage with the slow clock leaves split, the hold stage, the
electrical stage and the antenna stage (``runs/f22.rst``), is now the best
routed base. Its sign-off ends SIGNOFF OPEN: 27 checks pass, routing, LVS,
DRC, antenna, hold, the clock checks and the electrical limits are clean,
and slack is open. Its views were made and read back
(``runs/views_f7.rst``), and its port arcs at ss lie within 1 ps of f21's,
which lie within 10 ps of f7's above. Each open item stands in ``signoff/pending`` with its figure:

* Setup at ss is -0.584 ns on 83 endpoints (12.4 ns in all) on f22e, the
  list entries' clock-gate enables at the worst. Hold, recovery and removal
  pass at every corner. No port path fails.
* The clock tree has 1.124 ns of skew at ss on f22e against the bound of
  0.50 ns and up to 4.98 ns of insertion against the aim of 3.0 ns. Every
  register clock pin is within 150 ps of slew at tt (135.5 ps at worst).
* ECO 1 on f22e adds no electrical miss. ECO 2 takes 308 to 318 cells, over
  the specification's limit of 250 cells, and its revision on f8 fails
  sign-off; on f21 its route of every net was stopped unfinished
  (``runs/f22.rst``), so no revision with both ECOs can ship yet.

Until these close, the views describe the best routed base, and the chip
should expect the block's internal timing, not its pins, outline or power
grid, to change.
