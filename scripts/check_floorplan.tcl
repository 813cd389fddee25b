# Floorplan and scan targets of a placed or routed rast_top database, from the repository root:
#   openroad -exit -no_init -db build/rast_top/5_repair.odb scripts/check_floorplan.tcl
source flow/settings.tcl

set failures 0
proc verdict {passed item detail} {
    global failures
    puts [format "%-5s %-14s %s" [expr {$passed ? "pass" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr failures
    }
}

# Rules of the placed array
# The specification sets the array's columns, row groups and densities for the placed
# design, and CI judges them there. Repair after placement adds and moves cells, so on a
# routed database they are printed with their figures but not judged.
proc placement_verdict {passed item detail} {
    global routed
    if {$routed} {
        puts [format "%-5s %-14s %s" note $item "$detail (not judged on a routed database)"]
    } else {
        verdict $passed $item $detail
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "check_floorplan: $failures failed"
        exit 1
    }
    puts "check_floorplan: all passed"
    exit 0
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    verdict 0 database "no database was loaded (give it with -db)"
    finish
}
set routed [grt::have_detailed_route $block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set halo [ord::microns_to_dbu $macro_halo]

# Utilization at the floorplan
# Scan-inserted cell area, recorded by the scan stage, over the area that rows can use.
set recorded [odb::dbDoubleProperty_find $block scan_netlist_area]
set rows_area 0.0
foreach row [$block getRows] {
    set site [$row getSite]
    set rows_area [expr {$rows_area + [$row getSiteCount] * [ord::dbu_to_microns [$site getWidth]] * [ord::dbu_to_microns [$site getHeight]]}]
}
if {$recorded eq "NULL" || $rows_area == 0} {
    verdict 0 utilization "no recorded scan netlist area or no rows"
} else {
    set utilization [expr {[$recorded getValue] / $rows_area}]
    # The outline was fixed at RTL freeze for 45%. Area recovery since then lowers the
    # figure, which is reported, and only a netlist that outgrew the outline fails.
    verdict [expr {$utilization <= $target_utilization + 0.01}] utilization \
        [format "%.1f%% (%.0f um2 of cells over %.0f um2 of rows), at most %.0f%% plus 1 point" \
            [expr {100 * $utilization}] [$recorded getValue] $rows_area [expr {100 * $target_utilization}]]
}

# Halos
# Every macro carries a halo of at least macro_halo on each side, and no row enters it.
set problems {}
foreach inst $macros {
    set box [$inst getHalo]
    if {$box eq "NULL"} {
        lappend problems "[plain_name [$inst getName]] has no halo"
        continue
    }
    foreach side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$side < $halo} {
            lappend problems "[plain_name [$inst getName]] has a halo side of [ord::dbu_to_microns $side] um"
        }
    }
    set keepout [$inst getBBox]
    set x1 [expr {[$keepout xMin] - $halo}]
    set y1 [expr {[$keepout yMin] - $halo}]
    set x2 [expr {[$keepout xMax] + $halo}]
    set y2 [expr {[$keepout yMax] + $halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} {
            lappend problems "row [$row getName] enters the halo of [plain_name [$inst getName]]"
            break
        }
    }
}
verdict [expr {[llength $macros] > 0 && ![llength $problems]}] halos \
    [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros, $macro_halo um each side"}]

# Macro places and orientations
set problems {}
foreach {prefix x y orient} $macro_places {
    set matches [lmap inst $macros {expr {[string first $prefix [plain_name [$inst getName]]] == 0 ? $inst : [continue]}}]
    if {[llength $matches] != 1} {
        lappend problems "$prefix matches [llength $matches] macros"
        continue
    }
    set inst [lindex $matches 0]
    set want_x [ord::microns_to_dbu [expr {$core_margin_x + $site_width * floor($x / $site_width + 1e-6)}]]
    set want_y [ord::microns_to_dbu [expr {$core_margin_y + $y}]]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        lappend problems "$prefix is [$inst getOrient], planned $orient"
    }
    if {[$box xMin] != $want_x || [$box yMin] != $want_y} {
        lappend problems "$prefix is at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])"
    }
}
verdict [expr {![llength $problems]}] macros \
    [expr {[llength $problems] ? [join $problems "; "] : "[expr {[llength $macro_places] / 4}] macros in place and orientation"}]

# Pin sides
# Signal pins lie on the west or east edge as the port table gives, on the pin layer.
set problems {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want {}
    foreach pattern $west_pins {
        if {[string match $pattern $name]} { set want west }
    }
    foreach pattern $east_pins {
        if {[string match $pattern $name]} { set want east }
    }
    set pins [$bterm getBPins]
    if {$want eq {} || ![llength $pins]} {
        lappend problems "$name has no side or no pin"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set side {}
            if {[$box xMin] == [$die xMin]} { set side west }
            if {[$box xMax] == [$die xMax]} { set side east }
            if {[$box yMin] == [$die yMin]} { set side south }
            if {[$box yMax] == [$die yMax]} { set side north }
            if {$side ne $want} {
                lappend problems "$name is on the [expr {$side eq {} ? "inside" : $side}] edge, planned $want"
            }
            if {[[$box getTechLayer] getName] ne $pin_layer} {
                lappend problems "$name is on [[$box getTechLayer] getName]"
            }
        }
    }
    incr counted
}
verdict [expr {$counted > 0 && ![llength $problems]}] pins \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$counted signal pins on their sides"}]

