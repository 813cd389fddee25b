# List array: the list's registers, the row copy and the outline as a bit-sliced array

# Field tables
# A packed struct's first field is its most significant. Fields are read from the RTL,
# so that a change of a struct moves its rows too.
proc struct_fields {file name} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "typedef\\s+struct\\s+packed\\s*\\{(\[^\}\]*)\\}\\s*$name\\s*;" $text -> body]} {
        error "struct $name not found in $file"
    }
    set fields {}
    foreach line [split $body \n] {
        regsub {//.*$} $line {} line
        set line [string trim $line]
        if {$line eq {}} continue
        if {![regexp {^logic(?:\s+signed)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;$} $line -> high low field]} {
            error "field \"$line\" of $name in $file is not a plain logic vector"
        }
        lappend fields $field [expr {$high eq {} ? 1 : $high - $low + 1}]
    }
    return $fields
}

# A layout is a list of {field lsb width}. Its spec is STRUCT@FILE, or a list of field
# names and widths, most significant first, for a register that is not a struct.
proc read_layout {spec} {
    if {[regexp {^(\w+)@(\S+)$} $spec -> name file]} {
        set spec [struct_fields $file $name]
    }
    set lsb 0
    foreach {field width} $spec {
        incr lsb $width
    }
    set layout {}
    foreach {field width} $spec {
        set lsb [expr {$lsb - $width}]
        lappend layout [list $field $lsb $width]
    }
    return $layout
}

proc layout_width {layout} {
    set width 0
    foreach entry $layout {
        incr width [lindex $entry 2]
    }
    return $width
}

proc field_at {layout offset} {
    foreach entry $layout {
        lassign $entry field lsb width
        if {$offset >= $lsb && $offset < $lsb + $width} {
            return [list $field [expr {$offset - $lsb}]]
        }
    }
    error "bit $offset lies outside the layout"
}

proc field_width {layout field} {
    foreach entry $layout {
        if {[lindex $entry 0] eq $field} {
            return [lindex $entry 2]
        }
    }
    return 0
}

# Register names
# Each rule of array_registers is {form pattern layout}. The form says what the
# pattern captures:
#   flat    the bit index of the whole packed array, entry * width + offset
#   offset  the entry and the offset inside the struct (none for a one-bit register)
#   field   the entry, the field name and the bit (none for a one-bit field)
# The first rule that decodes a name wins.
proc decode_register {name rules} {
    foreach rule $rules {
        lassign $rule form pattern layout
        set match [regexp -inline $pattern $name]
        if {![llength $match]} continue
        set captures [lrange $match 1 end]
        switch $form {
            flat {
                set width [layout_width $layout]
                set index [lindex $captures 0]
                lassign [field_at $layout [expr {$index % $width}]] field bit
                return [list [expr {$index / $width}] $field $bit]
            }
            offset {
                lassign $captures entry offset
                if {$offset eq {}} {
                    set offset 0
                }
                lassign [field_at $layout $offset] field bit
                return [list $entry $field $bit]
            }
            field {
                lassign $captures entry field bit
                set width [field_width $layout $field]
                if {!$width} continue
                if {$bit eq {}} {
                    set bit 0
                }
                if {$bit >= $width} {
                    error "$name: bit $bit of $field is past its width $width"
                }
                return [list $entry $field $bit]
            }
            default {
                error "array rule form $form is unknown"
            }
        }
    }
    return {}
}

# Row groups, south to north: the fields of array_south_fields in that order, then one
# group per bit weight, then every other field in the order met.
proc row_group {field bit} {
    global array_weights array_south_fields
    if {[dict exists $array_weights $field]} {
        return [list weight [expr {$bit + [dict get $array_weights $field]}]]
    }
    set position [lsearch -exact $array_south_fields $field]
    if {$position >= 0} {
        return [list south $position]
    }
    return [list north $field]
}

# Every register of the array as {inst entry group}. Only flops are taken, so that a
# clock gate or buffer named after a register cannot join.
proc find_array_registers {} {
    global array_registers
    set rules {}
    foreach rule $array_registers {
        lassign $rule form pattern spec
        lappend rules [list $form $pattern [read_layout $spec]]
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
        set decoded [decode_register [plain_name [$inst getName]] $rules]
        if {![llength $decoded]} continue
        lassign $decoded column field bit
        lappend found [list $inst $column [row_group $field $bit]]
    }
    return $found
}

