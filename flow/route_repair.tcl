# Repair with extracted parasitics, and the route after it
source flow/common.tcl
source flow/settings_clock.tcl
source flow/settings_route.tcl
source flow/clock_edit.tcl

# The script runs after detailed routing (9_route_repair), as the timing-repair stage on
# the repaired route (10_timing_repair), as the closure stage after the antenna stage
# (12_closure), and as the hold stage on the closure stage's route (13_hold), which
# repairs slew, capacitance and hold alone (routed_setup_stages in
# flow/settings_route.tcl).
set start_stage $::env(REPAIR_FROM)
set stage $::env(REPAIR_STAGE)
read_db $out/$start_stage.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# Timing as routed
read_extracted_parasitics $out/$start_stage.odb $out/${stage}_start.spef
puts "As routed, with extracted parasitics:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_unit_paths $out/${stage}_start_paths.rpt

# Parasitics for repair
# Nets that repair does not touch keep their extracted parasitics. With the SPEF
# loaded, repair sizes, clones and swaps pins but inserts no setup buffer (RSZ-0075 on
# every try in run f2), since it has no estimate to buffer a net with.
set_wire_parasitics
set start_cells [note_cells]
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer reserve} $route_reserve {
    set_global_routing_layer_adjustment $layer $reserve
}
global_route -start_incremental
# Antenna diodes
# Diodes for the nets over the ratio on the route being replaced, so that the
# route below takes them too and the antenna stage has only what is left. They go in
# before the incremental global route ends, so that their nets get guides, and before
# repair, so that repair sees their load: in run f5 they went in after it, and 137 of
# sign-off's 288 slew misses at ss were diode pins. The diode placement does not keep
# the padding (run f5 ended with 41 cells in breach of it), so the changed cells are
# legalized after both.
# A stage that routes every net again puts the diodes in without the ratio margin that
# the antenna stages use, and leaves what its route leaves over the ratio to the
# antenna stage after it. On m6b's detailed route the 415 nets over the ratio took 2,134
# diodes with the margin of 30%, 31 of them in the walker's window of x 1,650 to
# 1,760 um, y 640 to 760 um, and 974 without it, 18 there. Routed again with the
# antenna stage's commands (trials s8 and x1, runs/m6.rst), the nets of the 2,134 were
# left at 38 violations after the 20 rounds of route_end_iter, 37 of them in that
# window, and those of the 974 were clean after 18 rounds, with 54 nets still over the
# ratio. This stage's own route of every net after the 2,134 was left at 167, 156 in
# the window.
set stage_antenna_margin [expr {$stage in $reroute_all_stages ? 0 : $antenna_margin}]
set antenna_nets [check_antennas]
puts "$antenna_nets nets over the antenna ratio as routed"
if {$antenna_nets} {
    repair_antennas -ratio_margin $stage_antenna_margin
}

# Registers on slow edges
# Routing slows the edges of leaves that reach far. In run f7 six registers of resolve's
# stage 4 tree took 0.39 ns at ss, where the tree stage had kept every edge within the
# limit with placement parasitics. Their leaves are split as in the tree stage, with the
# clock timed as extracted. The split goes ahead of repair, so that hold repair sees the
# arrivals that it moves: after it, in run f9, hold ended at -0.01 ns. The new leaf
# nets have no extracted parasitics, so repair times them by their pin loads alone;
# they span at most one cluster.
set core [$block getCoreArea]
set register_clocks {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $sram_masters} {
        lappend register_clocks $pin
    }
}
if {$stage in $split_edge_stages} {
    split_slow_edges $register_clocks clk_routed_[lindex [split $stage _] 0]
} else {
    puts "The clock tree stays as routed in $stage"
}

# Repair
# Slew and capacitance are repaired with a margin before the closure stage, because the
# route that follows and the antenna stage's diodes add load that repair does not see:
# f8's sign-off found 62 slew and 12 capacitance misses at ss after its repair had left
# none, most within 20% of the limit. The closure stage repairs with none (routed_margins
# in flow/settings_route.tcl).
set_npc_padding
unset_case_analysis [get_ports {scan_en test_mode}]
lassign [dict get $routed_margins $stage] slew_margin cap_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
reread_extracted_parasitics $out/${stage}_start.spef
# What repair_design leaves, as the extraction shows it (repair_routed_electrical in
# flow/common.tcl)
if {$stage in $routed_electrical_stages} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_routed_electrical $routed_electrical_buffer $routed_electrical_slew_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    reread_extracted_parasitics $out/${stage}_start.spef
}

