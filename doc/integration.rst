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
