# Clock tree
source flow/common.tcl

read_db $out/5_repair.odb
read_libraries
read_constraints
set_wire_parasitics

# Tree
# The root buffer sits at the clk pin on the west edge, and the builder's top levels
# then run along the core's centre line to the regions' local trees. The SRAM clock
# pins are sinks of the same tree as the registers around them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_density_padding
# Dummy loads are left out. The builder picks inv_6 for them and then stops, finding no
# physical master for it (CTS-0118), although the cell is in the LEF.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -dont_use_dummy_load \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter
repair_clock_nets
detailed_placement

report_clock_skew
finish_stage 6_clock_tree {
    check_placement
}
