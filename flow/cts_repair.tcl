# Repair after the clock tree
# The SDC is read again in a session of its own, because reading it a second time in
# the tree's session crashed OpenSTA (a segmentation fault in delaysInvalidFromFanin).
source flow/common.tcl
source flow/settings_clock.tcl

read_db $out/6_clock_tree.odb
read_libraries

# Constraints, with the tree
# The port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_npc_padding
set_density_padding
estimate_parasitics -placement
report_clock_skew

# Setup, then hold at the fast corner
# The test controls are left free for the hold repair so that shift paths get their
# hold buffers too, and held at their func values again afterwards.
repair_setup
legalize
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_case_analysis 0 [get_ports {scan_en test_mode}]
legalize
global_connect

# Reports
estimate_parasitics -placement
report_unit_paths $out/6_cts_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

finish_stage 6_cts {
    check_placement
    check_supplies
    check_macros
    check_constrained
}
