Integration notes
=================

``rast_top`` is one flat hard block for the strip between the glyph cache and
the display timing block. Its outline is long and narrow, about 3:1, and is
fixed from the measured cell area at RTL freeze. The specification derives the
estimate in its section *Floorplan*, and the LEF view carries the final
outline. The edge stream enters at the west end and the compositor link leaves
at the east end.

Placement and abutment
----------------------

The north and south edges abut the neighbouring blocks and carry no signal
pins. Every signal pin is on met3, on the west or the east edge, within the
height of the centre channels. The block routes its signals on met1 to
met4 across its whole outline, and chip routing must not cross it below met5.
The SRAM macros and their halos lie inside the outline, and the block needs no
keep-out from its neighbours.

Power
-----

``VPWR`` and ``VGND`` are the met5 straps that run the whole length of the
block, over the macros too, with the width and pitch given in the
specification's section *Power grid and IR drop*. They are the block's supply
pins and part of the chip's grid. Because met5 is the top layer, the chip's
met5 straps meet them in line at the west and east edges.

The static drop limit per rail is shared between the chip and the block,
because their drops add. The block's estimate, in the same section, leaves
most of the limit to the chip. When a strap is fed only at its two ends, the
strap itself drops about 3 mV at the middle of the block at the first power
estimate, and that part belongs to the chip's share. The block's power is to be
measured on the workload run.

Clock, reset and test
---------------------

``clk`` enters at the middle of the west edge and drives the block's own tree.
The chip delivers it at the periods of the specification's section *Clocks,
modes and scan*. The port budgets count from the mean clock arrival at the
block's registers, so the chip balances the neighbours' clocks against the
block's insertion delay, which the Liberty view carries. The insertion delay is
to be measured.

``rst_n`` may be asserted and released asynchronously in functional mode,
because the block synchronizes the release. In ``test_mode`` the synchronizer
is bypassed, so the tester must release ``rst_n`` clear of the clock edge,
within the recovery and removal times of the Liberty view.

``scan_en`` and ``test_mode`` come from the chip's test control. Both are held
at 0 in functional mode and at 1 in shift mode.

Clock skew and insertion delay
------------------------------

We measure the tree with our own script, one corner per session, from the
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
       over the block on met1 to met4.

Constraints
-----------

One SDC (``constraints/rast_top.sdc``) serves both modes, and the Tcl variable
``SIGNOFF_MODE`` selects ``func`` or ``shift``. It holds the clock and its
uncertainty, the case analysis of ``scan_en`` and ``test_mode``, the drivers
and loads above, the port budgets of the interface document counted from the
mean clock arrival, the derates and the bound on the reset. Every exception
carries its reason in a comment above it.

Hand-off views
--------------

The Makefile builds these views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Contents
   * - GDS
     - the complete layout of the block, SRAM macros included
   * - LEF
     - the abstract, with the outline, the signal pins on met3 at the west and
       east edges, ``VPWR`` and ``VGND`` on the met5 straps, and obstructions
       on met1 to met4
   * - Liberty
     - a timing model of the block's ports, with the clock's insertion delay
   * - Netlist
     - gate-level Verilog after scan insertion, with the SRAM macros and the
       clock gates as kit cells
   * - SPEF
     - parasitics extracted from the routed block, for the slow, typical and
       fast corners
   * - SDC
     - the constraint file above

Area, power, insertion delay and the final outline are to be measured.
