# ECO on a routed database: the changed registers' cones from the patched netlist,
# with the clock tree, macros and every other cell where they are
source flow/common.tcl
source flow/settings_clock.tcl
source flow/settings_route.tcl

set eco $::env(ECO)
set start $::env(ECO_START)
set eco_out build/$eco
set out $eco_out
file mkdir $eco_out

# Settings
# Detailed routing rounds. The router's default of 64 is right on a clean base. On a
# base that still carries routing violations every round works on all of them, so a
# trial sets ECO_ROUTE_ROUNDS low.
set eco_route_rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 64}]
# The limit of the ECO's goal. A trial may raise it with ECO_CELL_LIMIT to see the
# later steps.
set eco_cell_limit [expr {[info exists ::env(ECO_CELL_LIMIT)] ? $::env(ECO_CELL_LIMIT) : 250}]

read_db $start
read_libraries
set ::clock_tree_built 1

# The block's own constraints only. The ECO reserves hold slack in the base for the
# ECOs, and an ECO that read them would repair its own stage toward the reserve (127
# rebuffers in one ECO 2 trial) where the period is its only limit.
set ::SIGNOFF_MODE $flow_mode
read_sdc constraints/rast_top.sdc
set_wire_parasitics

set block [ord::get_db_block]
set db [ord::get_db]
set start_time [clock seconds]

# Netlist dump for scripts/eco_netlist.py: ports, then each instance with its place
# and its signal pins
proc eco_dump {file} {
    global block
    set channel [open $file w]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
        puts $channel [join [list B [plain_name [$bterm getName]] [[$bterm getNet] getName] [$bterm getIoType]] \t]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        lassign [$inst getOrigin] x y
        set fields [list I [$inst getName] [$master getName] $x $y]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
            lappend fields "[[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
        }
        puts $channel [join $fields \t]
    }
    close $channel
}

# Edits, called by the patch script
set new_cells {}
set dirty_nets {}

# Names as the database keeps them: a flat name (one with the hierarchy's dots) has its
# brackets escaped, as the netlist reader writes them. The patch names new cells as the
# patched synthesis does, with plain brackets, and 48 flops of ECO 2 on f8 kept them
# that way, so that sign-off's extraction named them in a form that its power run could
# not find.
proc eco_db_name {name} {
    if {[string first . $name] < 0 || [string first \\ $name] >= 0} {
        return $name
    }
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc eco_net {name} {
    global block
    odb::dbNet_create $block [eco_db_name $name]
}

proc eco_cell {name master x y} {
    global block db new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] [eco_db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name ($master)"
    }
    $inst setOrigin $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
}

