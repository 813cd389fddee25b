# Nets across the cuts of the list region against the tracks there, from the repository root:
#   openroad -exit -no_init -db build/rast_top/5_repair.odb scripts/cut_count.tcl
source flow/common.tcl
source flow/settings_route.tcl
if {![info exists regions]} {
    set regions_only 1
    source [file join [file dirname [info script]] area_budget.tcl]
    unset regions_only
}

set cut_pitch 10.0
set cut_bound 1.0
set worst_shown 5

# A cut over the whole area averages out a band that overflows locally, so the area's
# cuts are also counted in windows, each half overlapping the next. 150 um is the height
# of the band that overflowed in run f1.
set cut_window 150.0

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
}

proc finish {} {
    global failures
    if {[llength $failures]} {
        foreach message $failures {
            puts "FAIL  $message"
        }
        puts "cut_count: [llength $failures] failed"
        exit 1
    }
    puts "cut_count: passed"
    exit 0
}

proc setting {variable count default} {
    if {![info exists ::env($variable)]} {
        return $default
    }
    set value $::env($variable)
    if {[llength $value] != $count || [catch {lmap item $value {expr {double($item)}}} numbers]} {
        fail "$variable must be $count numbers, not '$value'"
        finish
    }
    return $numbers
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no database was loaded (give it with -db)"
    finish
}
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
proc dbu {um} {
    return [ord::microns_to_dbu $um]
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Overrides from the environment
# CUT_PITCH, CUT_WINDOW, CUT_BOUND and CUT_SHOWN replace the defaults above. CUT_AREA
# (x1 y1 x2 y2) replaces the list region, and CUT_COLUMN (x1 x2) or CUT_ENTRY (k) gives
# the one entry column to count. Coordinates are core um.
set cut_pitch [setting CUT_PITCH 1 $cut_pitch]
set cut_bound [setting CUT_BOUND 1 $cut_bound]
set cut_window [setting CUT_WINDOW 1 $cut_window]
set worst_shown [expr {int([setting CUT_SHOWN 1 $worst_shown])}]
if {$cut_pitch <= 0} {
    fail "CUT_PITCH must be positive"
    finish
}

# Area of the list and the walker
set list_box {}
foreach {region box_list target units} $regions {
    if {$region eq "list"} {
        set list_box [lrange [lindex $box_list 0] 1 4]
    }
}
set area [setting CUT_AREA 4 $list_box]
if {[llength $area] != 4} {
    fail "the regions have no list region and CUT_AREA is not set"
    finish
}
lassign $area ax1 ay1 ax2 ay2
set x1 [expr {$core_x + [dbu $ax1]}]
set y1 [expr {$core_y + [dbu $ay1]}]
set x2 [expr {$core_x + [dbu $ax2]}]
set y2 [expr {$core_y + [dbu $ay2]}]

# The track count assumes an area free of macros, whose obstructions it does not see.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        fail "macro [plain_name [$inst getName]] lies inside the cut area"
    }
}
if {[llength $failures]} {
    finish
}

# Pins of every signal net
# The ports are included. A net whose cells are not all placed cannot be counted.
set nets {}
set unplaced 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isPlaced]} {
            incr unplaced
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend pins $x $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $pins] >= 4} {
        set xs [lmap {x y} $pins {set x}]
        set ys [lmap {x y} $pins {set y}]
        lappend nets [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $pins]
    }
}
if {$unplaced} {
    fail "$unplaced pins belong to cells that are not placed"
    finish
}
if {![llength $nets]} {
    fail "the database has no signal nets"
    finish
}

# Nets across a set of parallel cuts
# A net is counted at a cut when it has pins on both sides of the cut line among its
# pins within the cut's span. Every route of such a net that keeps to the box of those
# pins crosses the cut, so the count is a lower bound for the routed design, which adds
# detours and tree branches. Axis 0 gives vertical cuts at x, axis 1 horizontal cuts at y.
proc count_nets {axis positions lo hi} {
    global nets
    set first [lindex $positions 0]
    set step [expr {[llength $positions] > 1 ? [lindex $positions 1] - $first : 1}]
    set last [expr {[llength $positions] - 1}]
    set end [lindex $positions end]
    set change [lrepeat [expr {$last + 2}] 0]
    foreach net $nets {
        lassign $net bx1 by1 bx2 by2 pins
        if {$axis} {
            if {$by2 <= $first || $by1 >= $end || $bx2 < $lo || $bx1 > $hi} continue
        } else {
            if {$bx2 <= $first || $bx1 >= $end || $by2 < $lo || $by1 > $hi} continue
        }
        set low {}
        set high {}
        foreach {x y} $pins {
            set along [expr {$axis ? $y : $x}]
            set across [expr {$axis ? $x : $y}]
            if {$across < $lo || $across > $hi} continue
            if {$low eq {} || $along < $low} { set low $along }
            if {$high eq {} || $along > $high} { set high $along }
        }
        if {$low eq {}} continue
        # Cuts strictly between low and high
        set from [expr {max(0, int(floor(double($low - $first) / $step)) + 1)}]
        set to [expr {min($last, int(ceil(double($high - $first) / $step)) - 1)}]
        if {$from > $to} continue
        lset change $from [expr {[lindex $change $from] + 1}]
        lset change [expr {$to + 1}] [expr {[lindex $change [expr {$to + 1}]] - 1}]
    }
    set counts {}
    set running 0
    for {set index 0} {$index <= $last} {incr index} {
        incr running [lindex $change $index]
        lappend counts $running
    }
    return $counts
}

