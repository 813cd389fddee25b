# Cell area of a synthesized netlist by unit, against the area gate
# openroad -exit -no_init scripts/unit_area.tcl, with NETLIST and REPORT in the environment
source flow/common.tcl

proc fail {message} {
    puts "unit_area: FAIL $message"
    exit 1
}

foreach name {NETLIST REPORT} {
    if {![info exists ::env($name)]} {
        fail "set $name"
    }
}
if {![file readable $::env(NETLIST)]} {
    fail "netlist $::env(NETLIST) is missing"
}

read_lef $platform_lef/sky130_fd_sc_hd.tlef
read_lef $platform_lef/sky130_fd_sc_hd_merged.lef
# The kit's own SRAM views, since synthesis runs before the run-time copies exist
foreach master $sram_masters {
    read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$master.lef
}
read_verilog $::env(NETLIST)
link_design $top

# Cells and area by unit
set block [ord::get_db_block]
set cells [dict create]
set area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set unit [fanout_unit $inst]
    if {$unit eq {}} {
        set unit none
    }
    regsub {\[\d+\]$} $unit {} unit
    dict incr cells $unit
    set um2 [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] + $um2 : $um2}]
}

# Gate
# The units that share the list and CRB regions must come in at least 10% under run f1's
# synthesized netlist, whose areas stand in flow/settings.tcl.
set report [open $::env(REPORT) w]
puts $report [format "%-16s %8s %12s %12s %8s" unit cells area_um2 f1_um2 change]
set gated 0.0
set baseline 0.0
foreach unit [lsort [dict keys $cells]] {
    set reference {}
    if {[dict exists $area_gate_baseline $unit]} {
        set reference [dict get $area_gate_baseline $unit]
        set gated [expr {$gated + [dict get $area $unit]}]
        set baseline [expr {$baseline + $reference}]
    }
    puts $report [format "%-16s %8d %12.0f %12s %8s" $unit [dict get $cells $unit] [dict get $area $unit] \
        [expr {$reference eq {} ? "-" : [format %.0f $reference]}] \
        [expr {$reference eq {} ? "-" : [format %+.1f%% [expr {100.0 * ([dict get $area $unit] / $reference - 1)}]]}]]
}
if {$baseline == 0} {
    close $report
    fail "no gated unit was found in the netlist"
}
set change [expr {100.0 * ($gated / $baseline - 1)}]
puts $report [format "%-16s %8s %12.0f %12.0f %+7.1f%%" gated {} $gated $baseline $change]
close $report
puts [exec cat $::env(REPORT)]
# The synthesis stage records the figure, and make check-area holds the gate.
if {$change > -100.0 * $area_gate_reduction} {
    set message [format "the gated units come to %.0f um2, %+.1f%% against run f1, where at least %.0f%% less is required" \
        $gated $change [expr {100 * $area_gate_reduction}]]
    if {[info exists ::env(RECORD_ONLY)]} {
        puts "unit_area: MISS $message"
        exit 0
    }
    fail $message
}
puts [format "unit_area: PASS gated units %+.1f%% against run f1" $change]
