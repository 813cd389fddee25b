# Global route, to judge congestion before the clock tree and detailed routing
source flow/common.tcl

read_db $out/5_repair.odb
read_libraries
read_constraints

# Track reserve per layer
# met1 carries the rails and the pin access of every cell, and met4 the grid's straps
# over the rows, so both keep more tracks back than met2 and met3.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.35

# The route keeps its overflow after five rounds so that the congestion map can be read.
# A run with 50 rounds was still at overflow after 30 of them and 40 minutes.
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $out/6_congestion.rpt -verbose

set_wire_parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

finish_stage 6_global_route {
    check_constrained
}
