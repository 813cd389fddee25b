# Synthesis of rast_top to sky130_fd_sc_hd, run by yosys -c from the repository root
# The elaboration, generic synthesis and flop mapping; flow/synth_map.tcl and
# flow/synth_end.tcl go on from here in sessions of their own (hand_over in
# flow/synth_common.tcl).
source flow/synth_common.tcl

# Kit cells and macros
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
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

hand_over flow/synth_map.tcl
