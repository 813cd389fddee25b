# Session set-up shared by the OpenROAD stages
source flow/settings.tcl

set top rast_top
set out build/$top
set kit_views build/kit
set cell_views $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
# Same technology and cell LEFs as the sign-off checks read, so that the database and
# the checks agree on layers, vias and sites.
set platform_lef $::env(FLOW_HOME)/platforms/sky130hd/lef

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# Instance names as the RTL gives them: the database escapes the brackets of flat names
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc has_prefix {name prefix} {
    return [expr {[string first $prefix [plain_name $name]] == 0}]
}

# Corners
# The SRAMs have a typical view only, read at both corners. OpenSTA warns that the
# library already exists when it is read the second time, and still links it there.
proc read_libraries {} {
    global cell_views kit_views sram_masters dont_use
    define_corners slow fast
    read_liberty -corner slow $cell_views/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner fast $cell_views/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
    foreach master $sram_masters {
        read_liberty -corner slow $kit_views/$master.lib
        read_liberty -corner fast $kit_views/$master.lib
    }
    foreach pattern $dont_use {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# Parasitic estimates before routing
# With no argument, for the flow's two corners. A session that reads one corner's
# Liberty alone (scripts/clock_skew.tcl) names the corner whose scale it takes, or
# typical for the values unscaled.
proc set_wire_parasitics {{single ""}} {
    global layer_rc signal_rc_layers clock_rc_layers corner_rc_scale
    if {$single eq ""} {
        set scales $corner_rc_scale
    } elseif {$single eq "typical"} {
        set scales {{} {1.0 1.0}}
    } else {
        set scales [list {} [dict get $corner_rc_scale $single]]
    }
    foreach {corner scale} $scales {
        set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
        lassign $scale resistance_scale capacitance_scale
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc {*}$corner_args -layer $layer -resistance [expr {$resistance * $resistance_scale}] \
                -capacitance [expr {$capacitance * $capacitance_scale}]
        }
        set_wire_rc {*}$corner_args -signal -layers $signal_rc_layers
        set_wire_rc {*}$corner_args -clock -layers $clock_rc_layers
    }
}

# Constraints
# Every STA warning while the SDC is read stops the flow, so that a name that matches
# nothing is an error and not a silently dropped constraint.
proc read_constraints {{mode ""} {files {constraints/rast_top.sdc constraints/eco_reserve.sdc}}} {
    global flow_mode
    set ::SIGNOFF_MODE [expr {$mode eq "" ? $flow_mode : $mode}]
    utl::teeStringBegin
    set failed [catch {
        foreach file $files {
            read_sdc $file
        }
    } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "constraints: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "constraints: [llength $warnings] warnings while reading the SDC:\n[join $warnings \n]"
    }
}

proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks
    set log [utl::teeStringEnd]
    if {[string trim $log] ne ""} {
        error "check_setup found problems:\n$log"
    }
}

# Macros
# A macro must lie inside the core, on the manufacturing grid and clear of every other
# macro's halo.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set problems {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend problems "$name is not placed"
            continue
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend problems "$name at ($x, $y) is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set halo [$other getHalo]
            set keepout [$other getBBox]
            set x1 [$keepout xMin]
            set y1 [$keepout yMin]
            set x2 [$keepout xMax]
            set y2 [$keepout yMax]
            if {$halo ne "NULL"} {
                set x1 [expr {$x1 - [$halo xMin]}]
                set y1 [expr {$y1 - [$halo yMin]}]
                set x2 [expr {$x2 + [$halo xMax]}]
                set y2 [expr {$y2 + [$halo yMax]}]
            }
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                lappend problems "$name overlaps [$other getName] or its halo"
            }
        }
    }
    if {[llength $problems]} {
        error "illegal macro placement:\n[join $problems \n]"
    }
    puts "Macros: [llength $macros] placed legally"
}

