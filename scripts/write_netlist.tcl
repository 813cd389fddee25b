# Netlist of a database without its tap cells, for the gate-level checks
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(NETLIST_OUT)
