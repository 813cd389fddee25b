# Felting-RAST clock tree settings, read by the clock tree stages and after them

# Clock tree
# Regions by their east end in core x: sort to the west halo of the CRB's west column
set clock_regions [list \
    sort [expr {$sort_east_x + $sort_macro_width + $macro_halo}] \
    list [expr {$crb_west_x - $macro_halo}] \
    lanes $core_width \
]
set trunk_cell sky130_fd_sc_hd__clkinv_16
set trunk_spacing 850
set clock_tap_cell sky130_fd_sc_hd__clkinv_4
set tap_tolerance 0.08
set gate_bin_cell sky130_fd_sc_hd__clkbuf_16
set gate_bin 300
set gate_bin_loads 12
set sram_driver_cell sky130_fd_sc_hd__clkbuf_16
set balance_tolerance 0.10
set balance_rounds 6
set balance_cells {
    sky130_fd_sc_hd__clkbuf_16 0.20
    sky130_fd_sc_hd__clkbuf_4 0.29
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.44
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.59
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.93
}
set reset_leaf_cell sky130_fd_sc_hd__buf_4
set reset_region_cell sky130_fd_sc_hd__buf_16
set reset_bin 200
set reset_bin_loads 24
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size 20
set cts_cluster_diameter 60
# A register clock pin slower than this at ss gets its own buffer: 150 ps at tt, less margin for routing
set sink_slew_limit 0.22
# Hold repair aims 50 ps past the SDC's own 50 ps of hold uncertainty.
set hold_margin 0.05
