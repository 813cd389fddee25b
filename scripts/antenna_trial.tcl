# Antenna diodes on a routed database, as a trial outside the flow (trials d0, x1 and x2
# in runs/m6.rst): one round of the antenna stage's diode repair with the ratio margin
# MARGIN (percent), legalized as flow/antenna.tcl does, the diodes counted in all and in
# the window WINDOW (x0 y0 x1 y1, um). With END_ITER set, the antenna nets are then
# routed with up to that many router rounds and no retry, the violations written every
# five rounds to TRIAL_OUT/drc.rpt-N.rpt, and the database written to TRIAL_OUT.
#   START_DB=build/rast_top/8_route.odb MARGIN=0 WINDOW="1650 640 1760 760" \
#   TRIAL_OUT=build/trial THREADS=7 END_ITER=64 openroad -exit -no_init scripts/antenna_trial.tcl
source flow/common.tcl
source flow/settings_route.tcl
read_db $::env(START_DB)
read_libraries
set ::clock_tree_built 1
read_constraints
set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_npc_padding
set_density_padding
puts "nets over the ratio: [check_antennas]"
set start_cells [note_cells]
repair_antennas -ratio_margin $::env(MARGIN)
legalize_changed $start_cells -max_displacement $legalize_reach
unroute_changed $start_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(WINDOW) x0 y0 x1 y1
set total 0
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
    incr total
    lassign [$inst getLocation] x y
    if {$x >= $x0 * $dbu && $x <= $x1 * $dbu && $y >= $y0 * $dbu && $y <= $y1 * $dbu} {
        incr inside
    }
}
puts "margin $::env(MARGIN): $total diodes, $inside in the window"
if {[info exists ::env(END_ITER)]} {
    set trial_out $::env(TRIAL_OUT)
    file mkdir $trial_out
    detailed_route -output_drc $trial_out/drc.rpt -verbose 1 -droute_end_iter $::env(END_ITER) \
        -drc_report_iter_step 5
    puts "nets over the ratio after the route: [check_antennas -report_file $trial_out/antennas.rpt]"
    write_db $trial_out/routed.odb
}
