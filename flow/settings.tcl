# Felting-RAST flow settings, by stage

set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Cells never used
# Probe cells carry metal on every layer up to met5, where the resizer otherwise picks
# them as buffers. The lpflow cells serve power domains, which the block has none of.
set dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*}

# Synthesis
# Enable flops are left out, so that every flop has a scan twin of the same drive
# (sdfxtp costs 0.18 ns at the slow corner against 0.39 ns for sedfxtp).
set synth_dont_use [concat $dont_use {
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
    sky130_fd_sc_hd__dl*
}]
# ABC sizes each gate for a buf_1 driver and 5 fF of load, a typical fan-out of two.
set abc_driver_cell sky130_fd_sc_hd__buf_1
set abc_load_ff 5

# Timing during the flow
# The flow times the functional mode. Shift runs at 40 ns and has no setup risk.
set flow_mode func

# Wire RC for estimates before routing (kohm/um, pF/um), the sky130hd figures of
# OpenROAD-flow-scripts, correlated there against extracted layouts
set layer_rc {
    li1  7.176e-02 1.499e-04
    met1 8.929e-04 1.72375e-04
    met2 8.929e-04 1.36233e-04
    met3 1.567e-04 2.14962e-04
    met4 1.567e-04 1.48128e-04
    met5 1.781e-05 1.54087e-04
}
set signal_rc_layers {met2 met3}
set clock_rc_layers {met3 met4}

# Floorplan
#
# Outline. The starting utilization is 45% of the area that rows can use, the core less
# the macros and their 10 um halos (a macro on the core edge keeps only the inner part):
#   standard cells of the scan-inserted netlist, measured    701,070 um2
#   rows at 45%                                            1,557,933 um2
#   macros, 4 x 683.10 x 416.54 + 4 x 479.78 x 397.50      1,901,004 um2
#   halos inside the core                                    124,699 um2
#   rows lost where cut rows round outward to whole rows       4,864 um2
#   core                                                   3,588,500 um2
# At 3:1 the height is sqrt(3,588,500 / 3) = 1093.7 um, or 402 rows (1093.44 um), and
# the width 3,588,500 / 1093.44 = 3281.8 um, or 7135 sites (3282.10 um). The rows of this
# outline measure 1,558,212 um2, a utilization of 45.0%.
set target_utilization 0.45
set core_width 3282.10
set core_height 1093.44

# The die margin keeps the core origin on the site and row grids, and leaves a routing
# corridor beside macros that sit flush with the core edge.
set core_margin_x 10.12
set core_margin_y 10.88

set site unithd
set site_width 0.46
set row_height 2.72
set macro_halo 10.0

# Sort region, west. Bank A runs along the north edge and bank B along the south edge.
# The west column is mirrored so that both columns' port-0 side pins face the gap
# between them, and the bottom pins of every bank face the centre channel.
# The gap is the architecture's 60 um.
set sort_macro_width 683.10
set sort_macro_height 416.54
set sort_gap 60.0

# Lanes and CRB region, east. Both ports of every CRB macro are used, so each macro has
# a channel on every side. The write port (bottom edge) faces the lanes in the centre
# channel, and the read port (top edge) faces the outer channel that leads to resolve.
# An outer channel carries the read data, address and select of two macros (about 80
# wires, some 20 um of met1 and met3 tracks) beside the 10 um halo, so 40 um leaves
# room for their buffers. The gap between the columns matches the sort gap.
set crb_macro_width 479.78
set crb_macro_height 397.50
set crb_gap 60.0
set crb_outer_channel 40.0

# Macro places, by instance name prefix, in core coordinates of the lower-left corner
# after orientation
set sort_east_x [expr {$sort_macro_width + $sort_gap}]
set sort_north_y [expr {$core_height - $sort_macro_height}]
set crb_east_x [expr {$core_width - $crb_outer_channel - $crb_macro_width}]
set crb_west_x [expr {$crb_east_x - $crb_gap - $crb_macro_width}]
set crb_north_y [expr {$core_height - $crb_outer_channel - $crb_macro_height}]
set crb_south_y $crb_outer_channel

set macro_places [list \
    {u_edge_sort.g_bank[0].u_low.}  0            $sort_north_y MY \
    {u_edge_sort.g_bank[0].u_high.} $sort_east_x $sort_north_y R0 \
    {u_edge_sort.g_bank[1].u_low.}  0            0             R180 \
    {u_edge_sort.g_bank[1].u_high.} $sort_east_x 0             MX \
    {g_crb[0].}                     $crb_west_x  $crb_north_y  R0 \
    {g_crb[1].}                     $crb_east_x  $crb_north_y  R0 \
    {g_crb[2].}                     $crb_west_x  $crb_south_y  MX \
    {g_crb[3].}                     $crb_east_x  $crb_south_y  MX \
]

# Pins. The edge stream, clock, reset and test inputs enter on the west edge within the
# sort region's centre channel. The compositor link and the scan outputs leave on the
# east edge within the CRB centre channel. The clock sits at the middle of the west edge,
# where the trunk along the core's centre line starts.
set west_pins {clk rst_n seg_valid seg_ready seg_data* scan_en test_mode scan_in*}
set east_pins {pix_valid pix_ready pix_data* scan_out*}
set west_pin_span [list [expr {$sort_macro_height + $macro_halo}] [expr {$core_height - $sort_macro_height - $macro_halo}]]
set east_pin_span [list [expr {$crb_south_y + $crb_macro_height + $macro_halo}] [expr {$crb_north_y - $macro_halo}]]
set pin_layer met3
set clock_pin clk

