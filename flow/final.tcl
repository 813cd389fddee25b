# Fill and the final views
source flow/common.tcl
source flow/settings_route.tcl

read_db $out/14_antenna.odb
read_libraries
set ::clock_tree_built 1
read_constraints

# Names
# Verilog keeps nets and instances in one name space. Trees built before the tree
# stage named its nets apart (run g4 and older) have 440 nets named like their drivers,
# which are renamed here.
set block [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        $net rename [$net getName]_out
    }
}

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
