# Antenna repair on the routed database
source flow/common.tcl
source flow/settings_route.tcl

# The stage runs after the timing-repair stage (11_antenna) and after the hold stage
# (14_antenna).
set start_stage [expr {[info exists ::env(ANTENNA_FROM)] ? $::env(ANTENNA_FROM) : "10_timing_repair"}]
set stage [expr {[info exists ::env(ANTENNA_STAGE)] ? $::env(ANTENNA_STAGE) : "11_antenna"}]
read_db $out/$start_stage.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Diodes stay out of the sites padded for the ECOs.
set_npc_padding
set_density_padding
for {set round 1} {$round <= $antenna_rounds_routed} {incr round} {
    set violations [check_antennas]
    puts "Antenna round $round: $violations nets break the rule"
    if {!$violations} break
    set start_cells [note_cells]
    repair_antennas -ratio_margin $antenna_margin

    # The diode placement does not keep the padding (the stage's first run on f8 put a
    # diode in the ECO padding of a register in resolve's alpha stage), so the diodes
    # are legalized again among the locked others.
    legalize_changed $start_cells -max_displacement $legalize_reach
    unroute_changed $start_cells
    route_changes $out/${stage}_drc.rpt
}
check_antennas -report_file $out/[lindex [split $stage _] 0]_antennas.rpt
global_connect

finish_stage $stage {
    check_placement
    check_supplies
}
