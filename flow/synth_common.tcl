# Settings, names and helpers of the synthesis scripts: flow/synth.tcl, which
# flow/synth_map.tcl and flow/synth_end.tcl continue in sessions of their own
yosys -import
package require json

source flow/settings.tcl

set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set period_ps [expr {round(1000 * [dict get [lindex [dict get $design clocks] 0] period_ns])}]

# SYNTH_OUT names another folder for the outputs (make check-synth-repeat)
set out [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/$top"}]
file mkdir $out

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

proc count {args} {
    set text [tee -q -s result.string select -count {*}$args]
    regexp {(\d+) objects} $text -> number
    return $number
}

# Sessions
# Some Yosys passes visit objects in the order of their memory addresses (splitnets
# does), and the order in which a pass creates names sets the hash order that the
# passes after it follow, for the rest of the session, since Yosys keeps every name it
# has made. So two runs of one script on the same RTL gave netlists that differ in pin
# order and structure, which placed from -0.07 to -0.64 ns: the first difference was
# the wire order after the first splitnets, and the next the inputs that extract_fa
# gave each full adder. Reading the design back in the same session did not help. So
# the script hands the design over after each splitnets, sorted and written, to a new
# Yosys session that reads it, whose names are then made in the file's order.
proc hand_over {script} {
    global out
    set name [file rootname [file tail $script]]
    sort
    write_rtlil $out/$name.il
    design -reset
    log "Synthesis goes on in $script ($out/$name.log)"
    exec yosys -c $script -l $out/$name.log >/dev/null 2>@ stderr
}

proc take_over {name} {
    global out
    read_rtlil $out/$name.il
}