proc eco_find_inst {name} {
    global block
    set inst [$block findInst [eco_db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_find_net {name} {
    global block
    set net [$block findNet [eco_db_name $name]]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_connect {inst_name pin net_name} {
    global dirty_nets
    set iterm [[eco_find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set net [eco_find_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend dirty_nets $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend dirty_nets $net
}

# A buffer chain left without a load goes too, so that a scan hop leaves no dead
# hold buffers behind.
proc eco_remove_unloaded {net} {
    global block
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
        }]
        if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} return
        set upstream [[lindex $inputs 0] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# A new flop takes the scan input of the flop after `after`, and that flop takes the
# new flop's output.
proc eco_scan {flop after following} {
    global dirty_nets
    set after_inst [eco_find_inst $after]
    set following_inst [eco_find_inst $following]
    set flop_inst [eco_find_inst $flop]
    set chain_net [[$after_inst findITerm Q] getNet]
    set old_hop [[$following_inst findITerm SCD] getNet]
    [$following_inst findITerm SCD] disconnect
    [$following_inst findITerm SCD] connect [[$flop_inst findITerm Q] getNet]
    [$flop_inst findITerm SCD] connect $chain_net
    [$flop_inst findITerm SCE] connect [[$after_inst findITerm SCE] getNet]
    lappend dirty_nets $chain_net [[$flop_inst findITerm Q] getNet] [[$after_inst findITerm SCE] getNet]
    if {$old_hop ne $chain_net} {
        eco_remove_unloaded $old_hop
    }
}

# A new flop joins the leaf of the clock tree below its root (the clock port or a clock
# gate's output) that has the register nearest to it, and moves beside that register.
# The walk passes the tree's delay cells as well, because balancing puts clkdlybuf4s
# cells between the taps and their leaf buffers. On ECO 2's second run on f8 each flop
# stayed where its data pins pulled it and joined the leaf whose buffer was nearest: six
# threshold flops hung on one leaf of resolve's stage 4 from up to 600 um away, which
# then drove 348 fF, slewed 368 ps at the registers and held a base path 0.080 ns short
# at tt. Beside a register of the leaf, the flop adds a stub to the leaf's wire, and its
# data nets, which repair may buffer, take the distance instead.
proc eco_clock {flop root_name} {
    global dirty_nets
    set flop_inst [eco_find_inst $flop]
    lassign [$flop_inst getOrigin] x y
    set frontier [list [eco_find_net $root_name]]
    set best {}
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst eq $flop_inst} continue
            set master [$inst getMaster]
            # A clock gate is sequential too, but a net that feeds only gates is no leaf for
            # a free register (the rehearsal on g6 hung new registers on a gates' net).
            if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
                lassign [$inst getOrigin] sx sy
                set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $net $sx $sy]
                }
            } elseif {[regexp {clkbuf|clkinv|clkdlybuf} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
    }
    if {$best eq {}} {
        error "eco: no clock leaf below $root_name for $flop"
    }
    lassign $best distance leaf sx sy
    [$flop_inst findITerm CLK] connect $leaf
    $flop_inst setOrigin $sx $sy
    lappend dirty_nets $leaf
}

proc eco_remove {name} {
    global dirty_nets
    set inst [eco_find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend dirty_nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}

# Fill out, so that the new cells find free sites
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getOrigin]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer reserve} $route_reserve {
    set_global_routing_layer_adjustment $layer $reserve
}
global_route -start_incremental

# Patch
eco_dump $eco_out/start.tsv
set liberty [list $cell_views/lib/sky130_fd_sc_hd__ss_100C_1v60.lib {*}[lmap master $sram_masters {set master $kit_views/$master.lib}]]
# A trial on a database that is not the frozen base may set ECO_ALLOW_UNPROVEN, which
# lets an unproved patch through to test the physical steps, and ECO_ATTEMPTS. The
# sign-off's equivalence check still judges the result.
set engine_options [expr {[info exists ::env(ECO_ALLOW_UNPROVEN)] && $::env(ECO_ALLOW_UNPROVEN) ? "--allow-unproven" : ""}]
if {[info exists ::env(ECO_ATTEMPTS)]} {
    lappend engine_options --attempts $::env(ECO_ATTEMPTS)
}
# ECO_PAIRS first rewires each base net to the new net that takes its place, which
# pays where the patched RTL keeps the base's nets by name (ECO 2's clipped alpha).
if {[info exists ::env(ECO_PAIRS)] && $::env(ECO_PAIRS)} {
    lappend engine_options --pairs
}
# ECO_PREFER names start nets that the search rewires first, such as the sorter's
# kept compare result for ECO 1, so that the change joins the base's logic there.
if {[info exists ::env(ECO_PREFER)]} {
    lappend engine_options --prefer {*}$::env(ECO_PREFER)
}
# ECO_REUSE_PATCH takes the patch of the last run on the same start. The search picks
# among nets of equal value in set order, which follows Python's string hashing: on
# g7, another seed joined ECO 2's sent bits two repeaters further along, so the seed is
# fixed.
if {![info exists ::env(ECO_REUSE_PATCH)] || !$::env(ECO_REUSE_PATCH)} {
    exec env PYTHONHASHSEED=0 python3 scripts/eco_netlist.py --start $eco_out/start.tsv --target $eco_out/synth.v \
        --liberty {*}$liberty --prefix $eco --out $eco_out/patch.tcl {*}$engine_options \
        --chains $eco_out/scan_chains.rpt >@ stdout 2>@ stderr
}
source $eco_out/patch.tcl
global_connect

# Placement
# Every start cell is locked while the new cells are legalized, so that only they move.
set_npc_padding
set locked [lock_known_cells $start_places]
detailed_placement

# Repair of the ECO's own nets
# Everything else is marked dont_touch for the repair, so that it sizes and buffers only
# what the patch made. Cells it adds are placed while the start cells stay locked.
set touched {}
foreach net $dirty_nets {
    dict set touched [$net getName] 1
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set before_repair [llength [$block getInsts]]
# repair_past_held (flow/common.tcl) goes on past nets it cannot buffer.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_past_held repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_past_held repair_timing -setup -setup_margin $setup_margin -max_passes 4
unset_case_analysis [get_ports {scan_en test_mode}]
repair_past_held repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_placement
unlock_cells $locked
global_connect

# Cells added and moved
# New cells are those the start lacks. A start cell counts as moved when its origin
# changed, which the locks should prevent.
set added {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        lappend added $inst
    } elseif {[dict get $start_places $name] ne [$inst getOrigin]} {
        lappend moved $inst
    }
}
set removed [expr {[dict size $start_places] - ([llength [$block getInsts]] - [llength $added])}]
puts [format "ECO %s: %d cells added (%d by repair), %d start cells moved, %d removed" \
    $eco [llength $added] [expr {[llength [$block getInsts]] - $before_repair}] [llength $moved] $removed]
set channel [open $eco_out/changes.txt w]
foreach inst $added {
    puts $channel "added [plain_name [$inst getName]] [[$inst getMaster] getName]"
}
foreach inst $moved {
    puts $channel "moved [plain_name [$inst getName]]"
}
foreach name [dict keys $start_places] {
    if {[$block findInst $name] eq "NULL"} {
        puts $channel "removed [plain_name $name]"
    }
}
close $channel
if {[llength $added] + [llength $moved] > $eco_cell_limit} {
    error "ECO $eco adds or moves [expr {[llength $added] + [llength $moved]}] cells, more than $eco_cell_limit"
}

# Routing of what changed
foreach inst [concat $added $moved] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
            lappend dirty_nets [$iterm getNet]
        }
    }
}
set live_nets {}
foreach net [lsort -unique $dirty_nets] {
    if {![catch {$net getName}]} {
        lappend live_nets $net
    }
}
set rerouted [unroute_nets $live_nets]
puts "ECO $eco: $rerouted nets to route again"
global_route -end_incremental

