# Clock tree edits shared by the tree stage and the repair after routing

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# Mean place of some database pins, in um
proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Nearest place to (x, y) um inside the core and outside every macro's halo
# SRAM clock pins lie on macro edges, some of them on the core edge, where the
# legalizer cannot reach a free row.
proc free_place {x y} {
    global block core macro_halo
    set margin [ord::microns_to_dbu 5]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set halo [ord::microns_to_dbu $macro_halo]
    if {![info exists ::macro_insts]} {
        set ::macro_insts {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend ::macro_insts $inst
            }
        }
    }
    foreach inst $::macro_insts {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $halo - $margin}]
        set y1 [expr {[$box yMin] - $halo - $margin}]
        set x2 [expr {[$box xMax] + $halo + $margin}]
        set y2 [expr {[$box yMax] + $halo + $margin}]
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        set moves {}
        foreach {edge free} [list $x1 [expr {$x1 > [$core xMin]}] $x2 [expr {$x2 < [$core xMax]}]] {
            if {$free} {
                lappend moves [list [expr {abs($x - $edge)}] $edge $y]
            }
        }
        foreach {edge free} [list $y1 [expr {$y1 > [$core yMin]}] $y2 [expr {$y2 < [$core yMax]}]] {
            if {$free} {
                lappend moves [list [expr {abs($y - $edge)}] $x $edge]
            }
        }
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# New drivers
# A new cell near (x, y) um takes the loads off their net and drives them from a new
# net named after it. Verilog keeps nets and instances in one name space, so the net
# gets a suffix.
proc add_driver {master name x y loads} {
    global block
    set source [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType [$source getSigType]
    $inst setLocation {*}[free_place $x $y]
    $inst setPlacementStatus PLACED
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [input_of $inst] connect $source
    [output_of $inst] connect $net
    return $inst
}

# The reverse: the cell's loads go back to its input net, and the cell and its net go.
proc remove_driver {inst} {
    set source [[input_of $inst] getNet]
    set net [[output_of $inst] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $source
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Loads gathered into square bins, each driven from the centre of its own loads
# A bin with more loads than the limit is split into four, and so on.
proc add_bin_drivers {master prefix size limit loads} {
    set bins {}
    foreach load $loads {
        lassign [centre_of [list $load]] x y
        dict lappend bins [expr {int($x / $size)}]_[expr {int($y / $size)}] $load
    }
    set drivers {}
    dict for {bin members} $bins {
        if {[llength $members] > $limit && $size > 20} {
            lappend drivers {*}[add_bin_drivers $master ${prefix}_$bin [expr {$size / 2.0}] $limit $members]
        } else {
            lassign [centre_of $members] x y
            lappend drivers [add_driver $master ${prefix}_$bin $x $y $members]
        }
    }
    return $drivers
}

# Registers on slow edges
# Registers whose edge at the slow corner is slower than the limit are gathered into
# bins of one cluster's size, each with a buffer of its own. On an upper level only the
# slow registers move, since they are early anyway. A leaf with a slow register is split
# into such bins in its place, so that its registers stay at the same depth.
proc split_slow_edges {pins prefix} {
    global block sink_slew_limit cts_root_buffer cts_cluster_diameter cts_cluster_size
    set slow {}
    foreach pin $pins {
        if {[get_property $pin slew_max_rise] > $sink_slew_limit} {
            set iterm [sta::sta_to_db_pin $pin]
            dict lappend slow [[$iterm getNet] getName] $iterm
        }
    }
    set count 0
    set nets 0
    dict for {name iterms} $slow {
        set net [$block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set sinks {}
        set buffers 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {[string match sky130_fd_sc_hd__clkbuf_* [[[$load getInst] getMaster] getName]]} {
                incr buffers
            } else {
                lappend sinks $load
            }
        }
        incr nets
        if {!$buffers && [string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
            incr count [llength [add_bin_drivers $cts_root_buffer ${prefix}_$nets $cts_cluster_diameter $cts_cluster_size $sinks]]
            remove_driver $driver
        } else {
            incr count [llength [add_bin_drivers $cts_root_buffer ${prefix}_$nets $cts_cluster_diameter $cts_cluster_size $iterms]]
        }
    }
    puts "Registers on slow edges: [llength [concat {*}[dict values $slow]]] on $nets nets, $count buffers added"
    return $count
}
