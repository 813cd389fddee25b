# Clock tree and reset tree
source flow/common.tcl
source flow/settings_clock.tcl
source flow/clock_edit.tcl

read_db $out/5_repair.odb
read_libraries
read_constraints
set_wire_parasitics
set_npc_padding
set_density_padding

# The tree is judged as scripts/clock_skew.tcl judges it: propagated arrivals at the
# slow corner without the OCV derates, which have their own share of the budget.
set_propagated_clock [get_clocks clk]
unset_timing_derate

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set centre_y [expr {$core_y + $core_height / 2.0}]
set middle_x [expr {$core_x + $core_width / 2.0}]

proc loads_of {net} {
    return [get_pins -of_objects $net -filter "direction == input"]
}

proc output_net {instance} {
    return [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
}

proc master_of {pin} {
    return [get_property [$pin instance] ref_name]
}

proc db_pins {pins} {
    return [lmap pin $pins {sta::sta_to_db_pin $pin}]
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc region_of {iterm} {
    global clock_regions core_x
    set x [lindex [centre_of [list $iterm]] 0]
    foreach {region east} $clock_regions {
        if {$x < $core_x + $east} {
            return $region
        }
    }
    return [lindex $clock_regions end-1]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}


# Sinks of clk
# Every load of the port net must be a register, an SRAM clock pin or a clock gate, and
# every gate must feed registers only. A gate behind a gate would need balancing of its own.
set registers {}
set srams {}
set gates {}
foreach pin [loads_of [get_nets clk]] {
    set master [master_of $pin]
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
        lappend gates [$pin instance]
    } elseif {$master in $sram_masters} {
        lappend srams $pin
    } elseif {[get_property $pin is_clock]} {
        lappend registers $pin
    } else {
        error "clock tree: clk drives [get_full_name $pin], which is no register, SRAM or clock gate"
    }
}
set gated_registers {}
foreach gate $gates {
    set loads [loads_of [output_net $gate]]
    foreach pin $loads {
        if {[string match sky130_fd_sc_hd__sdlclkp_* [master_of $pin]] || ![get_property $pin is_clock]} {
            error "clock tree: gate [get_full_name $gate] drives [get_full_name $pin], which is no register"
        }
    }
    dict set gated_registers $gate $loads
}
puts [format "Clock sinks: %d registers on clk, %d SRAM pins, %d gates with %d registers" \
    [llength $registers] [llength $srams] [llength $gates] \
    [tcl::mathop::+ {*}[lmap gate $gates {llength [dict get $gated_registers $gate]}]]]

# Gates at the centre of their sinks
foreach gate $gates {
    lassign [centre_of [db_pins [dict get $gated_registers $gate]]] x y
    set inst [sta::sta_to_db_inst $gate]
    set master [$inst getMaster]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
        [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
set gate_pins [lmap gate $gates {sta::sta_to_db_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]}]

# SRAM pin drivers
# Each SRAM clock pin gets a buffer of its own at the nearest free place, so that the
# wire to the macro edge hangs on a strong driver and delay can be added ahead of it.
set sram_drivers {}
foreach pin $srams {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [centre_of [list $iterm]] x y
    set name clk_sram_[string map {. _ / _ [ _ ] {}} [get_full_name $pin]]
    dict set sram_drivers [get_full_name $pin] [add_driver $sram_driver_cell $name $x $y [list $iterm]]
}
set sram_inputs [lmap driver [dict values $sram_drivers] {input_of $driver}]

# Trunk
# The trunk, its branches and its taps are inverters, which take about half the delay
# of a buffer at the slow corner. The pin inverter, the trunk inverters, a branch
# inverter and a tap inverter must make an even number, so the trunk runs from the pin
# to the middle of the core in an even number of segments.
set pin_x [expr {$core_x + 1.0}]
set segments [expr {int(ceil(($middle_x - $pin_x) / $trunk_spacing))}]
incr segments [expr {$segments % 2}]
set all_sinks [concat [db_pins $registers] $sram_inputs $gate_pins]
add_driver $trunk_cell clk_trunk_0 $pin_x $centre_y $all_sinks
for {set segment 1} {$segment < $segments} {incr segment} {
    set x [expr {$pin_x + ($middle_x - $pin_x) * $segment / $segments}]
    add_driver $trunk_cell clk_trunk_$segment $x $centre_y $all_sinks
}

# Taps
# Each region has two taps on the centre line, at the centre of its sinks. One feeds
# the free registers through the tree builder's tree. The other feeds the clock gates
# and SRAM pins through one level of bin buffers, so that the gates take the clock early
# enough for their own trees.
set taps {}
foreach {region east} $clock_regions {
    set region_registers {}
    foreach iterm [db_pins $registers] {
        if {[region_of $iterm] eq $region} {
            lappend region_registers $iterm
        }
    }
    set region_gates {}
    foreach iterm [concat $gate_pins $sram_inputs] {
        if {[region_of $iterm] eq $region} {
            lappend region_gates $iterm
        }
    }
    set x [lindex [centre_of [concat $region_registers $region_gates]] 0]
    set tap [add_driver $clock_tap_cell clk_tap_$region $x $centre_y $region_registers]
    set gate_tap [add_driver $trunk_cell clk_tap_${region}_gates $x [expr {$centre_y + $row_height}] $region_gates]
    add_bin_drivers $gate_bin_cell clk_gates_$region $gate_bin $gate_bin_loads $region_gates
    dict set taps $region [list $x $tap $gate_tap [lmap iterm $region_registers {sta_pin $iterm}]]
}

# Branches
# The last trunk net ends at the middle of the core, where a west and an east branch
# inverter split it, so that every tap is as many inverters from the pin as every other.
foreach side {west east} {
    set tap_inputs {}
    dict for {region tap} $taps {
        lassign $tap x tap gate_tap
        if {($side eq "west") == ($x < $middle_x)} {
            lappend tap_inputs [input_of $tap] [input_of $gate_tap]
        }
    }
    add_driver $trunk_cell clk_branch_$side $middle_x [expr {$centre_y - $row_height}] $tap_inputs
}

# Tap check
# The tap inputs sit behind an odd number of inverters, so the clock's rising edge
# reaches them as a fall.
estimate_parasitics -placement
set arrivals {}
puts "Tap arrivals at the slow corner"
dict for {region tap} $taps {
    lassign $tap x tap gate_tap
    foreach inst [list $tap $gate_tap] {
        set arrival [get_property [sta_pin [input_of $inst]] arrival_max_fall]
        lappend arrivals $arrival
        puts [format "  %-22s x %7.1f um  %6.3f ns" [$inst getName] $x $arrival]
    }
}
set tap_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "Tap spread %.3f ns, tolerance %.3f ns" $tap_spread $tap_tolerance]
if {$tap_spread > $tap_tolerance} {
    error "clock tree: the taps arrive [format %.3f $tap_spread] ns apart, above the tolerance of $tap_tolerance ns"
}

# Local trees
# The builder gets the register taps and the gates' own nets. Dummy loads stay off,
# because the builder stopped with CTS-0118 when it picked inv_6 for one. The clock
# nets get no non-default rule, since global routing cannot hold double spacing in
# the list region.
set tree_nets {}
dict for {region tap} $taps {
    lappend tree_nets [[[output_of [lindex $tap 1]] getNet] getName]
}
foreach gate $gates {
    lappend tree_nets [[sta::sta_to_db_net [output_net $gate]] getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -dont_use_dummy_load -apply_ndr none \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

# Registers on slow edges
# The builder hangs a few registers straight on a buffer of its upper levels, and where
# a tree has few sinks over a wide region its leaves reach far (split_slow_edges).
estimate_parasitics -placement
split_slow_edges [concat $registers {*}[dict values $gated_registers]] clk_edge

# Groups to balance
# Each group takes its delay at one place: the free registers of a region at their tap,
# the registers behind a gate at the gate's clock pin, and an SRAM pin ahead of its driver.
# An SRAM pin aims at the registers that launch into its port or capture from it.
set groups {}
dict for {region tap} $taps {
    lassign $tap x tap gate_tap region_registers
    dict set groups tap_$region [list $region_registers tap $tap {}]
}
foreach gate $gates {
    dict set groups [get_full_name $gate] [list [dict get $gated_registers $gate] gate [sta::sta_to_db_inst $gate] {}]
}
foreach pin $srams {
    set port [string index [get_property $pin lib_pin_name] end]
    set own {}
    foreach cell [sram_port_cells [$pin instance] $port] {
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
        if {[llength $clock_pin] == 1 && [get_property $cell ref_name] ni $sram_masters} {
            lappend own $clock_pin
        }
    }
    dict set groups [get_full_name $pin] [list [list $pin] sram [input_of [dict get $sram_drivers [get_full_name $pin]]] $own]
}

# Balance
# The latest group sets the target. Each earlier group gets the delay cell whose delay
# at the slow corner is nearest to its gap, one cell a round, until every group is within
# the tolerance of the target.
detailed_placement
estimate_parasitics -placement
set target 0.0
dict for {name group} $groups {
    lassign $group pins kind
    if {$kind ne "sram"} {
        set target [expr {max($target, [mean_arrival $pins])}]
    }
}
set means {}
dict for {name group} $groups {
    lappend means [list $name [mean_arrival [lindex $group 0]] [llength [lindex $group 0]]]
}
puts "Latest groups before balancing"
foreach item [lrange [lsort -real -decreasing -index 1 $means] 0 9] {
    puts [format "  %-60s %6.3f ns  %5d sinks" {*}$item]
}
puts "Earliest groups before balancing"
foreach item [lrange [lsort -real -index 1 $means] 0 4] {
    puts [format "  %-60s %6.3f ns  %5d sinks" {*}$item]
}
puts [format "Balance target %.3f ns" $target]
set delay_count 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set added 0
    dict for {name group} $groups {
        lassign $group pins kind place own
        set aim $target
        if {[llength $own]} {
            set aim [mean_arrival $own]
        }
        set gap [expr {$aim - [mean_arrival $pins]}]
        if {$gap < $balance_tolerance} continue
        set best {}
        foreach {cell delay} $balance_cells {
            if {$best eq {} || abs($delay - $gap) < abs($best_delay - $gap)} {
                set best $cell
                set best_delay $delay
            }
        }
        switch $kind {
            tap {
                set loads {}
                foreach iterm [[[output_of $place] getNet] getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend loads $iterm
                    }
                }
                lassign [centre_of [list [output_of $place]]] x y
            }
            gate {
                set loads [list [$place findITerm CLK]]
                lassign [centre_of $loads] x y
            }
            sram {
                set loads [list $place]
                lassign [centre_of $loads] x y
            }
        }
        add_driver $best clk_delay_$delay_count $x $y $loads
        incr delay_count
        incr added
    }
    puts "Balance round $round: $added delay cells"
    if {!$added} break
    estimate_parasitics -placement
}

# Reset tree
# The synchronizer's output passes the scan bypass and then reaches every asynchronous
# reset and set. Synthesis builds the bypass as an inverter and an o21ai, so the net is
# found from the reset pins back through buffers, not from the synchronizer forward (a
# walk forward stopped at the inverter and built the tree for its one load in run g3).
# The buffers that repair put on that net give way to bins in each region, fed from one
# buffer per region on the centre line.
proc is_buffer_cell {inst} {
    return [get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] is_buffer]
}