# Supplies
# check_power_grid finds breaks in the grid. The query finds supply pins that global_connect
# missed, such as those of cells added since the last connection.
proc check_supplies {} {
    set block [ord::get_db_block]
    set problems {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    if {[llength $problems]} {
        error "[llength $problems] supply pins are not on their supply net:\n[join [lrange $problems 0 20] \n]"
    }
    foreach net {VPWR VGND} {
        check_power_grid -net $net -error_file $::out/power_grid_$net.rpt
    }
}

# Stage end
# The checks run before the database is written. A stage that fails them leaves its
# database as STAGE_failed.odb for inspection, and make sees no output.
proc finish_stage {stage checks} {
    global out
    if {[catch {uplevel 1 $checks; check_eco_hooks} message]} {
        write_db $out/${stage}_failed.odb
        error $message
    }
    file delete $out/${stage}_failed.odb
    write_db $out/$stage.odb
}

# Units of the flat netlist
# Synthesis names flops after their registers but leaves the logic between them
# anonymous. Each anonymous cell joins the unit of the first named cells in its fan-out,
# by majority, so that placement can treat a unit's logic with its registers. The unit
# is kept as an instance property, since later stages legalize again.
proc unit_of_name {name} {
    if {[regexp {^([^./]+(?:\[\d+\])?)[./]} [plain_name $name] -> unit]} {
        return $unit
    }
    return {}
}

# Instances that the outputs of inst drive, one entry a load pin
proc fanout_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
    }
    return $loads
}

proc fanout_unit {inst} {
    global unit_memo
    set name [$inst getName]
    if {[info exists unit_memo($name)]} {
        return $unit_memo($name)
    }
    set unit [unit_of_name $name]
    set unit_memo($name) $unit
    if {$unit ne {} || [[$inst getMaster] isBlock]} {
        return $unit
    }
    set votes [dict create]
    foreach load [fanout_loads $inst] {
        set found [fanout_unit $load]
        if {$found ne {}} {
            dict incr votes $found
        }
    }
    set best 0
    dict for {candidate count} $votes {
        if {$count > $best} {
            set unit $candidate
            set best $count
        }
    }
    set unit_memo($name) $unit
    return $unit
}

proc assign_units {} {
    global unit_memo
    array unset unit_memo
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set unit [fanout_unit $inst]
        if {$unit eq {}} {
            set unit none
        }
        odb::dbStringProperty_create $inst unit $unit
        dict incr counts $unit
    }
    puts "Units: [join [lmap {unit count} $counts {format %s=%d $unit $count}] {, }]"
}

proc unit_cells {units} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set property [odb::dbStringProperty_find $inst unit]
        if {$property ne "NULL" && [$property getValue] in $units} {
            lappend cells $inst
        }
    }
    return $cells
}

# Stages of a unit
# A stage is the registers that its name patterns match and the anonymous logic whose
# fan-out ends mostly in them, found by the same vote as the units.
proc fanout_in_stage {inst patterns} {
    global stage_memo
    set name [$inst getName]
    if {[info exists stage_memo($name)]} {
        return $stage_memo($name)
    }
    set plain [plain_name $name]
    set stage_memo($name) 0
    if {[unit_of_name $name] ne {} || [[$inst getMaster] isBlock]} {
        foreach pattern $patterns {
            if {[string match $pattern $plain]} {
                set stage_memo($name) 1
            }
        }
        return $stage_memo($name)
    }
    set inside 0
    set outside 0
    foreach load [fanout_loads $inst] {
        if {[fanout_in_stage $load $patterns]} {
            incr inside
        } else {
            incr outside
        }
    }
    set stage_memo($name) [expr {$inside > $outside}]
    return $stage_memo($name)
}

