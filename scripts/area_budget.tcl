# Placed area by unit and region, from the repository root:
#   openroad -exit -no_init -db build/rast_top/5_repair.odb scripts/area_budget.tcl
source flow/common.tcl

# Regions
# These settings belong in flow/settings.tcl, and settings that already define the
# regions take precedence over them. Boxes are in core coordinates (um), west to east.
# A region lists its boxes, its target density and the units that belong there.
if {![info exists regions]} {
    set list_west_x [expr {$site_width * floor($sort_east_x / $site_width + 1e-6) + $sort_macro_width + $macro_halo}]
    set crb_region_x [expr {$site_width * floor($crb_west_x / $site_width + 1e-6) - $macro_halo}]

    # The list and the walker take the list region west of the split, and the lanes
    # the rest of it next to the CRB. The split is not fixed yet. Here it gives run f1's
    # list and walker after repair (290,625 um2) a density of 0.50.
    set list_split_x 1967.60

    set regions [list \
        sort [list [list sort 0 0 $list_west_x $core_height]] \
            $place_density {u_seg_input u_edge_setup u_edge_prep u_edge_sort u_reset_sync} \
        list [list [list list $list_west_x 0 $list_split_x $core_height]] \
            0.50 {u_active_list u_band_walker} \
        lanes [list [list "list east" $list_split_x 0 $crb_region_x $core_height] \
                    [list crb $crb_region_x 0 $core_width $core_height]] \
            0.60 {g_lane u_accumulator u_resolve g_crb} \
    ]

    # The placer holds its target as a limit per bin, so a region's mean density sits at
    # or below it. Two points cover what legalization and repair move across a boundary.
    set density_tolerance 0.02
}
if {[info exists regions_only]} {
    return
}

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
}

proc finish {} {
    global failures
    if {[llength $failures]} {
        foreach message $failures {
            puts "FAIL  $message"
        }
        puts "area_budget: [llength $failures] failed"
        exit 1
    }
    puts "area_budget: passed"
    exit 0
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no database was loaded (give it with -db)"
    finish
}
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

proc um2 {dbu2} {
    return [expr {double($dbu2) / [ord::microns_to_dbu 1] / [ord::microns_to_dbu 1]}]
}

# Boxes in database units
set boxes {}
foreach {region box_list target units} $regions {
    foreach box $box_list {
        lassign $box name x1 y1 x2 y2
        lappend boxes [list $region $name \
            [expr {$core_x + [ord::microns_to_dbu $x1]}] [expr {$core_y + [ord::microns_to_dbu $y1]}] \
            [expr {$core_x + [ord::microns_to_dbu $x2]}] [expr {$core_y + [ord::microns_to_dbu $y2]}]]
    }
}

proc overlap {a1 a2 b1 b2} {
    return [expr {max(0, min($a2, $b2) - max($a1, $b1))}]
}

# Rows area of each box
# Rows are already cut around the macros and their halos. Blockages are taken out as
# well, the soft ones included, because global placement keeps its cells out of them.
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set rows_area [dict create]
foreach box $boxes {
    lassign $box region name x1 y1 x2 y2
    set area 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set dx [overlap [$rbox xMin] [$rbox xMax] $x1 $x2]
        set dy [overlap [$rbox yMin] [$rbox yMax] $y1 $y2]
        set area [expr {$area + $dx * $dy}]
        foreach bbox $blockages {
            set bx [overlap [$bbox xMin] [$bbox xMax] [expr {max($x1, [$rbox xMin])}] [expr {min($x2, [$rbox xMax])}]]
            set by [overlap [$bbox yMin] [$bbox yMax] [expr {max($y1, [$rbox yMin])}] [expr {min($y2, [$rbox yMax])}]]
            set area [expr {$area - $bx * $by}]
        }
    }
    dict set rows_area $name [um2 $area]
}

# Unit or group of each cell
# Cells carry the unit that global placement assigned. Cells without it were either
# added by later stages, which are counted as groups of their own, or come from a
# database placed before units were assigned, which are assigned here the same way.
proc cell_group {inst} {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        return "taps and fill"
    }
    set property [odb::dbStringProperty_find $inst unit]
    if {$property ne "NULL"} {
        return [$property getValue]
    }
    # The tree builder names its buffers after the clock net they drive, which can
    # look like a unit (clkbuf_leaf_9_u_band_walker.edge_gclk), so they go first.
    set name [plain_name [$inst getName]]
    if {[regexp {^(clkbuf|clkload|delaybuf|clkinv)_} $name]} {
        return "clock tree"
    }
    if {[regexp {^hold\d} $name]} {
        return "hold"
    }
    set unit [unit_of_name $name]
    if {$unit ne {}} {
        return $unit
    }
    if {[string index $name 0] eq "_"} {
        set unit [fanout_unit $inst]
        return [expr {$unit eq {} ? "none" : $unit}]
    }
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        return "antenna"
    }
    return "repair"
}

proc base_unit {unit} {
    regsub {\[\d+\]$} $unit {} base
    return $base
}

set region_of_unit [dict create]
foreach {region box_list target units} $regions {
    foreach unit $units {
        dict set region_of_unit $unit $region
    }
}

proc accumulate {name args} {
    upvar 1 $name table
    set keys [lrange $args 0 end-1]
    set sum [lindex $args end]
    if {[dict exists $table {*}$keys]} {
        set sum [expr {$sum + [dict get $table {*}$keys]}]
    }
    dict set table {*}$keys $sum
}

