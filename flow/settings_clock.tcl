# Felting-RAST clock tree settings, read by the clock tree stages and after them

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
set clock_tap_cell sky130_fd_sc_hd__clkinv_4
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
