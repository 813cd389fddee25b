# Synthesis, continued from flow/synth.tcl: the mapping of the logic
source flow/synth_common.tcl
take_over synth_map

# ABC's gate sizing assumes a buf_1 driver and 5 fF of load
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel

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
hand_over flow/synth_end.tcl
