# Setup and hold of scan_en in shift on a placed or routed database, at both corners
# [SPEF=EXTRACTED.spef] openroad -exit -no_init -db DATABASE scripts/scan_enable.tcl
source scripts/timing_check.tcl
open_timing_check scan_enable shift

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
