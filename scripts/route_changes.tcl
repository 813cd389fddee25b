# What a repair stage on a routed base sends back to the router
# START_DB=build/rast_top/11_antenna.odb REPAIRED_DB=build/rast_top/12_closure_repaired.odb \
#     openroad -exit -no_init scripts/route_changes.tcl
#
# Reads the stage's start and its repaired placement (written by flow/route_repair.tcl
# before any net is routed again) and lists the cells that are new, resized or moved and
# the nets on them, which unroute_changed (flow/common.tcl) takes off to route again,
# with the span of each net's pins (cell origins and ports) on the start. A net's whole
# wire goes back to the router however far it reaches: this is the reading that showed
# run f14's route stalling on long nets (runs/f15.rst).
source flow/common.tcl

foreach name {START_DB REPAIRED_DB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "route_changes: $name is not set or not readable"
    }
}

# The span of a net's pins in um (net_pin_span in flow/common.tcl)
proc net_span {net} {
    return [expr {[net_pin_span $net] / 1000.0}]
}

# The start: each cell's place and master (note_cells in flow/common.tcl)
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start_block [[$start_db getChip] getBlock]
set start_cells [note_cells $start_block]

# The repaired placement
read_db $::env(REPAIRED_DB)
set block [ord::get_db_block]
set counts [dict create new 0 resized 0 moved 0]
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getOrigin] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $start_cells $name]} {
        set was [dict get $start_cells $name]
        if {$was eq $now} continue
        set kind [expr {[lindex $was 1] ne [lindex $now 1] ? "resized" : "moved"}]
    } else {
        set kind new
    }
    dict incr counts $kind
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set net_name [$net getName]
        if {[dict exists $nets $net_name]} continue
        # The span on the start where the net was there, else as repaired
        set start_net [$start_block findNet $net_name]
        if {$start_net ne "NULL"} {
            set net $start_net
        }
        dict set nets $net_name [list [net_span $net] [llength [$net getITerms]]]
    }
}

set total 0.0
foreach {name entry} $nets {
    set total [expr {$total + [lindex $entry 0]}]
}
puts "Changed cells: [dict get $counts new] new, [dict get $counts resized] resized,\
    [dict get $counts moved] moved"
puts [format "Nets to route again: %d, spanning %.0f um in all" [dict size $nets] $total]
foreach limit {100 200 400} {
    set over 0
    foreach {name entry} $nets {
        if {[lindex $entry 0] > $limit} {
            incr over
        }
    }
    puts "  spanning over $limit um: $over"
}
puts "Longest nets to route again (span um, pins):"
set longest [lsort -real -decreasing -index 1 [lmap {name entry} $nets {list $name {*}$entry}]]
foreach entry [lrange $longest 0 19] {
    puts [format "  %8.1f %4d %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
