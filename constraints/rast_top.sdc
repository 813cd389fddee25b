# rast_top constraints for the func and shift modes, chosen by SIGNOFF_MODE
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "rast_top.sdc: unknown mode $mode"
}

# Clock
set period [dict get {func 11.36 shift 40.0} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Mode
# test_mode is static in each mode, so it is held by case analysis: low in func, high
# in shift, where it bypasses the reset synchronizer. scan_en is held low in func. In
# shift it is left free, because the tester lowers it between the last shift edge and
# the capture edge: its paths to the scan flops' SCE pins and to the clock gates' test
# enables are timed against its port budget, as are the paths it selects.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports test_mode]
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical timing view, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]
set_load 0.025 [get_ports pix_*]

# Slew
# The SRAM views limit their address and mask pins to 0.04 ns, which no kit driver meets.
# OpenSTA takes a slew limit for the design, ports or clocks only, so those pins are held
# to the design's limit, the kit's own 1.5 ns.
set_max_transition 1.5 [current_design]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "func"} {
    # Edge stream
    set_input_delay {*}$outside -max 4.5 [get_ports {seg_valid seg_data*}]
    set_input_delay {*}$outside -min 0.0 [get_ports {seg_valid seg_data*}]
    set_output_delay {*}$outside -max 4.5 [get_ports seg_ready]
    set_output_delay {*}$outside -min 0.0 [get_ports seg_ready]

    # Compositor link
    set_input_delay {*}$outside -max 5.7 [get_ports pix_ready]
    set_input_delay {*}$outside -min 0.0 [get_ports pix_ready]
    set_output_delay {*}$outside -max 5.7 [get_ports {pix_valid pix_data*}]
    set_output_delay {*}$outside -min 0.0 [get_ports {pix_valid pix_data*}]

    # Test ports, 40% of the period
    set test_budget [expr {0.4 * $period}]
    set_input_delay {*}$outside -max $test_budget [get_ports {scan_en test_mode scan_in*}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
    set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
} else {
    # Every port, 30% of the period
    set shift_budget [expr {0.3 * $period}]
    set shift_inputs [get_ports {seg_valid seg_data* pix_ready scan_en test_mode scan_in*}]
    set shift_outputs [get_ports {seg_ready pix_valid pix_data* scan_out*}]
    set_input_delay {*}$outside -max $shift_budget $shift_inputs
    set_input_delay {*}$outside -min 0.0 $shift_inputs
    set_output_delay {*}$outside -max $shift_budget $shift_outputs
    set_output_delay {*}$outside -min 0.0 $shift_outputs
}

# Reset
# rst_n is asynchronous. Its release must still reach every register that it clears
# within one period (the synchronizer's two stages in func, every register through the
# bypass in shift), so it keeps that bound without a clock latency, and no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# The hold check of an asynchronous input has no meaning, the bound above stays.
set_false_path -hold -from [get_ports rst_n]
