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

# Regions for the violation log by round (scripts/route_rounds.py), in microns on the die
set regions_only 1
source scripts/area_budget.tcl
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set channel [open $out/8_route_regions.txt w]
foreach {region box_list target units} $regions {
    foreach box $box_list {
        lassign $box name x1 y1 x2 y2
        puts $channel [format "%s %.3f %.3f %.3f %.3f" [string map {"list east" lanes} $name] \
            [expr {$core_x + $x1}] [expr {$core_y + $y1}] [expr {$core_x + $x2}] [expr {$core_y + $y2}]]
    }
}
close $channel
file delete {*}[glob -nocomplain $out/8_route_drc*]

set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out/8_route_drc.rpt -drc_report_iter_step 1 -verbose 1

check_antennas -report_file $out/8_antennas.rpt
global_connect

finish_stage 8_route {
    check_supplies
}