proc stage_cells {patterns} {
    global stage_memo
    array unset stage_memo
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        if {[fanout_in_stage $inst $patterns]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Local density by padding
# Padding of p sites on cells of mean width w lowers their density from d to
# d w / (w + p), so p = w (d / target - 1). Detailed placement forgets padding
# between sessions, so every stage that legalizes sets it again.
proc padding_sites {name cells target} {
    global place_density site_width
    if {![llength $cells]} {
        error "no cells found for $name"
    }
    set width 0
    foreach inst $cells {
        set width [expr {$width + [[$inst getMaster] getWidth]}]
    }
    set mean [expr {[ord::dbu_to_microns $width] / [llength $cells] / $site_width}]
    set sites [expr {$mean * ($place_density / $target - 1)}]
    set left [expr {int(floor($sites / 2.0))}]
    set right [expr {int(round($sites)) - $left}]
    puts [format "Density %.2f: %d cells of %s, mean width %.1f sites, padded by %d + %d sites" \
        $target [llength $cells] $name $mean $left $right]
    return [list $left $right]
}

# The padded stages, each with its cells and the sites padded left and right
proc padded_stages {} {
    global density_stages
    set stages {}
    foreach {name patterns target} $density_stages {
        set cells [stage_cells $patterns]
        lappend stages $name $cells [padding_sites $name $cells $target]
    }
    return $stages
}

# Legalization with the ECO padding
# Repair adds buffers to the padded stages, and a cell joins a stage by its fan-out, so
# the stages are found again before every legalization. Cells added since the last
# padding would otherwise get none, and their neighbours take the sites beside them.
# Setup repair
# Buffer removal stays on, since it takes the repeater chains of earlier repairs off the
# critical paths: the repair after the tree of run g5 ran without it and ended at
# -0.684 ns (TNS -140.7 ns), and with it, on the same tree, at -0.260 ns (TNS -21.5 ns,
# 34 buffers removed). The ECO hook buffers are held dont_touch for the setup repair
# alone, so that it neither removes nor resizes them; repair_design and hold repair run
# with them free, because repair_design stops with RSZ-3006 when it buffers the input of
# a held cell.
proc repair_setup {args} {
    global setup_margin
    set held {}
    foreach inst [eco_hook_cells] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_2"} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set failed [catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$args} message]
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    if {$failed} {
        error $message
    }
}

# Span of a net's pins: the half perimeter of its cells' origins and its ports, in
# database units
proc net_pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getOrigin] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Cells held for setup repair on a routed base
# A cell that repair resizes has every net on it routed again from its guides
# (unroute_changed), however far that net reaches. In run f14 the closure stage resized
# 135 cells, on scan enables of up to 130 pins and 660 um, clock leaves and long data
# lines: 402 nets spanning 44,613 um went back to the router, whose violations then
# gathered in the list region's most crowded window and stopped falling after 20 rounds
# (runs/f14.rst, runs/f15.rst). Every cell on a clock net, or on a routed net whose pins
# span more than `span` um (net_pin_span), is held dont_touch for the stage's setup
# repair; returns the held cells for release_cells.
proc hold_long_net_cells {span} {
    set held [dict create]
    set nets 0
    set limit [ord::microns_to_dbu $span]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[net_pin_span $net] <= $limit && [$net getSigType] ne "CLOCK"} continue
        incr nets
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                dict set held [$inst getName] $inst
            }
        }
    }
    puts "Held for setup repair: [dict size $held] cells on $nets clock nets or nets spanning over $span um"
    return [dict values $held]
}

proc release_cells {held} {
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}

# Slew and capacitance misses that repair_design leaves on a routed base
# With the extracted parasitics loaded, repair_design judges the net that it would
# buffer by its own estimate of the wire, which is shorter than a route that detours, and
# then counts it repaired without a change: on run f18's closure database it found 10
# slew and 7 capacitance violations at the slow corner, resized 1 cell and counted none
# left (run f19's hold stage), and sign-off found 21 slew and 8 capacitance pins at ss.
# Here each driver of a miss that the extraction shows at the slow corner drives its
# loads through `buffer_cell` placed at its output, so that only the net of the miss goes
# back to the router, in two parts. Sizing the driver up instead sends every net on it
# back whole: in run f20 four o21ai_1 sized up sent a register's output net back, which
# came back 4 fF over its limit with 8 pins over the slew limit. Returns the count of
# drivers buffered; legalize_changed and unroute_changed then take the buffers with the
# stage's other changes.
proc repair_routed_electrical {buffer_cell {slew_margin 0}} {
    # A margin tightens the design's slew limit for the search alone.
    set slew_limit [design_max_transition]
    if {$slew_margin > 0} {
        set_max_transition [expr {$slew_limit * (1.0 - $slew_margin)}] [current_design]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner slow
    set text [sta::redirect_string_end]
    if {$slew_margin > 0} {
        set_max_transition $slew_limit [current_design]
    }
    set drivers [dict create]
    set misses 0
    foreach line [split $text \n] {
        if {![string match "*(VIOLATED)*" $line]} continue
        if {![regexp {^\s*(\S+)/(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> inst_name port]} {
            error "repair_routed_electrical: unparsed line: $line"
        }
        incr misses
        set sta_inst [sta::find_instance $inst_name]
        if {$sta_inst eq "NULL"} {
            error "repair_routed_electrical: no cell $inst_name"
        }
        set net [[[sta::sta_to_db_inst $sta_inst] findITerm $port] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [$net getName] $iterm
            }
        }
    }
    dict for {net_name iterm} $drivers {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$inst getOrigin] x y
        }
        insert_buffer -buffer_cell $buffer_cell -net [sta::find_net $net_name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name electrical_buffer -net_name electrical_net
        puts "Electrical: $buffer_cell after [$inst getName] ([[$inst getMaster] getName]) on $net_name"
    }
    puts "Electrical misses at the slow corner, with a slew margin of $slew_margin: $misses pins; [dict size $drivers] drivers buffered"
    return [dict size $drivers]
}

# The design's slew limit, as constraints/rast_top.sdc sets it
proc design_max_transition {} {
    set file [open constraints/rast_top.sdc]
    set text [read $file]
    close $file
    if {![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]\s*$} $text -> limit]} {
        error "design_max_transition: no set_max_transition on the design in constraints/rast_top.sdc"
    }
    return $limit
}

