# Synthesis of rast_top to sky130_fd_sc_hd, run by yosys -c from the repository root
yosys -import
package require json

source flow/settings.tcl

set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set period_ps [expr {round(1000 * [dict get [lindex [dict get $design clocks] 0] period_ns])}]

set out build/$top
file mkdir $out

# Kit cells and macros
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -lib -overwrite $cell_lib
foreach macro [dict get $design macros] {
    read_liberty -lib -overwrite $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}

# Elaborate
# Arrays become flops, since every real memory of the block is a macro. Left to infer
# memories, Yosys cannot map the queues whose entries have clock gates of their own.
read_slang --top $top --no-implicit-memories {*}[dict get $design files]
hierarchy -check -top $top
setattr -set keep 1 t:sky130_fd_sc_hd__sdlclkp_* t:sky130_sram_*

# Generic synthesis
# Carries use Yosys's default Brent-Kung map. Kogge-Stone saved a few levels but cost
# about 6% of the block's cell area (run f1 against the area gate of the specification).
synth -top $top -flatten -noabc -booth -latches error
select -assert-none {t:$_DLATCH*} {t:$_SR*} {t:$mem*}

# Register names
# Each flop is named after the wire it drives, so that names survive into the netlist
# and the equivalence checks can pair registers by name.
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# Flops
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# ABC's gate sizing assumes a buf_1 driver and 5 fF of load
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel

proc count {args} {
    set text [tee -q -s result.string select -count {*}$args]
    regexp {(\d+) objects} $text -> number
    return $number
}

# Register cones
# The combinational cells of the fan-in cones of the registers that match the patterns,
# back to the previous registers and clock gates. A kept net ends a cone too, so that
# ABC maps the logic after it from the net itself. Otherwise ABC rebuilds that logic
# from the kept net's own fan-in, and an ECO patch taken from such a netlist copies
# the whole cone (ECO 2's compare behind the clipped alpha took 43 cells a pixel).
proc cone_of {set patterns} {
    global top
    set flops {sky130_fd_sc_hd__dfxtp_1,sky130_fd_sc_hd__dfrtp_1,sky130_fd_sc_hd__dfstp_1}
    set stops "$flops,sky130_fd_sc_hd__sdlclkp_2"
    select -set $set
    foreach pattern $patterns {
        select -set registers $top/$pattern t:sky130_fd_sc_hd__df* %i
        if {[count @registers] == 0} {
            error "no register matches $pattern"
        }
        select -set cone @registers "%ci1:+$flops\[D\]" "%ci*:-$stops" {t:$_*} %i
        select -set kept @registers "%ci1:+$flops\[D\]" "%ci*:-$stops" w:* %i a:keep %i
        select -set behind @kept "%ci*:-$stops" {t:$_*} %i
        select -set cone @cone @behind %d
        log "Register cone of $pattern: [count @registers] registers, [count @cone] cells, [count @kept] kept nets"
        select -set $set @$set @cone %u
    }
}

# Logic kept for delay
# The sorter and the stepping and setup dividers stay mapped for delay, by source. Arithmetic
# that techmap expanded has no source attribute, so such cells join the set when they
# feed it. Resolve's alpha and output stages join by their registers.
select -set anonymous {t:$_*} a:src %d
select -set timed {*}[lmap source $delay_mapped_sources {string cat a:src=*rtl/ $source .sv*}]
select -set timed @timed {t:$_*} %i
set size [count @timed]
while 1 {
    select -set timed @timed @timed %ci2 @anonymous %i
    set grown [count @timed]
    if {$grown == $size} break
    set size $grown
}
if {$size == 0} {
    error "no cell comes from the delay-mapped sources $delay_mapped_sources"
}
cone_of register_timed $delay_mapped_registers
select -set timed @timed @register_timed %d

# Logic mapped for area with its depth kept
cone_of placed_critical $depth_mapped_registers
select -set placed_critical @placed_critical @timed %d @register_timed %d
select -set recovered {t:$_*} @timed %d @placed_critical %d @register_timed %d

# Logic by mapping
# The register cones kept for delay are mapped first, because full-adder extraction
# follows a cone across set boundaries and put fa carries into the list's step adders
# (run p8).
abc -liberty $cell_lib {*}$dont_use_args -D $period_ps -constr $constraints -script flow/abc_delay.script @register_timed

# Full adders
# The carry-save trees of the lanes and of the walker's far ends map to fa cells, which
# take about three quarters of the area of the same function in gates.
extract_fa -fa @recovered
techmap -map flow/fa_map.v {t:$fa}
opt_clean
abc -liberty $cell_lib {*}$dont_use_args -D $period_ps -constr $constraints -script flow/abc_delay.script @timed
abc -liberty $cell_lib {*}$dont_use_args -constr $constraints -script flow/abc_area_depth.script @placed_critical
abc -liberty $cell_lib {*}$dont_use_args -constr $constraints -script flow/abc_area.script {t:$_*}
setundef -zero
splitnets
opt_clean -purge

# Constants
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
opt_clean -purge

# Checks and reports
check -assert -mapped
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $cell_lib

set total [count t:*]
set groups [list \
    flops        [count t:sky130_fd_sc_hd__df*] \
    clock_gates  [count t:sky130_fd_sc_hd__sdlclkp_*] \
    macros       [count t:sky130_sram_*] \
    buffers      [count t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__clkbuf_* t:sky130_fd_sc_hd__bufbuf_*] \
    ties         [count t:sky130_fd_sc_hd__conb_*] \
]
set channel [open $out/synth_cells.txt w]
puts $channel [format "%-28s %8d" "cells" $total]
foreach {group number} $groups {
    puts $channel [format "%-28s %8d" $group $number]
}
puts $channel [format "%-28s %8d" "cells less buffers and ties" [expr {$total - [dict get $groups buffers] - [dict get $groups ties]}]]
close $channel

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