proc area_of {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}]
}

proc box_of {x y} {
    global boxes
    foreach box $boxes {
        lassign $box region name x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return [list $region $name]
        }
    }
    return {outside outside}
}

# Cell areas
set unplaced 0
set cell_count 0
set unit_area [dict create]
set unit_cells [dict create]
set unit_where [dict create]
set unit_home [dict create]
set box_placed [dict create]
set region_assigned [dict create]
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore]} continue
    incr cell_count
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set group [cell_group $inst]
    set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
    set ibox [$inst getBBox]
    lassign [box_of [expr {([$ibox xMin] + [$ibox xMax]) / 2}] [expr {([$ibox yMin] + [$ibox yMax]) / 2}]] region name
    dict incr unit_cells $group
    accumulate unit_area $group $area
    accumulate unit_where $group $name $area
    accumulate unit_home $group $region $area
    accumulate box_placed $name $area
    set base [base_unit $group]
    if {[dict exists $region_of_unit $base]} {
        set home [dict get $region_of_unit $base]
        accumulate region_assigned $home $area
    } elseif {$group ni $groups} {
        lappend groups $group
    }
}
if {!$cell_count} {
    fail "the database has no standard cells"
    finish
}
if {$unplaced} {
    fail "$unplaced of $cell_count standard cells are not placed"
    finish
}

# Regions report
puts "Regions (core um, densities over rows less macros, halos and blockages)"
puts [format "%-8s %-10s %-18s %11s %11s %8s %11s %8s %7s" \
    region box x rows_um2 units_um2 units placed_um2 placed target]
set over {}
foreach {region box_list target units} $regions {
    set rows 0.0
    set placed 0.0
    set lines {}
    foreach box $box_list {
        lassign $box name x1 y1 x2 y2
        set box_rows [dict get $rows_area $name]
        set box_cells [area_of $box_placed $name]
        set rows [expr {$rows + $box_rows}]
        set placed [expr {$placed + $box_cells}]
        if {$box_rows <= 0} {
            fail "box $name of region $region has no rows"
            continue
        }
        lappend lines [format "%-8s %-10s %-18s %11.0f %11s %8s %11.0f %8.3f" \
            "" $name [format "%.2f-%.2f" $x1 $x2] $box_rows "" "" $box_cells [expr {$box_cells / $box_rows}]]
    }
    if {$rows <= 0} continue
    set assigned [area_of $region_assigned $region]
    if {$assigned <= 0} {
        fail "no cells of the units of region $region ($units)"
    }
    set density [expr {$placed / $rows}]
    set span [format "%.2f-%.2f" [lindex $box_list 0 1] [lindex $box_list end 3]]
    puts [format "%-8s %-10s %-18s %11.0f %11.0f %8.3f %11.0f %8.3f %7.3f" \
        $region "" $span $rows $assigned [expr {$assigned / $rows}] $placed $density $target]
    if {[llength $box_list] > 1} {
        puts [join $lines \n]
    }

    # Both densities are held to the target: the cells placed in the region, and the
    # cells of its own units wherever they were placed.
    if {$density > $target + $density_tolerance} {
        lappend over [format "region %s is placed at %.3f, over its target %.3f by more than %.2f" \
            $region $density $target $density_tolerance]
    }
    if {$assigned / $rows > $target + $density_tolerance} {
        lappend over [format "the units of region %s need %.3f of its rows, over its target %.3f by more than %.2f" \
            $region [expr {$assigned / $rows}] $target $density_tolerance]
    }
}
set outside [area_of $box_placed outside]
if {$outside > 0} {
    puts [format "%-8s %-10s %-18s %11s %11s %8s %11.0f" outside "" "" "" "" "" $outside]
}

# Units report
puts ""
puts "Units (placed area, the share inside their own region, and the box that holds most)"
puts [format "%-16s %7s %11s %-8s %6s  %-10s %6s" unit cells area_um2 region inside "most in" share]
set units_listed 0
foreach group [lsort -dictionary [dict keys $unit_area]] {
    if {$group in $groups} continue
    set area [dict get $unit_area $group]
    set region [dict get $region_of_unit [base_unit $group]]
    set where [lsort -real -decreasing -stride 2 -index 1 [dict get $unit_where $group]]
    puts [format "%-16s %7d %11.0f %-8s %5.0f%%  %-10s %5.0f%%" $group [dict get $unit_cells $group] $area \
        $region [expr {100 * [area_of [dict get $unit_home $group] $region] / $area}] \
        [lindex $where 0] [expr {100 * [lindex $where 1] / $area}]]
    incr units_listed
}
if {!$units_listed} {
    fail "no cell belongs to a unit of the regions"
}

# Groups report
# Cells that belong to no region's units: those added after placement, taps and fill,
# and any unit missing from the regions, which fails.
puts ""
puts "Groups (placed area by box)"
puts [format "%-16s %7s %11s  %s" group cells area_um2 boxes]
foreach group [lsort $groups] {
    set shares [lmap {region area} [lsort -real -decreasing -stride 2 -index 1 [dict get $unit_where $group]] {
        format "%s %.0f" $region $area
    }]
    puts [format "%-16s %7d %11.0f  %s" $group [dict get $unit_cells $group] [dict get $unit_area $group] [join $shares {, }]]
    if {$group ni {"taps and fill" "clock tree" hold repair antenna}} {
        fail "unit $group belongs to no region"
    }
}

puts ""
foreach message $over {
    fail $message
}
finish