# Cells that break the kit's npc.2 rule beside some neighbours keep a free site on each
# side before every legalization: conb_1 (beside o21ai_0 and and3_1), and and2_0, which
# gave the seven npc.2 markers of run f2, each beside an o21ai_0.
set npc_padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
proc set_npc_padding {} {
    global npc_padded_masters
    foreach master $npc_padded_masters {
        set_placement_padding -masters $master -left 1 -right 1
    }
}

proc legalize {args} {
    set_density_padding
    detailed_placement {*}$args
}

proc set_density_padding {} {
    foreach {name cells sites} [padded_stages] {
        lassign $sites left right
        # set_placement_padding takes timing objects; the placer's own call takes database ones.
        foreach inst $cells {
            dpl::set_padding_inst $inst $left $right
        }
    }
}

# SRAM port registers
# The cells that launch into the address, data, mask and control inputs of an SRAM
# port, and those that capture its read data.
proc sram_port_cells {instance port} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $instance] {
        set pin_name [get_property $pin lib_pin_name]
        if {[regexp "^(addr|din|wmask|csb|web)$port" $pin_name] && [get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } elseif {[regexp "^dout$port" $pin_name]} {
            lappend outputs $pin
        }
    }
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
    }
    return $cells
}

# Worst paths by unit
# A unit is the first level of the flat name (u_active_list, g_lane[2], ...), or "port".
proc unit_of {pin} {
    if {![regexp {^([^./]+(?:\[\d+\])?)[./]} $pin -> unit]} {
        return port
    }
    return $unit
}

proc report_unit_paths {file} {
    set channel [open $file w]
    foreach scene {slow fast} {
        sta::redirect_string_begin
        report_checks -path_delay max -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -format summary
        set text [sta::redirect_string_end]
        set worst {}
        set count {}
        set lines {}
        foreach line [split $text \n] {
            if {![regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)} $line -> from to slack]} continue
            set key "[unit_of $from] -> [unit_of $to]"
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
            }
            if {$slack < 0} {
                dict incr count $key
            }
            lappend lines [format "%8.3f  %s -> %s" $slack $from $to]
        }
        puts $channel "Scene $scene: worst setup slack by unit pair (of the 1000 worst endpoints)"
        puts $channel [format "%-44s %9s %9s" "units" "worst ns" "failing"]
        foreach key [lsort -real -index 1 [lmap key [dict keys $worst] {list $key [dict get $worst $key]}]] {
            lassign $key name slack
            set failing [expr {[dict exists $count $name] ? [dict get $count $name] : 0}]
            puts $channel [format "%-44s %9.3f %9d" $name $slack $failing]
        }
        puts $channel "\nScene $scene: 20 worst endpoints"
        puts $channel [join [lrange [lsort -real -index 0 $lines] 0 19] \n]
        puts $channel ""
        if {$scene eq "slow"} {
            puts "Worst paths at the slow corner by unit:"
            foreach key [lrange [lsort -real -index 1 [lmap key [dict keys $worst] {list $key [dict get $worst $key]}]] 0 9] {
                puts [format "  %-44s %9.3f" {*}$key]
            }
        }
    }
    sta::redirect_file_append_begin $file
    report_checks -path_delay max -scenes slow -path_group clk -group_path_count 3 -fields {slew capacitance fanout} -digits 3
    sta::redirect_file_end
    close $channel
}

