# Slack of the two ECO stages on a placed or routed database, with their reserves held
# [SPEF=EXTRACTED.spef] openroad -exit -no_init -db DATABASE scripts/eco_reserve.tcl
source scripts/timing_check.tcl

# Parasitics
# A placed database is read with wire estimates, and the placed target of the
# specification allows 5% of the period there. On the routed base, with the extracted
# parasitics that SPEF names, the slack beyond each reserve must be at least zero.
if {[open_timing_check eco_reserve func]} {
    set allowance 0.0
} else {
    set allowance [expr {-0.05 * [get_property [get_clocks clk] period]}]
}
# The reserves and their paths, as constraints/eco_reserve.sdc sets them
set groups [list \
    "sorter loop"   $::sorter_loop_reserve   [list -through $::sorter_loop -to [all_registers]] \
    "resolve alpha" $::resolve_alpha_reserve [list -from $::resolve_alpha_stage -to $::resolve_queue] \
]
set short {}
foreach {name reserve selection} $groups {
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        fail "no timed path for the $name"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "eco_reserve: %-13s reserve %.2f ns, slack beyond it %+.2f ns (%s clock)" $name $reserve $slack \
        [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
    if {$slack < $allowance} {
        lappend short $name
    }
}
if {[llength $short]} {
    fail "short of the reserve beyond the allowance of [format %.2f $allowance] ns: [join $short {, }]"
}
puts "eco_reserve: PASS"
