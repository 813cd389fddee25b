# Repair with extracted parasitics and antenna repair of an ECO revision, on its routed
# database
# ECO=eco2 openroad -exit -no_init flow/eco_routed.tcl
#
# The ECO's own repair (flow/eco.tcl) times its nets with placement parasitics. This
# stage extracts the routed database, repairs the ECO's cells and nets again as routed
# (slew and capacitance, setup, hold), with every other cell and net dont_touch, and
# routes what that changed. ECO 2's second run on f8 left its threshold flops driving up
# to 230 fF and read -2.068 ns at sign-off, where its repair by placement had seen 9
# endpoints short.
#
# An ECO that routes every signal net again from its guides (ECO_ROUTE_ALL in
# flow/eco.tcl) loses the wires that the base's antenna stage left within the rule:
# ECO 2 on f8 ended with 78 nets over it at sign-off. This stage then adds diodes in
# rounds as the base's antenna stage does and routes their nets. Every cell of the ECO's
# database stays where it is, the diodes that the base placed too; only the new cells
# are legalized. Repair buffers and diodes are cells that the ECO adds, so they are
# written to its list of changes and count against its limit. The fill goes out first
# and comes back last.
source flow/common.tcl
source flow/settings_clock.tcl
source flow/settings_route.tcl

set eco $::env(ECO)
set eco_out build/$eco
set out $eco_out
read_db $eco_out/$eco.odb
read_libraries
set ::clock_tree_built 1
# The block's own constraints only, as in flow/eco.tcl
set ::SIGNOFF_MODE $flow_mode
read_sdc constraints/rast_top.sdc
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing as routed
read_extracted_parasitics $eco_out/$eco.odb $eco_out/${eco}_routed.spef
puts "ECO $eco as routed, with extracted parasitics:"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -violators

# The ECO's cells, from its list of changes
set eco_cells [dict create]
set channel [open $eco_out/changes.txt]
foreach line [split [read $channel] \n] {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "added"} {
        dict set eco_cells [lindex $fields 1] 1
    }
}
close $channel
if {![dict size $eco_cells]} {
    error "ECO $eco: no added cells in $eco_out/changes.txt"
}

# Repair with extracted parasitics
# Only the ECO's cells and the nets that touch them may change. Nets that repair changes
# are timed without wires (EST-0027) until the extraction is read again.
remove_fillers
foreach {layer reserve} $route_reserve {
    set_global_routing_layer_adjustment $layer $reserve
}
global_route -start_incremental
set start_cells [note_cells]
set touched [dict create]
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $eco_cells [plain_name [$inst getName]]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    } elseif {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "ECO $eco: repair of [dict size $eco_cells] cells and [dict size $touched] nets with extracted parasitics"
set_wire_parasitics
set_npc_padding
unset_case_analysis [get_ports {scan_en test_mode}]
repair_past_held repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
reread_extracted_parasitics $eco_out/${eco}_routed.spef
# Setup repair sizes gates in rounds, with the extraction read again after each, as the
# base's repair on a routed database does (flow/route_repair.tcl): the moves that buffer
# need a tree from global routes, which the routed database lacks for nets that the
# repair does not own, and stopped the stock move list on ECO 2's second run (RSZ-0074).
for {set round 1} {$round <= $routed_setup_rounds} {incr round} {
    repair_past_held repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -sequence $routed_setup_moves {*}$routed_setup_options
    reread_extracted_parasitics $eco_out/${eco}_routed.spef
    puts "ECO $eco: setup repair round $round, with the extraction read again:"
    report_worst_slack -max
    report_tns -max
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_past_held repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_case_analysis 0 [get_ports {scan_en test_mode}]
reread_extracted_parasitics $eco_out/${eco}_routed.spef
puts "ECO $eco after repair, with the extraction read again (new nets without wires):"
report_worst_slack -max
report_worst_slack -min
report_tns -max
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
# Only the new and resized cells move (see flow/eco.tcl)
set locked [lock_known_cells $start_cells]
detailed_placement
unlock_cells $locked
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added $inst
    }
}
puts "ECO $eco: [llength $added] cells added by repair with extracted parasitics"
set changed [unroute_changed $start_cells]
global_route -end_incremental
if {$changed} {
    route_changes $eco_out/${eco}_repair_drc.rpt
}

# Antenna repair
for {set round 1} {$round <= $antenna_rounds_routed} {incr round} {
    set violations [check_antennas]
    puts "ECO $eco: antenna round $round, $violations nets break the rule"
    if {!$violations} break
    set start_cells [note_cells]
    repair_antennas -ratio_margin $antenna_margin
    set locked [lock_known_cells $start_cells]
    # Only the cells' own spacing is kept (set_npc_padding), as in flow/eco.tcl: the ECO's
    # cells fill sites that the density padding kept free for it, so the padding would
    # fail the placement check (172 cells on ECO 2's first run).
    detailed_placement
    unlock_cells $locked
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} {
            lappend added $inst
        }
    }
    unroute_changed $start_cells
    route_changes $eco_out/${eco}_antenna_drc.rpt
}
set left [check_antennas -report_file $eco_out/${eco}_antennas.rpt]
puts "ECO $eco: [llength $added] cells added in this stage, $left nets still over the rule"
set channel [open $eco_out/changes.txt a]
foreach inst $added {
    puts $channel "added [plain_name [$inst getName]] [[$inst getMaster] getName]"
}
close $channel

filler_placement $fill_cells
global_connect
check_placement
check_supplies
check_macros
write_db $eco_out/$eco.odb
write_def $eco_out/$eco.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $eco_out/$eco.v
if {$left} {
    error "ECO $eco: $left nets still break the antenna rule after $antenna_rounds_routed rounds"
}