# Routed-database changes
# A stage that repairs a routed database notes every cell's place and master first.
# Afterwards the nets of new, moved and resized cells lose their wires, so that the
# incremental route gives them new ones.
# Each cell's origin, master and orientation, by name, in the loaded block or in `block`
proc note_cells {{block ""}} {
    if {$block eq ""} {
        set block [ord::get_db_block]
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [$inst getOrigin] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $cells
}

# Legalization on a routed database
# Only the cells that repair added, resized or cloned may move. The others are locked
# for the legalizer and placed again after it, so that the placement stays the one that
# repair timed. In run f2 the legalizer also moved unchanged cells (1,794 cells new,
# moved or resized against 741 with the lock in run f3). If the legalizer cannot place
# the changed cells among locked ones, every cell may move, and the log says so.
# Antenna diodes stay movable even where unchanged: repair_antennas places them without
# the padding, so a diode that an earlier round placed can stand in a padded site (40 in
# the ECO stages' padding on run f5), and only moving it frees the site.
# Locks every placed cell whose name is a key of the dict `known` (the cells an ECO
# found), so that a legalization moves only the cells added since; returns them for
# unlock_cells.
proc lock_known_cells {known} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $known [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc legalize_changed {start_cells args} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set name [$inst getName]
        if {[dict exists $start_cells $name] &&
            [dict get $start_cells $name] eq [list [$inst getOrigin] [[$inst getMaster] getName] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "Legalizing with [llength $locked] unchanged cells locked"
    set failed [catch {legalize {*}$args} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        puts "Legalization among locked cells failed ($message); legalizing with every cell movable"
        legalize {*}$args
    }
}

# Wires taken off nets, so that the router routes them again from their guides. Supply
# nets keep theirs. Returns how many of the nets had a wire.
proc unroute_nets {nets} {
    set unrouted 0
    foreach net $nets {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    return $unrouted
}

proc unroute_changed {start_cells} {
    set changed 0
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [$inst getOrigin] [[$inst getMaster] getName] [$inst getOrient]]
        if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq $now} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    set unrouted [unroute_nets [dict values $nets]]
    puts "$changed cells new, moved or resized; $unrouted nets to route again"
    return $changed
}

# Extracted parasitics
# The database is extracted in a session of its own for each corner (flow/extract.tcl),
# with the kit's rules for that corner, and this one reads the two SPEF files.
proc read_extracted_parasitics {db spef} {
    foreach corner {slow fast} {
        set corner_spef [file rootname $spef]_$corner.spef
        exec env EXTRACT_DB=$db EXTRACT_SPEF=$corner_spef EXTRACT_CORNER=$corner \
            openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
        read_spef -corner $corner $corner_spef
    }
}

# The extraction read again. Repair times a net whose pins it changes without wires
# (EST-0027) until this is done.
proc reread_extracted_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
}

# Detailed route of what changed
# ROUTE_DRC_STEP writes the router's violations every that many rounds as well, to find
# the tiles where a route stalls: the options for detailed_route, or none
proc route_drc_step {} {
    if {[info exists ::env(ROUTE_DRC_STEP)]} {
        return [list -drc_report_iter_step $::env(ROUTE_DRC_STEP)]
    }
    return {}
}

# The router can stop on a pin without an access point (DRT-1231) on a net that the
# change did not touch, because wires around the pin block every access. That net's
# wires go too, and the router starts again.
proc route_changes {drc_report} {
    global route_end_iter route_retries route_retry_end_iter
    set block [ord::get_db_block]
    set step [route_drc_step]
    set retry 0
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set rounds [expr {$retry ? $route_retry_end_iter : $route_end_iter}]
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $rounds {*}$step} message]
        set log [utl::teeStringEnd]
        if {$failed} {
            if {$attempt >= 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> blocked_inst blocked_pin]} {
                error "detailed route failed: $message"
            }
            set blocked_net [[[$block findInst $blocked_inst] findITerm $blocked_pin] getNet]
            puts "No access to $blocked_inst/$blocked_pin, routing [$blocked_net getName] again"
            unroute_nets [list $blocked_net]
            continue
        }
        # Violations left after the router's last round
        lassign [read_drc_report $drc_report] count nets
        if {!$count} return
        if {$retry >= $route_retries} {
            error "detailed route left $count violations after $retry retries (see $drc_report)"
        }
        incr retry
        set violating {}
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                lappend violating $net
            }
        }
        set unrouted [unroute_nets $violating]
        if {!$unrouted} {
            error "detailed route left $count violations on no signal net that can be routed again (see $drc_report)"
        }
        puts "Detailed route left $count violations: routing their $unrouted nets again (retry $retry of $route_retries)"
    }
}