# Taps: the kit allows 15 um from any cell to a tap
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Power grid
# The met5 straps run over the macros and are the block's supply pins. The SRAM rings
# (met4 sides) join them through via4, about seven times per net on each macro.
# The pitches are set by routing, not by drop: the rails carry about 0.1 uA per um of
# row, so even 55 um between met4 straps drops well under 1 mV, and the met4 straps take
# about 7% of the met4 tracks.
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 55.2
set met4_strap_offset 27.6
set met5_strap_width 3.2
set met5_strap_pitch 54.4
set met5_strap_offset 27.2

# Routing layers, for every later stage
set signal_layers met1-met4
set clock_layers met3-met4

# Scan
set scan_chains 8
set scan_flop_prefix sky130_fd_sc_hd__sdf
# The synchronizer's two stages stay adjacent in their chain, first stage first, so that
# the first stage feeds nothing but the second.
set synchronizer_stages {u_reset_sync.stage[0] u_reset_sync.stage[1]}

# Global placement
# Soft blockages over the channels between SRAMs (core coordinates) keep cells out of the
# mouths that the routes to the macro pins pass through.
set crb_gap_x [expr {$crb_west_x + $crb_macro_width}]
set channel_blockages [list \
    $sort_macro_width $sort_north_y $sort_east_x $core_height \
    $sort_macro_width 0 $sort_east_x $sort_macro_height \
    $crb_gap_x $crb_north_y $crb_east_x [expr {$crb_north_y + $crb_macro_height}] \
    $crb_gap_x $crb_south_y $crb_east_x [expr {$crb_south_y + $crb_macro_height}] \
]
# Placement reports a minimum feasible density of 0.54 with taps, so the target sits
# just above it and spreads the list region as far as the free area allows. Before
# repair, global routing overflowed by 27,168 gcells at 0.60 and by 22,603 at 0.555, with
# the stock track reserve.
set place_density 0.555

# Units placed below the target density, by padding their cells
# The sorter and resolve stay 10 points below the target, so that the two ECOs can
# place their cells beside the logic they join. Global placement does not see the
# padding, so it is the legalizer that makes the room.
set density_units {
    {u_edge_sort u_resolve} 0.50
}

# Repair
# Port buffers match the outside driver, buf_4.
set port_buffer sky130_fd_sc_hd__buf_4
# Each tie cell sits within 5 um of its load.
set tie_separation 5
# Repair aims at zero slack. The placed target allows -0.57 ns.
set setup_margin 0.0

# Clock tree
# Regions by their east end in core x: sort to the west halo of the CRB's west column
set clock_regions [list \
    sort [expr {$sort_east_x + $sort_macro_width + $macro_halo}] \
    list [expr {$crb_west_x - $macro_halo}] \
    lanes $core_width \
]

# Trunk, branches and taps
set trunk_cell sky130_fd_sc_hd__clkinv_16
set trunk_spacing 850
set tap_cell sky130_fd_sc_hd__clkinv_4
# The east branch carries four taps to the west branch's two and is 100 um longer,
# which puts its taps about 0.05 ns later. The balancing takes that up.
set tap_tolerance 0.08

# Gates and SRAM pins
set gate_bin_cell sky130_fd_sc_hd__clkbuf_16
set gate_bin 300
set gate_bin_loads 12
set sram_driver_cell sky130_fd_sc_hd__clkbuf_16

# Local trees
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size 20
set cts_cluster_diameter 60
# 150 ps at tt is about 0.25 ns at ss. The limit keeps some of that for routing.
set sink_slew_limit 0.22

# Balancing
# Delay cells with their delay at ss into about 10 fF, from the Liberty tables
set balance_cells {
    sky130_fd_sc_hd__clkbuf_16 0.20
    sky130_fd_sc_hd__clkbuf_4 0.29
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.44
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.59
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.93
}
set balance_tolerance 0.10
set balance_rounds 6

# Reset tree
set reset_leaf_cell sky130_fd_sc_hd__buf_4
set reset_region_cell sky130_fd_sc_hd__buf_16
set reset_bin 200
set reset_bin_loads 24

# Hold repair aims 50 ps past the SDC's own 50 ps of hold uncertainty.
set hold_margin 0.05

# Global route
# The stock reserve of 20% on every layer. A reserve of 45% on met1 and 35% on met2 and
# met4 overflowed by 39,038 gcells in the list region (run g1), and the stock reserve by
# 8,436 on the same placement.
set route_reserve {met1 0.20 met2 0.20 met3 0.20 met4 0.20}
set route_congestion_rounds 10
# Repair with route parasitics, see flow/global_route.tcl
set route_repair 0
# How far the legalizer may move a cell after repair at global route (um, x and y)
set legalize_reach {1000 200}
# Antenna repair rounds at global route, 0 while it cannot place its diodes
set antenna_rounds 0
set antenna_margin 30

# Detailed route
# The router's rounds are capped far below its default of 64 while global route still
# overflows. Its first round on the list region took about 17 minutes on 14 threads
# and left 202,388 violations, and each later round removed only a few percent, so a
# full run would not end within a working session. The value 3 ends after rounds 0 to
# 3, with a routed database whose violations can be listed (run f1).
set route_rounds 3

# Fill
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
