# Floorplan
source flow/common.tcl

# Netlist
read_lef $platform_lef/sky130_fd_sc_hd.tlef
read_lef $platform_lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $kit_views/$master.lef
}
read_verilog $out/synth.v
link_design $top
read_libraries
read_constraints
check_constrained

# Outline
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros
# Each prefix of the table must match exactly one macro, and every macro must be matched.
set block [ord::get_db_block]
set placed {}
foreach {prefix x y orient} $macro_places {
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [has_prefix [$inst getName] $prefix]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "macro prefix $prefix matches [llength $matches] macros"
    }
    set inst [lindex $matches 0]
    set x [expr {$core_margin_x + $site_width * floor($x / $site_width + 1e-6)}]
    set y [expr {$core_margin_y + $y}]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    lappend placed [$inst getName]
    puts [format "Macro %-48s %-5s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
        error "macro [$inst getName] has no place in the floorplan table"
    }
}
check_macros

# Pins
set west_span [lmap y $west_pin_span {expr {$y + $core_margin_y}}]
set east_span [lmap y $east_pin_span {expr {$y + $core_margin_y}}]
place_pin -pin_name $clock_pin -layer $pin_layer -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
set_io_pin_constraint -pin_names [lsearch -all -inline -not [get_ports $west_pins] [get_ports $clock_pin]] -region left:[join $west_span -]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:[join $east_span -]
place_pins -hor_layers $pin_layer -ver_layers met2

# Taps
# Rows are cut around each macro and its halo, so no cell is placed inside a halo.
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset $met5_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

report_design_area
finish_stage 2_floorplan {
    check_supplies
    check_macros
}
