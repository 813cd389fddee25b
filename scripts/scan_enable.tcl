# Setup and hold of scan_en in shift on a placed or routed database, at both corners
# [SPEF=EXTRACTED.spef] openroad -exit -no_init -db DATABASE scripts/scan_enable.tcl
source flow/common.tcl

proc fail {message} {
    puts "scan_enable: FAIL $message"
    exit 1
}

if {[ord::get_db_block] eq "NULL"} {
    fail "no database was loaded (give it with -db)"
}
read_libraries
set ::clock_tree_built [expr {[[ord::get_db_block] findInst clk_trunk_0] ne "NULL"}]
read_constraints shift

# Parasitics
if {[info exists ::env(SPEF)]} {
    if {![file readable $::env(SPEF)]} {
        fail "no extracted parasitics at $::env(SPEF)"
    }
    read_spef -corner slow $::env(SPEF)
    read_spef -corner fast $::env(SPEF)
} else {
    set_wire_parasitics
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
    } elseif {[catch {estimate_parasitics -placement} message]} {
        fail "no placement to estimate wires from: $message"
    }
}

# Worst path from the port at each corner
set short {}
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_ports scan_en] -corner $corner -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            fail "no timed $check path from scan_en at the $corner corner"
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        puts [format "scan_enable: %-5s %-4s slack %+.3f ns at %s (%s clock)" $check $corner $slack \
            [get_full_name [get_property $path endpoint]] [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
        if {$slack < 0} {
            lappend short "$check at $corner"
        }
    }
}
if {[llength $short]} {
    fail "scan_en misses [join $short {, }]"
}
puts "scan_enable: PASS"