# Scan chains
# Each chain runs from scan_in[i] through SCD pins, past buffers and inverters that repair
# may insert, to scan_out[i]. Every scan flop is in exactly one chain, the chains are of
# nearly equal length, and the synchronizer's first stage feeds its second.
proc is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

proc reached {net} {
    set sinks {}
    set ports {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend sinks $inst
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [list $sinks $ports]
}

set scan_flops [lmap inst [$block getInsts] {expr {[string first $scan_flop_prefix [[$inst getMaster] getName]] == 0 ? $inst : [continue]}}]
set problems {}
set lengths {}
set chained {}
set chain_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] is missing or open"
        lappend lengths 0
        continue
    }
    set net [$input getNet]
    set members {}
    while 1 {
        lassign [reached $net] sinks ports
        if {[llength $sinks] == 0} break
        if {[llength $sinks] > 1} {
            lappend problems "chain $chain forks after [llength $members] flops"
            break
        }
        set flop [lindex $sinks 0]
        if {[dict exists $chained $flop]} {
            lappend problems "chain $chain reaches [plain_name [$flop getName]] twice"
            break
        }
        dict set chained $flop $chain
        lappend members $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $chain stops at the open Q of [plain_name [$flop getName]]"
            break
        }
    }
    if {"scan_out\[$chain\]" ni $ports} {
        lappend problems "chain $chain does not end on scan_out\[$chain\]"
    }
    lappend lengths [llength $members]
    if {[llength $members]} {
        set last [plain_name [[lindex $members end] getName]]
        dict set chain_ends $chain [list [llength $members] [plain_name [[lindex $members 0] getName]] $last]
        if {[string first [lindex $synchronizer_stages 0] $last] == 0} {
            lappend problems "chain $chain ends on the synchronizer's first stage"
        }
    }
    for {set index 0} {$index < [llength $members]} {incr index} {
        if {[string first [lindex $synchronizer_stages 0] [plain_name [[lindex $members $index] getName]]] == 0} {
            set next [lindex $members [expr {$index + 1}]]
            if {$next eq {} || [string first [lindex $synchronizer_stages 1] [plain_name [$next getName]]] != 0} {
                lappend problems "the synchronizer's first stage does not feed its second in chain $chain"
            }
        }
    }
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained} {
    lappend problems "$unchained scan flops are in no chain"
}
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $scan_chains}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set allowed [expr {max(2, int(0.01 * $mean))}]
if {$spread > $allowed} {
    lappend problems "lengths differ by $spread flops (allowed $allowed)"
}
# With CHAINS_OUT set, the traced chains are written in the form of the global placement
# stage's report, for a database whose report was not kept.
if {[info exists ::env(CHAINS_OUT)]} {
    set report [open $::env(CHAINS_OUT) w]
    dict for {chain ends} $chain_ends {
        lassign $ends length first last
        puts $report "chain $chain: $length flops, $first to $last"
    }
    close $report
}

verdict [expr {[llength $lengths] == $scan_chains && $mean > 0 && ![llength $problems]}] "scan chains" \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "$scan_chains chains of [join $lengths {, }] flops"}]