# Group order and slots
# Each group gets as many slots as its fullest column has registers, and the slots are
# spread evenly over the rows, so that a group lies at the same height in every column.
proc group_slots {registers} {
    set counts [dict create]
    foreach register $registers {
        lassign $register inst column group
        dict incr counts [list $column $group]
    }
    set most [dict create]
    dict for {key count} $counts {
        set group [lindex $key 1]
        if {![dict exists $most $group] || $count > [dict get $most $group]} {
            dict set most $group $count
        }
    }
    set order {}
    foreach kind {south weight north} {
        set groups [lsearch -all -inline -index 0 [dict keys $most] $kind]
        if {$kind ne "north"} {
            set groups [lsort -integer -index 1 $groups]
        }
        lappend order {*}$groups
    }
    set slots [dict create]
    set start 0
    foreach group $order {
        set size [dict get $most $group]
        dict set slots $group [list $start $size]
        incr start $size
    }
    return [list $slots $start]
}

# Column bounds in core coordinates (um), entry 0 to n - 1 from the west
proc array_columns {entries} {
    global array_west array_column_pitch site_width
    set west [expr {$site_width * ceil($array_west / $site_width - 1e-6)}]
    set columns [dict create]
    for {set entry 0} {$entry < $entries} {incr entry} {
        dict set columns $entry [list $west [expr {$west + $array_column_pitch}]]
        set west [expr {$west + $array_column_pitch}]
    }
    return $columns
}

# The gather strip runs from the last column to the split of the list region.
proc array_east {entries} {
    global list_split_x
    set columns_east [lindex [dict get [array_columns $entries] [expr {$entries - 1}]] 1]
    if {$columns_east > $list_split_x} {
        error [format "%d columns end at x %.2f, east of the list split at %.2f" $entries $columns_east $list_split_x]
    }
    return $list_split_x
}

proc entry_count {registers} {
    set entries [lsort -unique -integer [lmap register $registers {lindex $register 1}]]
    if {![llength $entries] || [lindex $entries 0] != 0 || [lindex $entries end] != [llength $entries] - 1} {
        error "array entries found: [lrange $entries 0 40], not 0 to n - 1"
    }
    return [llength $entries]
}

# Placement
# Registers go at the centre of their column on the row of their slot, moved sideways
# by whole sites off taps and other array registers.
proc place_array {} {
    global array_hold array_placed site_width
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [ord::microns_to_dbu $site_width]

    set registers [find_array_registers]
    set entries [entry_count $registers]
    set columns [array_columns $entries]
    lassign [group_slots $registers] slots slot_count

    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        list [[$row getBBox] yMin] $row
    }]]
    set row_ys [lsort -integer -unique [lmap entry $rows {lindex $entry 0}]]
    set row_count [llength $row_ys]
    if {$slot_count > $row_count} {
        error "the array needs $slot_count slots in a column and the core has $row_count rows"
    }

    set west [expr {[$core xMin] + [ord::microns_to_dbu [lindex [dict get $columns 0] 0]]}]
    set east [expr {[$core xMin] + [ord::microns_to_dbu [array_east $entries]]}]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $west || [$box xMin] >= $east} continue
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }

    # Registers of one column and group, in name order, share the group's slots evenly
    set members [dict create]
    foreach register [lsort -dictionary -index 0 [lmap register $registers {
        list [plain_name [[lindex $register 0] getName]] {*}$register
    }]] {
        lassign $register name inst column group
        dict lappend members [list $column $group] $inst
    }
    set placed {}
    dict for {key insts} $members {
        lassign $key column group
        lassign [dict get $slots $group] start size
        lassign [dict get $columns $column] left right
        set left [expr {[$core xMin] + [ord::microns_to_dbu $left]}]
        set right [expr {[$core xMin] + [ord::microns_to_dbu $right]}]
        set count [llength $insts]
        for {set index 0} {$index < $count} {incr index} {
            set inst [lindex $insts $index]
            set slot [expr {$start + int(($index + 0.5) * $size / $count)}]
            set y [lindex $row_ys [expr {int(($slot + 0.5) * $row_count / $slot_count)}]]
            set width [[$inst getMaster] getWidth]
            set centre [expr {$left + (($right - $left - $width) / 2 / $site) * $site}]
            set x {}
            for {set step 0} {$x eq {} && $step * $site < $right - $left} {incr step} {
                foreach candidate [list [expr {$centre + $step * $site}] [expr {$centre - $step * $site}]] {
                    if {$candidate < $left || $candidate + $width > $right} continue
                    set clear 1
                    foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        set x $candidate
                        break
                    }
                }
            }
            if {$x eq {}} {
                error "no free site for [plain_name [$inst getName]] in column $column at y [ord::dbu_to_microns $y]"
            }
            dict lappend taken $y [list $x [expr {$x + $width}]]
            set row [lindex [lsearch -inline -integer -index 0 $rows $y] 1]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus $array_hold
            lappend placed [list $inst $x $y]
        }
    }
    set array_placed $placed
    puts [format "Array: %d registers in %d columns, %d slots a column over %d rows, %s" \
        [llength $placed] $entries $slot_count $row_count $array_hold]
    return $entries
}

