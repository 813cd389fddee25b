# Antenna repair of an ECO revision whose nets were all routed again
# ECO=eco2 openroad -exit -no_init flow/eco_antenna.tcl
#
# An ECO that routes every signal net again from its guides (ECO_ROUTE_ALL in
# flow/eco.tcl) loses the wires that the base's antenna stage left within the rule:
# ECO 2 on f8 ended with 78 nets over it at sign-off. This stage takes the fill out,
# adds diodes in rounds as the base's antenna stage does, routes their nets, and fills
# again. Every cell of the ECO's database stays where it is, the diodes that the base
# placed too; only the new diodes are legalized. The diodes are cells that the ECO
# adds, so they are written to its list of changes and count against its limit.
source flow/common.tcl
source flow/settings_route.tcl

set eco $::env(ECO)
set eco_out build/$eco
set out $eco_out
read_db $eco_out/$eco.odb
read_libraries
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

remove_fillers
set_npc_padding
set added {}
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
puts "ECO $eco: [llength $added] diodes added, $left nets still over the rule"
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