# Tracks across a cut
# A cut at x is crossed by the horizontal layers and a cut at y by the vertical ones.
# Tracks come from the database's track grids. A track is lost where a supply wire on
# its layer (rails, straps) lies within spacing of it, and the global-route reserve of
# the layer comes off what remains.
lassign [split $signal_layers -] bottom_layer top_layer
set layers {}
for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}

set supply_boxes [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict lappend supply_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set layer_tracks [dict create]
foreach layer $layers {
    set name [$layer getName]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "layer $name has no track grid"
        finish
    }
    set lines [lsort -integer [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]]
    dict set layer_tracks $name $lines
}

proc tracks_between {lines lo hi} {
    set below [lsearch -integer -sorted -bisect $lines [expr {$lo - 1}]]
    set upto [lsearch -integer -sorted -bisect $lines $hi]
    return [expr {$upto - $below}]
}

proc count_tracks {axis position lo hi} {
    global layers layer_tracks supply_boxes route_reserve
    set direction [expr {$axis ? "VERTICAL" : "HORIZONTAL"}]
    set usable 0.0
    set detail {}
    foreach layer $layers {
        if {[$layer getDirection] ne $direction} continue
        set name [$layer getName]
        set lines [dict get $layer_tracks $name]
        set total [tracks_between $lines $lo $hi]
        set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
        set blocked [dict create]
        foreach box [expr {[dict exists $supply_boxes $name] ? [dict get $supply_boxes $name] : {}}] {
            lassign $box bx1 by1 bx2 by2
            if {$axis} {
                if {$position < $by1 || $position > $by2} continue
                set from [expr {max($lo, $bx1 - $keep + 1)}]
                set to [expr {min($hi, $bx2 + $keep - 1)}]
            } else {
                if {$position < $bx1 || $position > $bx2} continue
                set from [expr {max($lo, $by1 - $keep + 1)}]
                set to [expr {min($hi, $by2 + $keep - 1)}]
            }
            if {$from > $to} continue
            set index [expr {[lsearch -integer -sorted -bisect $lines [expr {$from - 1}]] + 1}]
            while {$index < [llength $lines] && [lindex $lines $index] <= $to} {
                dict set blocked $index 1
                incr index
            }
        }
        set free [expr {$total - [dict size $blocked]}]
        set reserve [expr {[dict exists $route_reserve $name] ? [dict get $route_reserve $name] : 0.0}]
        set usable [expr {$usable + $free * (1 - $reserve)}]
        lappend detail $name $total [dict size $blocked] $reserve
    }
    return [list $usable $detail]
}

# Report of one set of cuts
# Each cut is counted over every span given, which is either its whole length or one
# of the windows along it.
set worst_ratio 0.0
set worst_where {}
proc report_cuts {title axis positions spans} {
    global worst_shown worst_ratio worst_where core_x core_y
    set along [expr {$axis ? "y" : "x"}]
    set across [expr {$axis ? "x" : "y"}]
    set origin [expr {$axis ? $core_x : $core_y}]
    set rows {}
    foreach {lo hi} $spans {
        set counts [count_nets $axis $positions $lo $hi]
        foreach position $positions count $counts {
            lassign [count_tracks $axis $position $lo $hi] usable detail
            set ratio [expr {$usable > 0 ? $count / $usable : 1e9}]
            set at [um [expr {$position - ($axis ? $core_y : $core_x)}]]
            lappend rows [list $at [um [expr {$lo - $origin}]] [um [expr {$hi - $origin}]] $count $usable $ratio]
        }
    }
    set text [format "%s: %d cuts at %s = %.2f to %.2f" $title [llength $positions] \
        $along [lindex $rows 0 0] [lindex $rows end 0]]
    if {[llength $spans] > 2} {
        append text ", [expr {[llength $spans] / 2}] windows each"
    }
    puts $text
    set layer_text {}
    foreach {name total blocked reserve} $detail {
        lappend layer_text [format "%s %d less %d supply, %.0f%%" $name $total $blocked [expr {100 * $reserve}]]
    }
    puts "  tracks across the last: [join $layer_text {; }]"
    puts [format "  %10s %21s %7s %9s %7s" $along "span in $across" nets tracks ratio]
    set sorted [lsort -real -decreasing -index 5 $rows]
    foreach row [lrange $sorted 0 [expr {$worst_shown - 1}]] {
        lassign $row at from to count usable ratio
        puts [format "  %10.2f %21s %7d %9.1f %7.3f" $at [format "%.2f-%.2f" $from $to] $count $usable $ratio]
    }
    lassign [lindex $sorted 0] at from to count usable ratio
    if {$ratio > $worst_ratio} {
        set worst_ratio $ratio
        set worst_where [format "%s, at %s = %.2f over %s = %.2f to %.2f (%d nets, %.1f tracks)" \
            $title $along $at $across $from $to $count $usable]
    }
    puts ""
}

