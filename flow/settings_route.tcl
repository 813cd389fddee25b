# Felting-RAST routing and fill settings

# Global route
# The stock reserve of 20% on every layer. A reserve of 45% on met1 and 35% on met2 and
# met4 overflowed by 39,038 gcells in the list region (run g1), and the stock reserve by
# 8,436 on the same placement. On the array placement ten congestion rounds left 315
# gcells (run g3) and thirty left none, where halving the met3 and met4 reserve as well
# cost 0.3 ns of setup.
set route_reserve {met1 0.20 met2 0.20 met3 0.20 met4 0.20}
set route_congestion_rounds 30
# Repair with route parasitics, see flow/global_route.tcl
set route_repair 1
# Rounds of it; each after the first runs only while setup is still short, and none
# after one whose incremental route meets the route gate. In run m5
# the second round reached -0.558 ns, its incremental route ended congested, and every
# net routed again read -1.502 ns with no round left to repair it. A third round took
# that to -0.593 ns and its incremental route to -0.704 ns. A fourth reached -0.568 ns,
# but its incremental route overflowed four gcells by one track beside lane 3 and the
# accumulator, and every net routed again read -1.959 ns, so the stage keeps three.
set route_repair_rounds 3
# A round whose incremental route meets the route gate ends the repair. A last round
# whose incremental route ends congested, with every net routed again after it, or
# leaves setup short of the route gate, is followed by one more round, up to this many
# in all (flow/global_route.tcl).
set route_repair_rounds_max 5
# How far the legalizer may move a cell after repair at global route (um, x and y)
set legalize_reach {1000 200}
# Antenna repair by jumpers at global route
set antenna_rounds 3
set antenna_margin 30
# Rounds of diode repair and routing on the routed database
set antenna_rounds_routed 3

# Detailed route
# It starts only from a global route without overflow and with setup at ss, read with
# global-route parasitics, within 5% of the period (-0.57 ns), the bound that placed
# timing already has (specification, Detailed routing). The earlier 0.3 ns was set before
# repair at global route existed; what is left closes in repair with extracted
# parasitics and in the timing-repair stage on the routed database.
set route_gate_setup -0.57

# Fill
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Repair with extracted parasitics
# The kit's OpenRCX rules of each corner, the ones sign-off extracts with. Repair reads
# the slow and fast ones, the hand-off views all three. The platform's single typical set
# read run f4's worst list path 0.5 ns better than sign-off did at ss.
set rcx_rules [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre \
]

# Route after repair on a routed base
# The first repair routes every signal net again from its guides, because routing only
# its changes stalled near 7,000 violations (runs f2, f3, 741 cells changed). The
# timing-repair stage after it changes far fewer cells and routes only their nets, so
# that the wires that repair timed as extracted stay as they are: on f8 it changed 812
# cells (most of them resized or with pins swapped), routed 356 nets again from 12,876
# violations, and ended clean after 22 rounds in 37 minutes.
# The closure stage routed every net again in run f13 after f12's repair, and stalled
# (547 violations after 17 rounds, 800 after 19, the 19th round alone 76 minutes on one
# core), where f7's route of every net ended clean after 23 rounds in 90 minutes. Routing
# only its changes stalled too (runs f10 to f12: 351 to 739 cells, 826 to 1,796 nets,
# 34,155 to 50,692 violations at the start, 647 to 2,568 left after 12 to 15 rounds of up
# to 45 minutes). The stall grew with the nets to route, so the closure stage now routes
# only its changes and changes less (split_edge_stages, routed_margins below). Run f14
# did so: 145 cells, 396 nets, 20,164 violations at the start, and a stall again, in one
# 100 x 150 um window of the list region's met1 (runs/f14.rst).
set reroute_all_stages {9_route_repair}

# Margins of slew and capacitance repair on a routed base, in percent of the limit, for
# each stage (see flow/route_repair.tcl). The closure stage repairs the misses that are
# there, with no margin: at 10% on f8's antenna database repair found 161 slew and 29
# capacitance misses, where sign-off had 62 and 12, and resized 110 cells and added 56
# buffers on 73 nets, each net one more to route.
set routed_margins {
    9_route_repair   {10 10}
    10_timing_repair {10 10}
    12_closure       {0 0}
    13_hold          {0 0}
}

# Whether a stage splits the clock leaves whose edges routing slowed (see
# flow/route_repair.tcl). In the closure stage the split brought sign-off's clock-pin
# slew within its limit for the first time (run f18), and failed hold by up to 0.079 ns
# at ss on walker queue endpoints, because hold repair timed the new leaves before their
# route; the hold stage after it (13_hold) repairs hold on the routed split.
set split_edge_stages {9_route_repair 10_timing_repair 12_closure}

# The stages that repair setup. The hold stage after the closure stage repairs slew,
# capacitance and hold alone, with the closure stage's route extracted, so that it
# changes few cells and sends few nets back to the router.
set routed_setup_stages {9_route_repair 10_timing_repair 12_closure}

# The stages that buffer the drivers of the slew and capacitance misses that
# repair_design leaves as the extraction shows them (repair_routed_electrical in
# flow/common.tcl), and the buffer they use
set routed_electrical_stages {13_hold}
set routed_electrical_buffer sky130_fd_sc_hd__buf_4
# The pass takes the drivers of pins within this share of the design's slew limit too,
# since the route after it lengthens some nets: in run f21 the CRB SRAM address pin
# g_crb[1].u_crb.u_macro/addr0[2] read 1.48 ns before the hold stage and 1.512 ns
# against 1.5 ns after its route, a rise of 2.2%. With 3%, a pin that rises as much
# stays within the limit. On f21's closure database, read without the stage's
# repair_design before it, the search takes 31 drivers with 3% and 25 with 2%.
set routed_electrical_slew_margin 0.03

# Detailed route of the changes on a routed base
# The router stops after this many rounds. Where violations are left, the wires of their
# nets are taken out and those nets routed again, up to route_retries times. In run f9
# the second timing-repair round's route held at 8 to 10 met1 shorts from its 22nd round
# on, each round about 9 minutes on the stubborn tiles, and was stopped after 29.
set route_end_iter 20
set route_retries 3
set route_retry_end_iter 8

# Cells held for setup repair on a routed base (hold_long_net_cells in
# flow/common.tcl): those on clock nets and on routed nets whose pins span more than this
# (um), in the stages listed. f14's closure repair sent 402 nets spanning 44,613 um back
# to the router, 134 of them over 100 um (scripts/route_changes.tcl); with the hold,
# f15's sent 261 nets and 16,366 um, and routed clean in 15 rounds (runs/f15.rst).
set routed_held_span 100
set held_span_stages {12_closure}

# Setup repair on a routed base: rounds of gate sizing, with the extraction read again
# after each (see flow/route_repair.tcl)
set routed_setup_rounds 2
set routed_setup_moves sizeup
set routed_setup_options -skip_pin_swap
