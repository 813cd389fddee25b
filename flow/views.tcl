# Hand-off views of one routed database, one step per session (scripts/views.sh)
source flow/common.tcl
source flow/settings_route.tcl

set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)

# The SRAMs have a typical view only, read at every corner.
proc read_corner {corner args} {
    global cell_views kit_views sram_masters views
    read_liberty {*}$args $cell_views/lib/sky130_fd_sc_hd__$corner.lib
    foreach master $sram_masters {
        read_liberty {*}$args $kit_views/$master.lib
    }
    read_spef {*}$args $views/rast_top_$corner.spef
}

switch $step {
    abstract {
        # Abstract and netlists
        # Every layer that the block uses is one obstruction over the whole outline, since
        # no chip routing passes over the block. Tap and fill cells carry no logic.
        write_abstract_lef -bloat_occupied_layers $views/rast_top.lef
        write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $views/rast_top.v
        write_verilog -include_pwr_gnd -remove_cells [list $tap_cell {*}$fill_cells] $views/rast_top_pg.v
    }
    sdc {
        # Constraints of a mode, written out
        # The port budgets refer to the register nearest the mean clock arrival at every
        # corner, so all three corners are loaded with their parasitics.
        set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
        define_corners {*}$corners
        foreach corner $corners {
            read_corner $corner -corner $corner
        }

        # Only the SDC that sign-off reads, since constraints/eco_reserve.sdc belongs to
        # the flow.
        set mode $::env(VIEWS_MODE)
        set ::clock_tree_built 1
        read_constraints $mode constraints/rast_top.sdc
        write_sdc -no_timestamp $views/rast_top_$mode.sdc
    }
    model {
        # Timing model of one corner
        # One corner per session, because with several loaded the fast model gets the
        # slow clock-to-output. The model is written from the func constraints without
        # their set_driving_cell, which write_timing_model would count into every arc
        # through the clock port's driver.
        set corner $::env(VIEWS_CORNER)
        read_corner $corner
        set source [open $views/rast_top_func.sdc]
        set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^set_driving_cell }]
        close $source
        set model_sdc [file tempfile model_path /tmp/rast_top_model.sdc]
        puts $model_sdc [join $lines \n]
        close $model_sdc
        set ::clock_tree_built 1
        read_sdc $model_path
        file delete $model_path
        write_timing_model -library_name rast_top_$corner -cell_name rast_top $views/rast_top_$corner.lib
    }
    default {
        error "views: unknown step $step"
    }
}
