# Slack of the two ECO stages against the full period
# DB=DATABASE [PARASITICS=FOLDER] [LOOP_NET=NET] [REPORT=FILE] openroad -exit -no_init eco/stage_slack.tcl
source flow/common.tcl

read_db $::env(DB)
read_libraries
set ::clock_tree_built 1
set ::SIGNOFF_MODE $flow_mode
read_sdc constraints/rast_top.sdc

# Parasitics
# A routed revision is read with the SPEF of its own sign-off run (the parasitics folder
# of its report), a trial database with its global routes.
if {[info exists ::env(PARASITICS)]} {
    foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
        set spef $::env(PARASITICS)/$name.spef
        if {![file readable $spef]} {
            error "stage_slack: no extracted parasitics at $spef"
        }
        read_spef -corner $corner $spef
    }
} else {
    set_wire_parasitics
    if {![grt::have_routes]} {
        error "stage_slack: $::env(DB) has no global routes"
    }
    estimate_parasitics -global_routing
}

# Sorter loop
# ECO 1 moves the loads of u_edge_sort.first_wins to a new net, so a patched database
# names the net that now drives the loop in LOOP_NET.
set loop_name [expr {[info exists ::env(LOOP_NET)] ? $::env(LOOP_NET) : "u_edge_sort.first_wins"}]
set loop_net [get_nets $loop_name]
set loop_paths [find_timing_paths -through $loop_net -to [all_registers] -path_delay max -group_path_count 1]
if {![llength $loop_paths]} {
    error "stage_slack: no timed path through $loop_name"
}
set loop_path [lindex $loop_paths 0]
puts [format "stage_slack: sorter loop through %s %+.3f ns, %s to %s" $loop_name [get_property $loop_path slack] \
    [get_full_name [get_property $loop_path startpoint]] [get_full_name [get_property $loop_path endpoint]]]
foreach pattern {g_reader*.u_reader.stored* g_reader*.u_reader.read_slot* g_reader*.u_reader.occupancy* left_first* left_second* m_rec*} {
    set pins [get_pins -quiet -of_objects [get_cells u_edge_sort.$pattern] -filter "lib_pin_name == D"]
    set paths [find_timing_paths -through $loop_net -to $pins -path_delay max -group_path_count 1]
    if {[llength $paths]} {
        puts [format "stage_slack:   to u_edge_sort.%-30s %+.3f ns" $pattern [get_property [lindex $paths 0] slack]]
    }
}

# Resolve alpha stage
set alpha_from [get_cells u_resolve.stage4_*]
set alpha_to [get_cells {u_resolve.g_queue*.slot_entry*}]
set alpha_path [lindex [find_timing_paths -from $alpha_from -to $alpha_to -path_delay max -group_path_count 1] 0]
puts [format "stage_slack: resolve alpha %+.3f ns, %s to %s" [get_property $alpha_path slack] \
    [get_full_name [get_property $alpha_path startpoint]] [get_full_name [get_property $alpha_path endpoint]]]

# Threshold registers of ECO 2, where the database has them
set threshold [get_cells -quiet u_resolve.stage4_threshold*]
if {[llength $threshold]} {
    set path [lindex [find_timing_paths -from $threshold -to $alpha_to -path_delay max -group_path_count 1] 0]
    puts [format "stage_slack: threshold register to the queue %+.3f ns, %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set path [lindex [find_timing_paths -to [get_cells u_resolve.stage2_threshold*] -path_delay max -group_path_count 1] 0]
    puts [format "stage_slack: descriptor to stage2_threshold %+.3f ns, %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Whole design
puts [format "stage_slack: setup %+.3f ns (TNS %.3f ns), hold %+.3f ns" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

if {[info exists ::env(REPORT)]} {
    sta::redirect_file_begin $::env(REPORT)
    report_checks -through $loop_net -to [all_registers] -path_delay max -fields {slew capacitance fanout} -digits 3
    report_checks -from $alpha_from -to $alpha_to -path_delay max -fields {slew capacitance fanout} -digits 3
    report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3
    sta::redirect_file_end
}
