# Repair after global placement
source flow/common.tcl

read_db $out/4_global_place.odb
read_libraries
read_constraints
set_wire_parasitics

# Tie cells
# conb_1 keeps a site free on each side (npc.2, see set_npc_padding).
set_npc_padding
repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation $tie_separation sky130_fd_sc_hd__conb_1/HI

# Port buffers
# buffer_ports leaves out inputs under case analysis or without an input delay (the test
# controls and rst_n), so every input that does not yet drive a single buffer gets one here.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $port eq $clock_pin || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getNet] eq "NULL"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer]} continue
    insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Design rules
# The resizer leaves nets under case analysis alone, which left scan_en unbuffered with
# 248 ns of slew. The test controls are freed for this repair and held at their func
# values again for timing.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

legalize

# Setup, at the slow and fast corners
# The first pass stops with a few band walker paths left (-0.76 ns in one run). A second
# pass from the repaired netlist closed them in 12 s.
estimate_parasitics -placement
repair_setup
legalize
estimate_parasitics -placement
repair_setup

legalize
global_connect

# Reports
estimate_parasitics -placement
report_unit_paths $out/5_repair_paths.rpt
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

finish_stage 5_repair {
    check_placement
    check_supplies
    check_macros
    check_constrained
}
