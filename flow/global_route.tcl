# Global route, repair with route parasitics, and antenna repair
source flow/common.tcl
source flow/settings_clock.tcl
source flow/settings_route.tcl

read_db $out/6_cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_npc_padding
set_density_padding
# The padded ECO stages are found by their fan-in, which now holds the clock stage's hold
# buffers too, so the cells are legalized once more with that padding before routing.
detailed_placement

# Track reserve per layer
foreach {layer reserve} $route_reserve {
    set_global_routing_layer_adjustment $layer $reserve
}

# The route keeps its overflow, if any, so that the congestion map and the later stages
# can be read. The overflow is reported and checked at the stage end.
# Returns the total overflow that the route prints.
proc route_all_nets {report} {
    global route_congestion_rounds
    utl::teeStringBegin
    global_route -congestion_iterations $route_congestion_rounds -allow_congestion \
        -congestion_report_file $report -verbose
    set route_log [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s*\d+ /\s*(\d+)\s*$} $route_log -> overflow]} {
        error "global route printed no total overflow"
    }
    return $overflow
}
pin_access
set route_overflow [route_all_nets $out/7_congestion.rpt]

# Repair with route parasitics
# The router starts tracking changes before repair moves or adds cells, so that only
# their nets are routed again. A buffer that repair puts over a macro can lie further
# from a free site than the legalizer's default reach of 500 sites (230 um), which
# failed once (DPL-0036). The incremental route after the first round lengthens some
# nets that repair had not seen as critical: on p14's placement (run g5a) one round left
# -0.62 ns, with a nand3_1 driving 76 fF of rerouted net in 1.7 ns on the worst path.
# A second round, sizing against the rerouted nets, runs when setup is still short.
# A round after an incremental route starts from every net routed again: in run m2 (make
# from a clean clone at 0628180) the second round's repair stopped the router on an edge
# usage of 65535 (GRT-0229), the mark of a count run below zero, after the first
# round's incremental route.
# A round whose incremental route ends congested is followed by one more, up to
# route_repair_rounds_max, so that the stage never ends on a route of every net that no
# repair has seen: in run m5 the fourth and last round reached -0.568 ns, its incremental
# route overflowed four gcells by one track, and every net routed again read -1.959 ns.
# A round whose incremental route meets the route gate ends the repair, and a last round
# that leaves setup short of it is followed by one more as well (below).
set whole_route 1
set rounds $route_repair_rounds
if {$route_repair} {
    for {set round 1} {$round <= $rounds} {incr round} {
        if {!$whole_route} {
            set route_overflow [route_all_nets $out/7_congestion_round_$round.rpt]
            puts "Repair round $round: overflow $route_overflow after routing every net again"
            if {$route_overflow} {
                break
            }
        }
        set whole_route 0
        global_route -start_incremental
        estimate_parasitics -global_routing
        if {$round > 1} {
            set wns [sta::worst_slack -max]
            puts [format "Repair round %d starts at %.3f ns of setup" $round $wns]
            if {$wns >= 0} {
                global_route -end_incremental
                break
            }
        }
        if {$round == 1} {
            unset_case_analysis [get_ports {scan_en test_mode}]
            repair_design
            set_case_analysis 0 [get_ports {scan_en test_mode}]
            estimate_parasitics -global_routing
        }
        repair_setup
        # Hold repair here leaves paths that are short of setup alone. Allowed to break
        # setup, it put four dlygate4sd3_1 cells on lane 2's path from pass_slot1 to
        # cased1 in run m5, where the stage gates' clocks differ by 0.7 ns at ff, and the
        # stage ended at -4.19 ns. Hold is repaired again with extracted parasitics
        # after routing.
        unset_case_analysis [get_ports {scan_en test_mode}]
        repair_timing -hold -hold_margin $hold_margin
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        legalize -max_displacement $legalize_reach
        set report $out/7_congestion_repair_$round.rpt
        file delete $report
        utl::teeStringBegin
        global_route -end_incremental -allow_congestion -congestion_report_file $report
        set incremental_log [utl::teeStringEnd]

        # The incremental route prints no totals, and where it ends with congestion
        # (GRT-0115) it leaves no route to estimate from and writes no report. Without
        # -allow_congestion it stopped the stage there (GRT-0116, run m1, make from a
        # clean checkout at c625ea9); with it, the next estimate failed (EST-0005). So
        # every net is then routed again with the first route's congestion rounds, the
        # gate takes that route's overflow, and repair stops, since it cannot time a
        # congested route.
        if {[string match "*GRT-0115*" $incremental_log]} {
            puts "Repair round $round: the incremental route ends with congestion; routing every net again"
            set route_overflow [route_all_nets $out/7_congestion_repair_$round.rpt]
            puts "Repair round $round: overflow $route_overflow after routing every net again"
            if {$route_overflow} {
                break
            }
            set whole_route 1
            if {$round == $rounds && $rounds < $route_repair_rounds_max} {
                incr rounds
                puts "Repair round $round: one more round, $rounds in all"
            }
            continue
        }
        # Where gcells overflow it writes its report, and the gate takes the overflow
        # listed there.
        if {[file exists $report]} {
            set channel [open $report]
            set listed [regexp -all -inline {overflow:(\d+)} [read $channel]]
            close $channel
            set round_overflow 0
            foreach {match count} $listed {
                incr round_overflow $count
            }
            set route_overflow [expr {max($round_overflow, 1)}]
        } else {
            set route_overflow 0
        }

        # A round whose incremental route meets the route gate ends the repair, and a
        # last round that leaves setup short of it is followed by one more, up to
        # route_repair_rounds_max. Every round after the first starts from a route of
        # every net, which moves the list region's nets (m5: -1.502 and -1.959 ns, m6:
        # -1.684 and -1.379 ns at the starts of its rounds), so a further round can lose
        # what a round gained. In run m6 the second round ended at -0.349 ns; the third
        # round's repair reached -0.316 ns, but its incremental route gave one net of
        # the list's broadcast, from an o311ai_4 at y = 816 um to its two loads at
        # y = 550 um, a detour of about 800 um, 0.178 pF and 2.85 ns of slew, and the
        # stage ended at -1.719 ns on 160 list endpoints behind it.
        if {!$route_overflow} {
            estimate_parasitics -global_routing
            set wns [sta::worst_slack -max]
            puts [format "Repair round %d: %.3f ns of setup after its incremental route" $round $wns]
            if {$wns >= $route_gate_setup} {
                puts "Repair round $round: within the route gate; repair ends"
                break
            }
            if {$round == $rounds && $rounds < $route_repair_rounds_max} {
                incr rounds
                puts "Repair round $round: short of the route gate; one more round, $rounds in all"
            }
        }
    }
}

# Antennas, by layer first
# The SRAM inputs have a gate area in the run-time LEFs, so nets into them are checked.
# Jumpers move a long run near the gate to a higher layer and need no placement. Diodes
# wait for the routed database (flow/antenna.tcl), because in run f1 they could not be
# legalized in the list region here (DPL-0036).
if {$antenna_rounds > 0} {
    repair_antennas -jumper_only -iterations $antenna_rounds -ratio_margin $antenna_margin
}
check_antennas -report_file $out/7_antennas.rpt
global_connect

# Reports
# Detailed routing reads the overflow and the setup slack from the gate file and starts
# only when both are within the specification's bounds.
estimate_parasitics -global_routing
set channel [open $out/7_route_gate.txt w]
puts $channel "overflow $route_overflow"
puts $channel "setup_wns [format %.3f [sta::worst_slack -max]]"
close $channel
report_unit_paths $out/7_global_route_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_guides $out/7_route.guide

finish_stage 7_global_route {
    check_placement
    check_supplies
    check_constrained
}
