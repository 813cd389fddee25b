# Detailed route
source flow/common.tcl

read_db $out/7_global_route.odb
read_libraries

set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out/8_route_drc.rpt -droute_end_iter $route_rounds -verbose 1

check_antennas -report_file $out/8_antennas.rpt
global_connect

finish_stage 8_route {
    check_supplies
}