set reset_roots {}
foreach inst [$block getInsts] {
    set synchronizer 0
    foreach stage $synchronizer_stages {
        if {[has_prefix [$inst getName] $stage]} {
            set synchronizer 1
        }
    }
    if {$synchronizer} continue
    foreach pin_name {RESET_B SET_B} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        while {[set driver [$net getFirstOutput]] ne "NULL" && [is_buffer_cell [$driver getInst]]} {
            set net [[input_of [$driver getInst]] getNet]
        }
        dict incr reset_roots [$net getName]
    }
}
if {[dict size $reset_roots] != 1} {
    error "reset tree: the asynchronous resets and sets come from [dict size $reset_roots] nets ([join [dict keys $reset_roots] {, }]), not one"
}
set reset_net [$block findNet [lindex [dict keys $reset_roots] 0]]
puts "Reset net [$reset_net getName]: [lindex [dict values $reset_roots] 0] asynchronous resets and sets"
set reset_buffers {}
set reset_loads {}
set queue [list $reset_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer_cell $inst]} {
            lappend reset_buffers $inst
            lappend queue [[output_of $inst] getNet]
        } else {
            lappend reset_loads $iterm
        }
    }
}
puts "Reset tree: [llength $reset_loads] loads, [llength $reset_buffers] buffers removed"
foreach iterm $reset_loads {
    $iterm disconnect
    $iterm connect $reset_net
}
foreach inst $reset_buffers {
    set net [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
set leaves [add_bin_drivers $reset_leaf_cell reset_leaf $reset_bin $reset_bin_loads $reset_loads]
foreach {region east} $clock_regions {
    set inputs {}
    foreach leaf $leaves {
        if {[region_of [input_of $leaf]] eq $region} {
            lappend inputs [input_of $leaf]
        }
    }
    if {[llength $inputs]} {
        add_driver $reset_region_cell reset_$region [lindex [centre_of $inputs] 0] $centre_y $inputs
    }
}

# Report
detailed_placement
estimate_parasitics -placement
set sinks {}
dict for {name group} $groups {
    foreach pin [lindex $group 0] {
        lappend sinks [get_property $pin arrival_max_rise]
    }
}
set earliest [tcl::mathfunc::min {*}$sinks]
set latest [tcl::mathfunc::max {*}$sinks]
puts [format "Clock tree at the slow corner: insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, %d delay cells" \
    $earliest $latest [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}] [expr {$latest - $earliest}] $delay_count]
dict for {region tap} $taps {
    lassign $tap x tap gate_tap region_registers
    puts [format "  %-8s %5d free registers, mean %.3f ns" $region [llength $region_registers] [mean_arrival $region_registers]]
}
report_clock_skew

finish_stage 6_clock_tree {
    check_placement
}
