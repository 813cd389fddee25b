# Repair after global placement
source flow/common.tcl

read_db $out/4_global_place.odb
read_libraries
read_constraints
set_wire_parasitics

# Tie cells
# conb_1 keeps a site free on each side (npc.2, see set_npc_padding).
set_npc_padding
repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/HI

# Port buffers
# buffer_ports leaves out inputs under case analysis or without an input delay (the test
# controls and rst_n), so every input that does not yet drive a single buffer gets one here.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $port eq $clock_pin || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getNet] eq "NULL"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer]} continue
    insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Scan enable tree
# Repair alone chains buf_16s with 120 loads each along scan_en, which took 34 ns at ss
# in m4's tree stage. The select pins are split in halves across the longer side of their
# box until a group fits one buffer, and the buffers are grouped the same way, level by
# level, up to the port buffer. Repair then only adds repeaters on the long upper wires.
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set scan_enable_port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $scan_enable_port_loads] != 1} {
    error "scan_en drives [llength $scan_enable_port_loads] pins, not its port buffer alone"
}
set scan_enable_root [[[lindex $scan_enable_port_loads 0] getInst] findITerm X]
set scan_enable_root_net [$scan_enable_root getNet]
set items {}
foreach iterm [$scan_enable_root_net getITerms] {
    if {$iterm eq $scan_enable_root} continue
    set box [[$iterm getInst] getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set level 0
set limit $scan_enable_leaf_fanout
set master [[ord::get_db] findMaster $scan_enable_leaf_buffer]
while {[llength $items] > $limit} {
    set drivers {}
    set index 0
    foreach group [split_groups $items $limit] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set inst [odb::dbInst_create $block $master scan_en_tree_buffer_${level}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block scan_en_tree_${level}_$index]
        [$inst findITerm X] connect $net
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        set input [$inst findITerm A]
        $input connect $scan_enable_root_net
        lappend drivers [list $x $y $input]
        incr index
    }
    puts "Scan enable tree level $level: $index buffers"
    set items $drivers
    incr level
    set limit $scan_enable_fanout
    set master [[ord::get_db] findMaster $scan_enable_buffer]
}

# Design rules
# The resizer leaves nets under case analysis alone, which left scan_en unbuffered with
# 248 ns of slew. The test controls are freed for this repair and held at their func
# values again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

legalize

# Setup, at the slow and fast corners
# The first pass stops with a few band walker paths left (-0.76 ns in one run). A second
# pass from the repaired netlist closed them in 12 s.
estimate_parasitics -placement
repair_setup
legalize
estimate_parasitics -placement
repair_setup

legalize
global_connect

# Reports
estimate_parasitics -placement
report_unit_paths $out/5_repair_paths.rpt
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

finish_stage 5_repair {
    check_placement
    check_supplies
    check_macros
    check_constrained
}
