# Fill and the final views
source flow/common.tcl
source flow/settings_route.tcl

read_db $out/11_antenna.odb
read_libraries
set ::clock_tree_built 1
read_constraints

# Fill
filler_placement $fill_cells
global_connect

finish_stage final {
    check_placement
    check_supplies
    check_macros
}

# Views
write_def $out/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $out/final.v