# Setup repair
# Repair times every net whose pins it changes without wires (EST-0027) until the
# extraction is read again, and a pin swap leaves the net's extracted parasitics
# unusable. On f8's start the stock moves read -0.070 ns, and -0.464 ns once the
# extraction was read again (-0.69 ns after the route); with gate sizing alone, read
# again after each round, the rounds read -0.330 and -0.262 ns, and a third round
# nothing more.
# In the stages of held_span_stages, cells on clock nets and on long nets stay as routed
# through setup repair (hold_long_net_cells in flow/common.tcl, routed_held_span in
# flow/settings_route.tcl). Slew, capacitance and hold repair run with every cell free:
# held through slew and capacitance repair as well (run f17), the stage left 7 nets as
# they were, and sign-off found 64 slew and 12 capacitance misses at ss where f15 had 21
# and 7; held through hold repair, it stopped on the first buffer that it could not put
# in front of held loads (RSZ-3009).
set held {}
if {$stage in $held_span_stages} {
    set held [hold_long_net_cells $routed_held_span]
}
set setup_rounds [expr {$stage in $routed_setup_stages ? $routed_setup_rounds : 0}]
if {!$setup_rounds} {
    puts "No setup repair in $stage"
}
for {set round 1} {$round <= $setup_rounds} {incr round} {
    repair_setup -sequence $routed_setup_moves {*}$routed_setup_options
    reread_extracted_parasitics $out/${stage}_start.spef
    puts "Setup repair round $round, with the extraction read again:"
    report_worst_slack -max
    report_tns -max
}
release_cells $held
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_case_analysis 0 [get_ports {scan_en test_mode}]
reread_extracted_parasitics $out/${stage}_start.spef
puts "After repair, with the extraction read again (new nets without wires):"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Legalization of the new, resized and diode cells among the locked others
legalize_changed $start_cells -max_displacement $legalize_reach
# The repaired placement with the start's wires, before any net is routed again, so
# that the route's changes can be read against the start (scripts/route_changes.tcl)
write_db $out/${stage}_repaired.odb
set changed [unroute_changed $start_cells]
global_route -end_incremental

# Route
# See reroute_all_stages in flow/settings_route.tcl.
# A route of every net runs the router's whole schedule of 64 rounds, as the detailed
# route stage does, and not the 20 rounds of route_end_iter, which are for routes of a
# stage's changes. The detailed route stage's routes of every net ended clean after 20
# rounds in g7, 19 in m1, 27 in m3 and 20 in m6b. This stage's routes of every net with
# 20 rounds were left at the cap: m3 at 63 violations, and m6b at 167, 156 of them in
# the walker's window of x 1,650 to 1,760 um, y 640 to 760 um, most on met1, where the
# stage had put 31 antenna diodes. The retry that followed routes the nets of the
# violations left from the router's first round: in trial s8 (runs/m6.rst) it took 38
# violations in that window to 210, and in m6b it took the stage's 167 to 803 in its
# first round and 790 in its second, where m6b was stopped. The setting lives here, not in
# flow/settings_route.tcl, whose change would make the global and detailed route stages
# run again.
if {$changed && $stage in $reroute_all_stages} {
    set route_end_iter 64
    set unrouted [unroute_nets [$block getNets]]
    puts "Routing all $unrouted signal nets again from their guides, up to $route_end_iter rounds"
}
if {$changed} {
    route_changes $out/${stage}_drc.rpt
}
check_antennas -report_file $out/${stage}_antennas.rpt
global_connect

finish_stage $stage {
    check_placement
    check_supplies
    check_constrained
}

# Timing after repair, from the written database extracted again
read_extracted_parasitics $out/$stage.odb $out/$stage.spef
puts "After repair, with extracted parasitics:"
report_unit_paths $out/${stage}_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