proc windows {from to} {
    global cut_window
    set length [dbu $cut_window]
    if {$length <= 0 || $length >= $to - $from} {
        return {}
    }
    set spans {}
    for {set lo $from} {$lo + $length < $to} {incr lo [expr {$length / 2}]} {
        lappend spans $lo [expr {$lo + $length}]
    }
    lappend spans [expr {$to - $length}] $to
    return $spans
}

proc positions {from to} {
    global cut_pitch
    set step [dbu $cut_pitch]
    set list {}
    for {set position [expr {$from + $step}]} {$position < $to} {incr position $step} {
        lappend list $position
    }
    return $list
}

# Cuts of the area
puts [format "Cuts every %.1f um, bound %.2f nets per track; area x = %.2f to %.2f, y = %.2f to %.2f\n" \
    $cut_pitch $cut_bound $ax1 $ax2 $ay1 $ay2]
set vertical [positions $x1 $x2]
set horizontal [positions $y1 $y2]
if {![llength $vertical] || ![llength $horizontal]} {
    fail "the area is smaller than one cut pitch"
    finish
}
report_cuts "Vertical cuts of the area" 0 $vertical [list $y1 $y2]
report_cuts "Horizontal cuts of the area" 1 $horizontal [list $x1 $x2]
if {[llength [windows $y1 $y2]]} {
    report_cuts [format "Vertical cuts of the area in %.0f um windows" $cut_window] 0 $vertical [windows $y1 $y2]
}
if {[llength [windows $x1 $x2]]} {
    report_cuts [format "Horizontal cuts of the area in %.0f um windows" $cut_window] 1 $horizontal [windows $x1 $x2]
}

# Entry columns
# A column is given by CUT_COLUMN over the area's height, or is the box of the placed
# registers of one entry (CUT_ENTRY), or of each entry in turn.
set columns {}
if {[info exists ::env(CUT_COLUMN)]} {
    lassign [setting CUT_COLUMN 2 {}] cx1 cx2
    lappend columns [list "Column x = $cx1 to $cx2" \
        [expr {$core_x + [dbu $cx1]}] $y1 [expr {$core_x + [dbu $cx2]}] $y2]
} else {
    set entries [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        if {![regexp {^u_active_list\.g_entry\[(\d+)\]\.} [plain_name [$inst getName]] -> entry]} continue
        set box [$inst getBBox]
        if {[dict exists $entries $entry]} {
            lassign [dict get $entries $entry] ex1 ey1 ex2 ey2
            dict set entries $entry [list [expr {min($ex1, [$box xMin])}] [expr {min($ey1, [$box yMin])}] \
                [expr {max($ex2, [$box xMax])}] [expr {max($ey2, [$box yMax])}]]
        } else {
            dict set entries $entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set wanted [lsort -integer [dict keys $entries]]
    if {[info exists ::env(CUT_ENTRY)]} {
        set wanted [expr {int([setting CUT_ENTRY 1 {}])}]
    }
    foreach entry $wanted {
        if {![dict exists $entries $entry]} {
            fail "no placed registers of u_active_list.g_entry\[$entry\]"
            continue
        }
        lassign [dict get $entries $entry] ex1 ey1 ex2 ey2
        lappend columns [list [format "Entry %d, x = %.2f to %.2f" $entry \
            [um [expr {$ex1 - $core_x}]] [um [expr {$ex2 - $core_x}]]] $ex1 $ey1 $ex2 $ey2]
    }
    if {![llength $wanted]} {
        fail "no placed registers of any list entry"
    }
}
foreach column $columns {
    lassign $column title cx1 cy1 cx2 cy2
    set cuts [positions $cy1 $cy2]
    if {![llength $cuts]} {
        fail "$title is lower than one cut pitch"
        continue
    }
    report_cuts "Horizontal cuts of $title" 1 $cuts [list $cx1 $cx2]
}

# Verdict
puts [format "Worst ratio %.3f: %s" $worst_ratio $worst_where]
if {$worst_ratio > $cut_bound} {
    fail [format "the worst cut carries %.3f nets per track, over the bound of %.2f" $worst_ratio $cut_bound]
}
finish
