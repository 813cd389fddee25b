# Scan replacement: every flop becomes its mux-D scan twin, keeping its name and nets
source flow/common.tcl

read_db $out/2_floorplan.odb
read_libraries

set block [ord::get_db_block]
set db [ord::get_db]

# The twin of sky130_fd_sc_hd__df* is sky130_fd_sc_hd__sdf* with the same ending. The
# scan inputs (SCD, SCE) stay open until the chains are stitched after global placement.
set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![string match sky130_fd_sc_hd__df* $cell]} continue
    set twin [$db findMaster [string map {__df __sdf} $cell]]
    if {$twin eq "NULL"} {
        error "no scan twin for $cell ([$inst getName])"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set target [$scan findITerm $pin]
        if {$target eq "NULL"} {
            error "$cell pin $pin has no match on [$twin getName]"
        }
        $target connect $net
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr replaced
}
puts "Scan: $replaced flops replaced"

# Area of the scan-inserted netlist, which sets the starting utilization
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set area [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
odb::dbDoubleProperty_create $block scan_netlist_area $area
puts [format "Scan: standard-cell area %.0f um2" $area]

global_connect
finish_stage 3_scan {
    check_supplies
}
