# Global placement and scan stitching
source flow/common.tcl

read_db $out/3_scan.odb
read_libraries
read_constraints
set_wire_parasitics
set block [ord::get_db_block]

# Channels between SRAMs
foreach {x1 y1 x2 y2} $channel_blockages {
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu [expr {$x1 + $core_margin_x}]] [ord::microns_to_dbu [expr {$y1 + $core_margin_y}]] \
        [ord::microns_to_dbu [expr {$x2 + $core_margin_x}]] [ord::microns_to_dbu [expr {$y2 + $core_margin_y}]]]
    $blockage setSoft
}

# List array
source flow/place_array.tcl
set array_entries [place_array]

# Timing-driven placement is left off. On a 115,000-cell netlist of this design its
# buffering passes took 31 minutes, against one minute for the whole placement without
# them, and repair after placement reaches the placed-timing target on its own.
assign_units
set_density_padding

hold_array $array_entries
global_placement -density $place_density
release_array

# Scan chains
set flops {}
foreach inst [$block getInsts] {
    if {[string first $scan_flop_prefix [[$inst getMaster] getName]] != 0} continue
    if {[$inst findITerm CLK] eq "NULL"} {
        error "[$inst getName] is a falling-edge flop, which a chain of rising-edge flops cannot take"
    }
    lappend flops $inst
}

# The second synchronizer stage leaves the list and follows the first one in its chain.
lassign $synchronizer_stages first_prefix second_prefix
set first_stage {}
set second_stage {}
foreach inst $flops {
    if {[has_prefix [$inst getName] $first_prefix]} { set first_stage $inst }
    if {[has_prefix [$inst getName] $second_prefix]} { set second_stage $inst }
}
if {$first_stage eq {} || $second_stage eq {}} {
    error "synchronizer stages $synchronizer_stages not found"
}
set flops [lsearch -all -inline -not -exact $flops $second_stage]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of equal count by y. Within a band the chain runs west to east through columns
# about twice the mean flop spacing wide, up one column and down the next.
set core [$block getCoreArea]
set spacing [expr {sqrt(double([$core dx]) * [$core dy] / [llength $flops])}]
set column_width [expr {2 * $spacing}]
set keyed {}
foreach inst $flops {
    lassign [centre $inst] x y
    lappend keyed [list $inst $x $y]
}
set keyed [lsort -integer -index 2 $keyed]
set count [llength $keyed]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $keyed [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
    set ordered {}
    foreach entry $band {
        lassign $entry inst x y
        set column [expr {int(($x - [$core xMin]) / $column_width)}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend ordered [list $inst $column $height]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set members [lmap entry $ordered {lindex $entry 0}]
    set position [lsearch -exact $members $first_stage]
    if {$position >= 0} {
        set members [linsert $members [expr {$position + 1}] $second_stage]
    }
    lappend chains $members
}

# Stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $out/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan ports of chain $chain not found"
    }
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
    }
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName].scan_q"]
            $q connect $previous
        }
    }
    $output disconnect
    $output connect $previous
    set members [lindex $chains $chain]
    puts $report [format "chain %d: %d flops, %s to %s" $chain [llength $members] \
        [plain_name [[lindex $members 0] getName]] [plain_name [[lindex $members end] getName]]]
}
close $report

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

finish_stage 4_global_place {
    check_constrained
}
