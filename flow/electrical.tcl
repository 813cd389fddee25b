# The electrical stage: one round of buffering on the hold stage's route
# ELECTRICAL_ROUND=1 openroad -exit -no_init flow/electrical.tcl
#
# The hold stage buffers the drivers of the slew and capacitance misses that its
# extraction shows, and of the pins near the slew limit (repair_routed_electrical in
# flow/common.tcl), and then routes its changes. That route lengthens nets that the pass
# did not take: in run f22 (the hold stage on f21's closure database with the 3% slew
# margin) the pass took 30 drivers, and after the route of 51 nets one more, a nor3b_1
# whose single 110 um net the stage had not changed, read 1.49 ns against 1.47 ns at ss
# and 1% over its capacitance limit. A round of this stage reads the route before it
# extracted, buffers the drivers of what is over or near the limits in the same way and
# routes those changes. The Makefile runs a second round when the first buffered any
# driver. Each round is a session of its own, since the extraction is read from a written
# database, and since in run m2 a second incremental global route in one session stopped
# on an edge usage of 65535 (GRT-0229).
source flow/common.tcl
source flow/settings_route.tcl

set stage 13_electrical
set round $::env(ELECTRICAL_ROUND)
set from [expr {$round == 1 ? "13_hold" : "${stage}_[expr {$round - 1}]"}]
set to ${stage}_$round
read_db $out/$from.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_thread_count $::env(THREADS)

read_extracted_parasitics $out/$from.odb $out/${to}_start.spef
puts "Round $round, as routed, with extracted parasitics:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators -corner slow

# The buffers' own nets are timed with estimates until the route.
set_wire_parasitics
set start_cells [note_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer reserve} $route_reserve {
    set_global_routing_layer_adjustment $layer $reserve
}
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
set buffered [repair_routed_electrical $routed_electrical_buffer $routed_electrical_slew_margin]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set channel [open $out/${to}_buffered.txt w]
puts $channel $buffered
close $channel
set changed 0
if {$buffered} {
    set_npc_padding
    legalize_changed $start_cells -max_displacement $legalize_reach
    set changed [unroute_changed $start_cells]
}
global_route -end_incremental
if {$changed} {
    route_changes $out/${to}_drc.rpt
}
check_antennas -report_file $out/${to}_antennas.rpt
global_connect

finish_stage $to {
    check_placement
    check_supplies
    check_constrained
}
