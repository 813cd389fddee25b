# Synthesis, continued from flow/synth_map.tcl: constants, checks, reports and the netlist
source flow/synth_common.tcl
take_over synth_end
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
