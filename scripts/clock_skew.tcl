# Clock skew and insertion delay of rast_top at one corner
source flow/common.tcl

proc fail {message} {
    puts "clock_skew: FAIL $message"
    exit 1
}

# Corner and libraries
# One corner per session, because OpenSTA mixes the latencies of corners loaded together.
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
if {![info exists ::env(CORNER)] || $::env(CORNER) ni $corners} {
    fail "set CORNER to one of $corners"
}
set corner $::env(CORNER)
set wire_corner [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]

if {[ord::get_db_block] eq "NULL"} {
    fail "no database was loaded (give it with -db)"
}

# The SRAMs have a typical view only, which is read at every corner.
set libraries [list $cell_views/lib/sky130_fd_sc_hd__$corner.lib]
foreach master $sram_masters {
    lappend libraries $kit_views/$master.lib
}
foreach library $libraries {
    if {![file readable $library]} {
        fail "library $library is missing[expr {[string match $kit_views/* $library] ? " (make kit builds it)" : ""}]"
    }
}
foreach library $libraries {
    read_liberty $library
}

# Constraints
# The clock-path OCV has its own share of the stage budget, so the arrivals are read
# without the SDC's derates.
set ::clock_tree_built 1
read_constraints
unset_timing_derate

# Sink classes
proc cell_name {pin} {
    return [[[$pin instance] cell] name]
}

set clock_pins {}
set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins $pin 1
    if {[cell_name $pin] ni $sram_masters} {
        dict set register_pins $pin 1
    }
}

set buffer_kinds {}
proc kind_of {pin} {
    global sram_masters register_pins buffer_kinds
    set master [cell_name $pin]
    if {$master in $sram_masters} {
        return sram
    }
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
        return gate
    }
    if {[dict exists $register_pins $pin]} {
        return register
    }
    if {![dict exists $buffer_kinds $master]} {
        set cell [get_lib_cells -quiet */$master]
        set kind other
        if {[llength $cell] && [get_property $cell is_buffer]} {
            set kind buffer
        } elseif {[llength $cell] && [get_property $cell is_inverter]} {
            set kind inverter
        }
        dict set buffer_kinds $master $kind
    }
    return [dict get $buffer_kinds $master]
}

proc output_of {instance} {
    set pins [$instance pin_iterator]
    set found ""
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            set found $pin
        }
    }
    $pins finish
    return $found
}

# Clock network
# The walk follows buffers, inverters and clock gates from the clk port. Every other
# load ends it. Each sink keeps the number of buffers and inverters above it.
set clock_port [sta::get_port_pin [get_ports clk]]
set drivers {}
set sinks {}
set queue [list [list $clock_port 0 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item driver levels inversions
    lappend drivers $driver
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {$pin eq $driver || ![$pin is_load]} continue
        if {![$pin is_leaf] && ![$pin is_top_level_port]} continue
        set kind [kind_of $pin]
        switch $kind {
            buffer {
                lappend queue [list [output_of [$pin instance]] [expr {$levels + 1}] $inversions]
            }
            inverter {
                lappend queue [list [output_of [$pin instance]] [expr {$levels + 1}] [expr {$inversions + 1}]]
            }
            gate {
                dict set sinks $pin [list gate $levels $inversions]
                lappend queue [list [output_of [$pin instance]] $levels $inversions]
            }
            default {
                dict set sinks $pin [list $kind $levels $inversions]
            }
        }
    }
    $pins finish
}

# Every register and SRAM clock pin must hang off clk.
set unreached {}
foreach pin [dict keys $clock_pins] {
    if {![dict exists $sinks $pin]} {
        lappend unreached [get_full_name $pin]
    }
}
if {[llength $unreached]} {
    fail "[llength $unreached] register and SRAM clock pins are not reached from clk through buffers and clock gates, such as [join [lrange [lsort $unreached] 0 4] {, }]"
}