# Array density
# A soft blockage over the array, gather strip included, holds its density. The global
# placer turns a blockage of maximum density d into dummy cells on 1 - d of the sites
# that no fixed cell covers, and fills the rest to place_density. With fixed area F in
# the area A, the array reaches array_density D when d = (D A - F) / (place_density (A - F)).
# The legalizer ignores soft blockages, so the blockage binds global placement only.
proc hold_array_density {entries} {
    global array_density place_density
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set west [expr {[$core xMin] + [ord::microns_to_dbu [lindex [dict get [array_columns $entries] 0] 0]]}]
    set east [expr {[$core xMin] + [ord::microns_to_dbu [array_east $entries]]}]
    set area [expr {double($east - $west) * [$core dy]}]
    set fixed 0.0
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        set overlap [expr {min([$box xMax], $east) - max([$box xMin], $west)}]
        if {$overlap <= 0} continue
        set fixed [expr {$fixed + double($overlap) * ([$box yMax] - [$box yMin])}]
    }
    set density [expr {($array_density * $area - $fixed) / ($place_density * ($area - $fixed))}]
    if {$density <= 0 || $density > 1} {
        error [format "the array cannot be held at %.2f: fixed cells cover %.1f%% of it" $array_density [expr {100 * $fixed / $area}]]
    }
    set blockage [odb::dbBlockage_create $block $west [$core yMin] $east [$core yMax]]
    $blockage setSoft
    $blockage setMaxDensity [expr {100 * $density}]
    puts [format "Array: x %.2f to %.2f um, fixed cells %.1f%%, blockage at %.1f%% for %.2f" \
        [ord::dbu_to_microns [expr {$west - [$core xMin]}]] [ord::dbu_to_microns [expr {$east - [$core xMin]}]] \
        [expr {100 * $fixed / $area}] [expr {100 * $density}] $array_density]
}

# Array fence
# The list and the walker are fenced into the array for global placement only, since
# repair and clock buffers join no group and the legalizer would push them out of it.
# The placer places a group on its own and counts only the group's own fixed cells, so
# the array's registers and the taps inside the fence join the group. It also counts the
# dummy cells of every blockage against a group, inside the fence or not, so the fence
# takes the place of the density blockage.
proc fence_array {entries} {
    global array_units array_fence
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set west [expr {[$core xMin] + [ord::microns_to_dbu [lindex [dict get [array_columns $entries] 0] 0]]}]
    set east [expr {[$core xMin] + [ord::microns_to_dbu [array_east $entries]]}]
    set region [odb::dbRegion_create $block array]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west [$core yMin] $east [$core yMax]
    set group [odb::dbGroup_create $region array]
    foreach inst [unit_cells $array_units] {
        $group addInst $inst
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isFixed] && [$inst getGroup] eq "NULL" && [$box xMin] >= $west && [$box xMax] <= $east} {
            $group addInst $inst
        }
    }
    set array_fence [list $region $group]
    puts [format "Array: fence x %.2f to %.2f um holds %d cells of %s" \
        [ord::dbu_to_microns [expr {$west - [$core xMin]}]] [ord::dbu_to_microns [expr {$east - [$core xMin]}]] \
        [llength [$group getInsts]] $array_units]
}

proc hold_array {entries} {
    global array_hold_by
    switch $array_hold_by {
        blockage { hold_array_density $entries }
        fence { fence_array $entries }
        default { error "array_hold_by is $array_hold_by, not blockage or fence" }
    }
}

# Registers that the global placer held are released for the legalizer and repair, and
# the fence is taken down. Seeds that the placer could move are reported by how far they went.
proc release_array {} {
    global array_placed array_fence
    if {[info exists array_fence]} {
        lassign $array_fence region group
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
        unset array_fence
    }
    set moved {}
    foreach entry $array_placed {
        lassign $entry inst x y
        lassign [$inst getLocation] now_x now_y
        lappend moved [ord::dbu_to_microns [expr {abs($now_x - $x) + abs($now_y - $y)}]]
        $inst setPlacementStatus PLACED
    }
    set moved [lsort -real $moved]
    puts [format "Array: %d registers released, moved by the placer %.1f um at the median, %.1f um at most" \
        [llength $moved] [lindex $moved [expr {[llength $moved] / 2}]] [lindex $moved end]]
}
