# Detailed route
source flow/common.tcl
source flow/settings_route.tcl

read_db $out/7_global_route.odb
read_libraries

# Start only from a global route without overflow and with setup nearly met
set channel [open $out/7_route_gate.txt]
set gate [dict create {*}[read $channel]]
close $channel
if {[dict get $gate overflow] > 0 || [dict get $gate setup_wns] < $route_gate_setup} {
    error "global route has [dict get $gate overflow] gcells of overflow and [dict get $gate setup_wns] ns of setup slack; detailed routing needs none and at least $route_gate_setup ns"
}

set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out/8_route_drc.rpt -verbose 1

check_antennas -report_file $out/8_antennas.rpt
global_connect

finish_stage 8_route {
    check_supplies
}
