# Read-back of the hand-off views beside a one-instance netlist (scripts/views_check.py)
# VIEWS_CHECK=lef runs in openroad, VIEWS_CHECK=liberty with VIEWS_CORNER in sta.
set views $::env(VIEWS_DIR)
set wrapper $views/check/rast_chip.v

proc fail {message} {
    puts "views_check: FAIL $message"
    exit 1
}

switch $::env(VIEWS_CHECK) {
    lef {
        # Abstract with the kit's LEFs
        set platform_lef $::env(FLOW_HOME)/platforms/sky130hd/lef
        read_lef $platform_lef/sky130_fd_sc_hd.tlef
        read_lef $platform_lef/sky130_fd_sc_hd_merged.lef
        foreach kit_lef [glob build/kit/*.lef] {
            read_lef $kit_lef
        }
        read_lef $views/rast_top.lef
        read_verilog $wrapper
        link_design rast_chip

        set master [[ord::get_db] findMaster rast_top]
        if {$master eq "NULL" || ![$master isBlock]} {
            fail "rast_top.lef gives no block named rast_top"
        }
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        puts [format "LEF rast_top: CLASS BLOCK, %.2f x %.2f um, %d pins" $width $height [llength [$master getMTerms]]]

        # Pins by side and layer
        set sides [dict create]
        foreach mterm [$master getMTerms] {
            set type [$mterm getSigType]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$type in {POWER GROUND}} {
                        set side straps
                    } elseif {$x <= 0.01 * [$master getWidth]} {
                        set side west
                    } elseif {$x >= 0.99 * [$master getWidth]} {
                        set side east
                    } elseif {$y <= 0.01 * [$master getHeight]} {
                        set side south
                    } else {
                        set side north
                    }
                    dict set sides "$type $side $layer" [$mterm getName] 1
                }
            }
        }
        dict for {key names} $sides {
            puts [format "LEF pins %-28s %4d" $key [dict size $names]]
        }
        set instance [[ord::get_db_block] findInst u_block]
        if {$instance eq "NULL" || [[$instance getMaster] getName] ne "rast_top"} {
            fail "the one-instance netlist did not link to the LEF's rast_top"
        }
        set unconnected 0
        foreach iterm [$instance getITerms] {
            if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                incr unconnected
            }
        }
        if {$unconnected} {
            fail "$unconnected signal pins of the LEF's rast_top found no port of the netlist"
        }
        puts "LEF linked: u_block is rast_top, every signal pin connected"
    }
    liberty {
        # Timing model at one corner
        set corner $::env(VIEWS_CORNER)
        read_liberty $views/rast_top_$corner.lib
        read_verilog $wrapper
        link_design rast_chip
        if {[get_cells -quiet u_block] eq "" || [get_property [get_cells u_block] ref_name] ne "rast_top"} {
            fail "the one-instance netlist did not link to rast_top_$corner.lib"
        }

        # The ports' own arcs are read, so the external delays are zero. The clock is
        # propagated, because with an ideal clock OpenSTA takes the model's clock tree delay
        # out of its checks. The clock and the loads are those of the func SDC.
        set source [open $views/rast_top_func.sdc]
        set lines [lsearch -all -inline -regexp [split [read $source] \n] {^(create_clock|set_load -pin_load \S+ \[get_ports \{[a-z])}]
        close $source
        if {![llength [lsearch -all $lines create_clock*]]} {
            fail "no clock in rast_top_func.sdc"
        }
        set port_sdc $views/check/ports_$corner.sdc
        set channel [open $port_sdc w]
        puts $channel [join $lines \n]
        close $channel
        read_sdc $port_sdc
        set_propagated_clock [get_clocks clk]
        set period [get_property [get_clocks clk] period]
        set_input_delay 0 -clock clk [all_inputs -no_clocks]
        set_output_delay 0 -clock clk [all_outputs]

        set count 0
        foreach {delay direction port} {
            max from seg_valid   min from seg_valid
            max from seg_data*   min from seg_data*
            max from pix_ready   min from pix_ready
            max from rst_n
            max to seg_ready     min to seg_ready
            max to pix_valid     min to pix_valid
            max to pix_data*     min to pix_data*
            max to scan_out*
        } {
            set paths [find_timing_paths -path_delay $delay -$direction [get_ports $port]]
            if {![llength $paths]} {
                fail "$corner: no $delay path $direction $port"
            }
            # With zero external delay and uncertainty, the slack gives the arc.
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            if {$direction eq "to"} {
                set arc [list clock-to-output [expr {[get_property [lindex [get_property $path points] end] arrival]}]]
            } elseif {$delay eq "max"} {
                set arc [list setup [expr {$period - $slack}]]
            } else {
                set arc [list hold [expr {-$slack}]]
            }
            puts [format "Path %s %-3s %-10s %-15s %7.3f ns" $corner $delay $port {*}$arc]
            report_checks -path_delay $delay -$direction [get_ports $port] -digits 3
            incr count
        }
        puts "Liberty $corner: linked, $count port paths timed"
    }
    default {
        fail "unknown check $::env(VIEWS_CHECK)"
    }
}