# Scan enable
set problems {}
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    set found 0
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0} {
            set found 1
            break
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq {} || ![is_buffer $driver]} break
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    if {!$found} {
        lappend problems [plain_name [$inst getName]]
    }
}
verdict [expr {[llength $scan_flops] && ![llength $problems]}] "scan enable" \
    [expr {[llength $problems] ? "[llength $problems] SCE pins not driven from scan_en, such as [lindex $problems 0]" : "[llength $scan_flops] SCE pins from scan_en"}]

# List array
# Every register of the array lies in its entry's column and within four rows of its row
# group's band, which keeps the groups in order after legalization and repair. The
# legalizer moved one register of attempt a6 three rows, beside cells that repair resized.
source flow/place_array.tcl
set core [$block getCoreArea]
set row_height_dbu [ord::microns_to_dbu $row_height]
if {[catch {
    set registers [find_array_registers]
    set entries [entry_count $registers]
    set columns [array_columns $entries]
    lassign [group_slots $registers] slots slot_count
} message]} {
    verdict 0 "list array" $message
} else {
    set row_ys [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
    set row_count [llength $row_ys]
    set outside {}
    set out_of_group {}
    foreach register $registers {
        lassign $register inst column group
        lassign [dict get $columns $column] left right
        lassign [dict get $slots $group] start size
        set low [lindex $row_ys [expr {int(($start + 0.5) * $row_count / $slot_count)}]]
        set high [lindex $row_ys [expr {int(($start + $size - 0.5) * $row_count / $slot_count)}]]
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]]
        set y [$box yMin]
        if {$x < $left || $x > $right} {
            lappend outside [format "%s at x %.1f, column %s is %.1f to %.1f" [plain_name [$inst getName]] $x $column $left $right]
        }
        if {$y < $low - 4 * $row_height_dbu || $y > $high + 4 * $row_height_dbu} {
            lappend out_of_group [format "%s at y %.1f, group %s is %.1f to %.1f" [plain_name [$inst getName]] \
                [ord::dbu_to_microns [expr {$y - [$core yMin]}]] [join $group] \
                [ord::dbu_to_microns [expr {$low - [$core yMin]}]] [ord::dbu_to_microns [expr {$high - [$core yMin]}]]]
        }
    }
    placement_verdict [expr {![llength $outside]}] "array columns" \
        [expr {[llength $outside] ? "[llength $outside] registers outside their column, such as [lindex $outside 0]" \
            : "[llength $registers] registers in $entries columns"}]
    placement_verdict [expr {![llength $out_of_group]}] "array rows" \
        [expr {[llength $out_of_group] ? "[llength $out_of_group] registers outside their row group, such as [lindex $out_of_group 0]" \
            : "[dict size $slots] row groups in order, every register within four rows of its group"}]
}

# Region densities
# Standard cells, taps and repair buffers included and fill left out, over rows: the
# array with its gather strip west of the list split, and the lanes' part of the list
# region east of it. Each may stand 0.02 over its target, for what legalization and
# repair move across a boundary. The lanes must leave the array to the list and the
# walker.
proc region_area {west east} {
    global block core
    set west [expr {[$core xMin] + [ord::microns_to_dbu $west]}]
    set east [expr {[$core xMin] + [ord::microns_to_dbu $east]}]
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set overlap [expr {min([$box xMax], $east) - max([$box xMin], $west)}]
        if {$overlap > 0} {
            set rows [expr {$rows + double($overlap) * ([$box yMax] - [$box yMin])}]
        }
    }
    set cells 0.0
    set units [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < $west || $x >= $east} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set cells [expr {$cells + $area}]
        set property [odb::dbStringProperty_find $inst unit]
        if {$property ne "NULL"} {
            set unit [$property getValue]
            dict set units $unit [expr {([dict exists $units $unit] ? [dict get $units $unit] : 0.0) + $area}]
        }
    }
    return [list [expr {$rows > 0 ? $cells / $rows : 1.0}] $cells $units]
}