# A sink without a buffer above it means that the tree is missing.
set unbuffered {}
set balanced 0
dict for {pin sink} $sinks {
    lassign $sink kind levels
    if {$kind in {register sram}} {
        incr balanced
        if {$levels == 0} {
            lappend unbuffered [get_full_name $pin]
        }
    }
}
if {[llength $unbuffered] == $balanced} {
    fail "no clock tree: none of the $balanced register and SRAM clock pins has a clock buffer between clk and itself"
}
if {[llength $unbuffered]} {
    fail "incomplete clock tree: [llength $unbuffered] of $balanced register and SRAM clock pins have no clock buffer between clk and themselves, such as [join [lrange [lsort $unbuffered] 0 4] {, }]"
}

# Parasitics
# A SPEF must annotate every net of the tree, because an unannotated net would be
# timed as a bare pin load.
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
    if {[catch {read_spef $spef} message]} {
        fail "SPEF $spef did not load: $message"
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated {}
    foreach line [split $annotation \n] {
        dict set unannotated [string trim $line] 1
    }
    set missing {}
    foreach driver $drivers {
        if {[dict exists $unannotated [get_full_name $driver]]} {
            lappend missing [get_full_name $driver]
        }
    }
    if {[llength $missing]} {
        fail "SPEF $spef leaves [llength $missing] of the [llength $drivers] clock nets unannotated, such as [join [lrange $missing 0 4] {, }]"
    }
    set parasitics "SPEF $spef"
} elseif {[grt::have_detailed_route [ord::get_db_block]]} {
    fail "the database is routed, so its extracted parasitics must be given (SPEF)"
} elseif {[grt::have_routes]} {
    set_wire_parasitics $wire_corner
    estimate_parasitics -global_routing
    set parasitics "estimated from global routing"
} else {
    set_wire_parasitics $wire_corner
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Arrivals
# A sink under an odd number of inverters sees the rising clock edge as a fall.
set by_kind {register {} sram {} gate {} other {}}
set min_levels 1000
set max_levels 0
dict for {pin sink} $sinks {
    lassign $sink kind levels inversions
    set name [get_full_name $pin]
    if {$kind eq "other"} {
        dict lappend by_kind other [list 0 $name [$pin instance]]
        continue
    }
    set arrival [get_property $pin [expr {$inversions % 2 ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "the clock does not arrive at $name"
    }
    dict lappend by_kind $kind [list $arrival $name [$pin instance]]
    set min_levels [expr {min($min_levels, $levels)}]
    set max_levels [expr {max($max_levels, $levels)}]
}

proc statistics {items} {
    set values [lmap item $items {lindex $item 0}]
    set total [tcl::mathop::+ {*}$values]
    return [list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set balanced_sinks [lsort -real -index 0 [concat [dict get $by_kind register] [dict get $by_kind sram]]]
lassign [statistics $balanced_sinks] insertion_min insertion_mean insertion_max
set skew [expr {$insertion_max - $insertion_min}]
set register_mean [lindex [statistics [dict get $by_kind register]] 1]

# SRAM pins against their own registers
# Port k of a macro is compared with the registers that launch into its inputs (address,
# data, mask, selects) and those that capture its read data (dout k).
set register_arrival {}
foreach item [dict get $by_kind register] {
    lassign $item arrival name instance
    dict set register_arrival [get_full_name $instance] $arrival
}
set sram_rows {}
set untimed_pins {}
foreach item [lsort -index 1 [dict get $by_kind sram]] {
    lassign $item arrival name instance
    set related {}
    foreach cell [sram_port_cells $instance [string index $name end]] {
        set cell_name [get_full_name $cell]
        if {[dict exists $register_arrival $cell_name]} {
            dict set related $cell_name [dict get $register_arrival $cell_name]
        }
    }
    if {[dict size $related]} {
        set mean [expr {[tcl::mathop::+ {*}[dict values $related]] / [dict size $related]}]
        lappend sram_rows [format "%-50s %8.3f %+8.3f %6d %8.3f %+8.3f" $name $arrival \
            [expr {$arrival - $register_mean}] [dict size $related] $mean [expr {$arrival - $mean}]]
    } else {
        lappend untimed_pins $name
        lappend sram_rows [format "%-50s %8.3f %+8.3f %6d %8s %8s" $name $arrival \
            [expr {$arrival - $register_mean}] 0 - -]
    }
}

# Skew without the SRAM pins that time no path, for reference
set timed_sinks {}
foreach item $balanced_sinks {
    if {[lindex $item 1] ni $untimed_pins} {
        lappend timed_sinks $item
    }
}
lassign [statistics $timed_sinks] timed_min - timed_max

# Verdict
# The aims are reported, and only the bound fails. Setup and hold at every corner already
# carry the tree's skew, so the bound is the 0.50 ns that sign-off puts on the port
# registers about their mean arrival.
set skew_aim 0.25
set insertion_aim 3.0
set skew_bound 0.50
set slow_corner ss_100C_1v60
set aims [format "skew %.3f ns against the aim of %.2f ns (%s), insertion up to %.3f ns against the aim of %.1f ns (%s)" \
    $skew $skew_aim [expr {$skew <= $skew_aim ? "met" : "missed"}] \
    $insertion_max $insertion_aim [expr {$insertion_max <= $insertion_aim ? "met" : "missed"}]]
if {$corner eq $slow_corner} {
    set passed [expr {$skew <= $skew_bound}]
    set verdict [format "%s skew %.3f ns against the bound of %.2f ns at %s" \
        [expr {$passed ? "PASS" : "FAIL"}] $skew $skew_bound $slow_corner]
} else {
    set passed 1
    set verdict [format "INFO skew %.3f ns at %s, reported only (the bound of %.2f ns applies at %s)" \
        $skew $corner $skew_bound $slow_corner]
}

# Report
set summary {}
lappend summary "Clock skew of rast_top at $corner"
lappend summary "Parasitics: $parasitics"
lappend summary "Rising-edge arrivals from the clk port, propagated, without OCV derates"
lappend summary ""
lappend summary [format "%-12s %6s %8s %8s %8s" sinks count "min ns" "mean ns" "max ns"]
foreach {kind label} {register registers sram "SRAM pins" gate "clock gates"} {
    set items [dict get $by_kind $kind]
    if {[llength $items]} {
        lappend summary [format "%-12s %6d %8.3f %8.3f %8.3f" $label [llength $items] {*}[statistics $items]]
    } else {
        lappend summary [format "%-12s %6d %8s %8s %8s" $label 0 - - -]
    }
}
lappend summary ""
lappend summary [format "Insertion delay over registers and SRAM pins: min %.3f, mean %.3f, max %.3f ns" \
    $insertion_min $insertion_mean $insertion_max]
lappend summary [format "Skew over registers and SRAM pins: %.3f ns" $skew]
if {$corner eq $slow_corner} {
    lappend summary "Aims: $aims"
}
lappend summary [format "Skew without the %d SRAM pins that time no path: %.3f ns" \
    [llength $untimed_pins] [expr {$timed_max - $timed_min}]]
lappend summary "Buffers and inverters from clk to a sink: $min_levels to $max_levels"
set others [dict get $by_kind other]
if {[llength $others]} {
    lappend summary "Other loads of the clock network (not timed): [llength $others], such as [join [lrange [lmap item $others {lindex $item 1}] 0 4] {, }]"
}

set details {}
lappend details ""
lappend details "SRAM clock pins against the registers' mean ([format %.3f $register_mean] ns) and against the registers of their own port"
lappend details [format "%-50s %8s %8s %6s %8s %8s" pin "ns" "to mean" "regs" "own ns" "to own"]
lappend details {*}$sram_rows
lappend details ""
lappend details "Five earliest sinks"
foreach item [lrange $balanced_sinks 0 4] {
    lappend details [format "  %8.3f  %s" {*}[lrange $item 0 1]]
}
lappend details "Five latest sinks"
foreach item [lrange $balanced_sinks end-4 end] {
    lappend details [format "  %8.3f  %s" {*}[lrange $item 0 1]]
}
lappend details ""

if {[info exists ::env(REPORT)]} {
    set channel [open $::env(REPORT) w]
    puts $channel [join [concat $summary $details [list $verdict]] \n]
    close $channel
    puts [join $summary \n]
    puts "Report: $::env(REPORT)"
} else {
    puts [join [concat $summary $details] \n]
}
puts $verdict

if {!$passed} {
    exit 1
}
