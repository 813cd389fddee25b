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

# Area gate
# Run f1's synthesized netlist by unit (um2, scripts/unit_area.tcl). The units that share
# the list and CRB regions must together come in at least 10% under it.
set area_gate_baseline {
    g_lane        185397
    u_accumulator   4243
    u_active_list 165382
    u_band_walker  88739
    u_resolve      52853
}
set area_gate_reduction 0.10

# ECO hooks: the sorter compare's join gate and resolve's 64 clipped-alpha buffers
# Nothing of them is held dont_touch, because repair then stops instead of going round
# them (RSZ-3006 when it buffers a net into a held cell, ODB-0372 when it swaps a pin of
# a held net). The buffers are held dont_touch for setup repair alone (repair_setup in
# flow/common.tcl), and every stage's checks count the hooks and confirm that the join
# gate still joins its two nets alone and drives the loop's net.
set eco_hooks {u_edge_sort.u_compare.u_join u_resolve.g_clipped*.u_buffer}
set eco_join {u_edge_sort.u_compare.u_join u_edge_sort.u_compare.top_less u_edge_sort.u_compare.top_equal u_edge_sort.first_wins}
set eco_hook_count 65

# Logic mapped for delay
# The sorter's compare loop and resolve's alpha stage keep their slack for the ECO
# reserves. The alpha stage is the cone of the word queue's entries, where the
# threshold compare lands. Edge setup's and the stepping stage's dividers mapped for
# area started repair 8.46 ns short (run p5).
set delay_mapped_sources {edge_sort edge_sort_compare edge_setup edge_prep}
set delay_mapped_registers {u_resolve.g_queue*.slot_entry* u_resolve.queue_count*}

# Logic mapped for area with ABC's depth-aware map -a instead of amap
# The stages where the amap netlist ended repair 2.9 ns short (run p6): each lane's
# pass register, case, square and rounding stages, and the list entries.
set depth_mapped_registers {
    g_lane*.pass_* g_lane*.cased* g_lane*.squared* g_lane*.shifted* u_active_list.g_entry*
}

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
# The values above are the platform's typical ones. Each corner scales them by the ratio
# of its extraction with the kit's rules to the typical extraction, summed over every
# net of run f4's route: resistance 1.355 and capacitance 1.064 at ss (max rules),
# 0.761 and 0.860 at ff (min rules). With the typical values the route gate read
# -0.054 ns on g6 and sign-off -1.566 ns on its route.
set corner_rc_scale {slow {1.355 1.064} fast {0.761 0.860}}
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

# List array
# The list's registers, the walker's row copy and its outline are placed by
# flow/place_array.tcl as a bit-sliced array. Each entry gets a column over the full core
# height, west to east in list order, and the walker's gather a strip east of entry 15.
# Rows are grouped by bit weight, so that bit b of xl, xr, xbot and s, of the copy's xl
# and s and of the outline's quads share a group. The fields without weight lie at the
# ends. The head register is left to the placer: held in a column of its own west of
# entry 0, it fanned the incoming edge out over the full height beside the sort macros,
# where global route overflowed most (attempt a1).
#
# Column pitch. An entry with its copy and outline measured about 13,800 um2 after
# repair in run f1, or 25.2 um of core height at 0.50. The vertical tracks of one column
# must carry the nets that cross its row groups, which allows 30 to 33 um, so the copy takes
# 68 sites and leave the rest of the column to the gather's AND gates beside the copy.
# The array ends at the split of the list region, where run f1's list and walker after
# repair (290,625 um2) come to 0.50, and the gather takes the 31.0 um east of entry 15.
set array_west [expr {$site_width * floor($sort_east_x / $site_width + 1e-6) + $sort_macro_width + $macro_halo}]
set array_column_pitch 31.28
set list_split_x 1967.60
set array_density 0.50
# FIRM (FIXED in DEF) holds the registers through global placement, PLACED only seeds it.
set array_hold FIRM
# The array is held by a fence around the list and the walker, or by a soft blockage
# at array_density that other units may share (attempts a1 and a2).
set array_hold_by fence
set array_units {u_active_list u_band_walker}

# Register rules: {form pattern layout}, tried in order (flow/place_array.tcl). The row
# copy is matched as synthesis names it per entry (g_copy[entry].field[bit]) and as a
# flat array (copy[entry * 76 + bit]).
set array_registers {
    {offset {^u_active_list\.g_entry\[(\d+)\]\.piece_q\[(\d+)\](?:\$|$)} entry_piece_t@rtl/active_list.sv}
    {offset {^u_active_list\.g_entry\[(\d+)\]\.edge_q\[(\d+)\](?:\$|$)} entry_edge_t@rtl/active_list.sv}
    {offset {^u_active_list\.g_entry\[(\d+)\]\.valid_q()(?:\$|$)} {valid 1}}
    {field {^u_band_walker\.(?:g_)?copy\[(\d+)\]\.(\w+)(?:\[(\d+)\])?(?:\$|$)} copy_t@rtl/band_walker.sv}
    {offset {^u_band_walker\.g_copy\[(\d+)\]\.\w+\[(\d+)\](?:\$|$)} copy_t@rtl/band_walker.sv}
    {flat {^u_band_walker\.copy\[(\d+)\](?:\$|$)} copy_t@rtl/band_walker.sv}
    {field {^u_band_walker\.(?:g_)?outline\[(\d+)\]\.(\w+)(?:\[(\d+)\])?(?:\$|$)} outline_t@rtl/band_walker.sv}
    {flat {^u_band_walker\.outline\[(\d+)\](?:\$|$)} outline_t@rtl/band_walker.sv}
}

# Bit weight of each weighted field's bit 0. The outline's quads are x >> 13.
set array_weights {xl 0 xr 0 xbot 0 s 0 first_quad 13 closed_quad 13}
# Fields at the south end, south first. The remainder adder ends next to bit 0, whose
# carry it feeds. Every other field without weight goes to the north end.
set array_south_fields {valid last_line up leftward h height r16 r16_minus_dy excess}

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
# Target density outside the array, which the lanes reach in the east part of the list
# region and the CRB channels. The sort region needs only about 0.32. Run f1 placed
# every region at 0.555, and the lanes filled half of the list region.
set place_density 0.60

# Stages placed below the target density, by padding their cells
# The sorter's compare-and-advance stage and resolve's alpha stage stay 10 points below
# the target, so that the two ECOs can place their cells beside the logic they change.
# Global placement does not see the padding, so it is the legalizer that makes the
# room. Each stage is {name, register patterns, density}.
set density_stages {
    sort_compare {
        u_edge_sort.m_* u_edge_sort.left_* u_edge_sort.pair_base* u_edge_sort.write_address*
        u_edge_sort.g_reader*.u_reader.read_slot* u_edge_sort.g_reader*.u_reader.occupancy*
    } 0.50
    resolve_alpha {u_resolve.stage4_* u_resolve.g_queue*.slot_entry*} 0.50
}

# Repair
# Port buffers match the outside driver, buf_4.
set port_buffer sky130_fd_sc_hd__buf_4
# Each tie cell sits within 5 um of its load.
set tie_separation 5
# The scan enable tree: groups of at most 24 select pins under a buf_4, and at most 12
# buffers under each buffer above them. In shift the tree must settle within 28 ns.
set scan_enable_leaf_fanout 24
set scan_enable_leaf_buffer sky130_fd_sc_hd__buf_4
set scan_enable_fanout 12
set scan_enable_buffer sky130_fd_sc_hd__buf_8
# Repair aims at zero slack. The placed target allows -0.57 ns.
set setup_margin 0.0