# The router's violation report: one 'violation type' line for each, and the nets and
# cells that it involves on its 'srcs:' line, names escaped as in the database. Returns
# the count of violations and the nets named.
proc read_drc_report {report} {
    set count 0
    set nets {}
    set ch [open $report]
    foreach line [split [read $ch] \n] {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[string match "srcs:*" $line]} {
            foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict set nets $name 1
                } elseif {![string match *:* $source]} {
                    dict set nets $source 1
                }
            }
        }
    }
    close $ch
    return [list $count [dict keys $nets]]
}

# ECO hooks
# The kit cells that the RTL places for the two ECOs, found by name
proc eco_hook_cells {} {
    global eco_hooks
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $eco_hooks {
            if {[string match $pattern [plain_name [$inst getName]]]} {
                lappend cells $inst
            }
        }
    }
    return $cells
}

proc check_eco_hooks {} {
    global eco_hook_count eco_join
    set found [llength [eco_hook_cells]]
    if {$found != $eco_hook_count} {
        error "found $found ECO hook cells, expected $eco_hook_count"
    }
    set block [ord::get_db_block]
    lassign $eco_join gate_name less_name equal_name out_name
    set gate [$block findInst $gate_name]
    set nets {}
    foreach pin {A B X} {
        set net [[$gate findITerm $pin] getNet]
        lappend nets [expr {$net eq "NULL" ? "none" : [$net getName]}]
    }
    if {[lsort [lrange $nets 0 1]] ne [lsort [list $less_name $equal_name]] || [lindex $nets 2] ne $out_name} {
        error "the ECO join gate $gate_name joins [lrange $nets 0 1] into [lindex $nets 2]"
    }
    foreach name [list $less_name $equal_name] {
        set loads [lmap iterm [[$block findNet $name] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            error "the ECO hook net $name has [llength $loads] loads, where the join gate should be its only one"
        }
    }
}

# Repair past held cells
# A net whose loads are held cells (dont_touch) cannot take a buffer in front of them
# (RSZ-3006), and the resizer then ends the whole command. ECO 2's second run on f8
# stopped its slew and capacitance repair there at its first such net, so that the
# threshold's flops kept driving up to 230 fF through sdfxtp_1 (-2.068 ns at sign-off).
# The repair now marks that net dont_touch and runs again, until it ends on its own; any
# other error stops the stage. The ECO stages hold every other cell so.
proc repair_past_held {args} {
    set skipped {}
    while {1} {
        utl::teeStringBegin
        set failed [catch {{*}$args} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {![regexp {RSZ-3006\] Failed to insert buffer before loads for net (\S+)} $log -> name]} {
            error "Repair: [lindex $args 0] stopped: $message"
        }
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isDoNotTouch] || [llength $skipped] >= 100} {
            error "Repair: [lindex $args 0] stopped again on $name: $message"
        }
        $net setDoNotTouch 1
        lappend skipped $net
        puts "Repair: [lindex $args 0] left net $name as it is (RSZ-3006) and runs again"
    }
    foreach net $skipped {
        $net setDoNotTouch 0
    }
    puts "Repair: [lindex $args 0] ended, [llength $skipped] nets left as they were"
}