# An ECO that rewires many nets routes every signal net again from its guides
# (ECO_ROUTE_ALL=1). ECO 2's incremental route on f7 began at 10,249 violations and was
# stopped at 6,862 in its second round, 7.3 GB in; a route of every net from its guides
# ended clean on f8's ECO 1 in 28 rounds (2 hours on 6 threads, 7.7 GB). The guides, the
# placement and the clock tree stay as they are. The base's antenna repair is lost with
# the wires, so diodes follow in flow/eco_routed.tcl.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
    set rerouted [unroute_nets [$block getNets]]
    puts "ECO $eco: routing all $rerouted signal nets again from their guides"
}

# A trial may set ECO_ROUTE_ROUNDS to 0, which leaves the changed nets to global
# routing alone.
# The router can stop on a pin without an access point (DRT-1231) on a net that the
# ECO did not touch, because the wires around the pin block every access. That net's
# wires go too, and the router starts again.
# ROUTE_DRC_STEP writes the violations every that many rounds as well (route_drc_step in
# flow/common.tcl).
set step [route_drc_step]
for {set attempt 1} {$eco_route_rounds > 0} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $eco_out/${eco}_drc.rpt -droute_end_iter $eco_route_rounds -verbose 1 {*}$step} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> blocked_inst blocked_pin]} {
        error "eco: detailed route failed: $message"
    }
    set blocked_net [[[eco_find_inst $blocked_inst] findITerm $blocked_pin] getNet]
    puts "ECO $eco: no access to $blocked_inst/$blocked_pin, routing [$blocked_net getName] again"
    unroute_nets [list $blocked_net]
}
check_antennas -report_file $eco_out/${eco}_antennas.rpt

# Fill and the final views
puts "ECO $eco: fill with [llength $fill_cells] masters: $fill_cells"
filler_placement $fill_cells
global_connect
puts [format "ECO %s: %.1f minutes" $eco [expr {([clock seconds] - $start_time) / 60.0}]]

check_placement
check_supplies
check_macros
write_db $eco_out/$eco.odb
write_def $eco_out/$eco.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $eco_out/$eco.v
