# Antenna repair on the routed database
source flow/common.tcl
source flow/settings_route.tcl

read_db $out/10_timing_repair.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Diodes stay out of the sites padded for the ECOs, so the padding is set before the
# repair legalizes them.
set_npc_padding
set_density_padding
for {set round 1} {$round <= $antenna_rounds_routed} {incr round} {
    set violations [check_antennas]
    puts "Antenna round $round: $violations nets break the rule"
    if {!$violations} break
    repair_antennas -ratio_margin $antenna_margin
    route_changes $out/11_antenna_drc.rpt
}
check_antennas -report_file $out/11_antennas.rpt
global_connect

finish_stage 11_antenna {
    check_placement
    check_supplies
}