set tolerance 0.02
if {[info exists entries]} {
    set array_start [lindex [dict get $columns 0] 0]
    set array_end [array_east $entries]
    set lanes_end [expr {$site_width * floor($crb_west_x / $site_width + 1e-6) - $macro_halo}]
    lassign [region_area $array_start $array_end] density cells units
    set lanes 0.0
    dict for {unit area} $units {
        if {[string match {g_lane\[*\]} $unit]} {
            set lanes [expr {$lanes + $area}]
        }
    }
    set limit [expr {$array_density + $tolerance}]
    placement_verdict [expr {$density <= $limit && $lanes <= 0.05 * $cells}] "array density" \
        [format "%.3f (limit %.3f), lanes %.1f%% of its cells (limit 5%%), x %.1f to %.1f um" \
            $density $limit [expr {100 * $lanes / max($cells, 1)}] $array_start $array_end]
    lassign [region_area $array_end $lanes_end] density
    set limit [expr {$place_density + $tolerance}]
    placement_verdict [expr {$density <= $limit}] "lane density" \
        [format "%.3f (limit %.3f), x %.1f to %.1f um" $density $limit $array_end $lanes_end]
} else {
    verdict 0 "region density" "no array, so no regions to measure"
}

# Routing layers
# Signals use met1 to met4; met5 carries only the supply straps.
set problems {}
lassign [split $signal_layers -] bottom_layer top_layer
if {$top_layer ne "met4" || $bottom_layer ne "met1"} {
    lappend problems "settings route signals on $signal_layers"
}
set top_level [[$tech findLayer met4] getRoutingLevel]
set recorded_top [$block getMaxRoutingLayer]
if {$recorded_top != $top_level} {
    lappend problems "the database routes signals up to level $recorded_top"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend problems "pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
proc wire_layers {wire} {
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            lappend layers [[$decoder getLayer] getName]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            lappend layers [[[$decoder getVia] getTopLayer] getName]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            lappend layers [[[$decoder getTechVia] getTopLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

set straps 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$net getSigType] ni {POWER GROUND}} {
                lappend problems "[$net getName] has special wiring on met5"
            } else {
                incr straps
            }
        }
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [wire_layers $wire] {
            if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
                lappend problems "[$net getName] is routed on $layer"
            }
        }
    }
}
if {!$straps} {
    lappend problems "no supply straps on met5"
}
verdict [expr {![llength $problems]}] "routing layers" \
    [expr {[llength $problems] ? [join [lrange [lsort -unique $problems] 0 9] "; "] : "signals on $signal_layers, $straps supply straps on met5"}]

# ECO padding
# The sites padded beside the two ECO stages' cells must stay free of every other cell
# except fill, on a routed database too: a diode or repair buffer legalized there stays
# in the frozen placement and the ECO's cells then push neighbours aside.
source flow/common.tcl
source flow/settings_route.tcl
set site [ord::microns_to_dbu $site_width]
set occupants {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_ANTENNACELL} || [$master getName] in $fill_cells} continue
    set box [$inst getBBox]
    lappend occupants [list [$box yMin] [$box xMin] [$box xMax] $inst]
}
set occupants [lsort -integer -index 0 $occupants]
set rows [dict create]
foreach entry $occupants {
    dict lappend rows [lindex $entry 0] [lrange $entry 1 3]
}
set problems {}
set padded 0
foreach {name cells sites} [padded_stages] {
    lassign $sites left right
    foreach inst $cells {
        set box [$inst getBBox]
        set spans {}
        if {$left} {
            lappend spans [expr {[$box xMin] - $left * $site}] [$box xMin]
        }
        if {$right} {
            lappend spans [$box xMax] [expr {[$box xMax] + $right * $site}]
        }
        if {![dict exists $rows [$box yMin]]} continue
        foreach {x1 x2} $spans {
            incr padded [expr {($x2 - $x1) / $site}]
            foreach other [dict get $rows [$box yMin]] {
                lassign $other ox1 ox2 other_inst
                if {$other_inst eq $inst || $ox2 <= $x1 || $ox1 >= $x2} continue
                lappend problems "[plain_name [$other_inst getName]] ([[$other_inst getMaster] getName]) in the padding of [plain_name [$inst getName]] ($name)"
            }
        }
    }
}
verdict [expr {![llength $problems]}] "ECO padding" \
    [expr {[llength $problems] ? "[llength $problems] cells in padded sites: [join [lrange [lsort -unique $problems] 0 4] {; }]" : "$padded padded sites free"}]

# ECO hooks, by the check that every stage of the flow ends with
set failed [catch check_eco_hooks message]
verdict [expr {!$failed}] "ECO hooks" \
    [expr {$failed ? $message : "$eco_hook_count kit cells that the RTL places for the ECOs, the join gate on its nets"}]

finish
