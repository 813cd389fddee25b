# ECO reserves, read by the implementation flow only and never by sign-off
#
# The two late changes land on the sorter's compare-and-advance loop and on resolve's
# alpha stage with the tree and the placement frozen, so both must keep slack for them.
# Each group's paths are held to the period less its reserve, so that placement, repair
# and routing leave the slack there. scripts/eco_reserve.tcl reads the reserves and the
# paths from the variables set here.
set period [expr {[get_property [get_clocks clk] period]}]

# Sorter loop
# The base splits the loop's compare into less and equal, joined in one kit or2, so the
# tie-break replaces that gate and adds one gate to the loop (design review G2). The
# 1.81 ns rehearsed on run g4 was the form that copied the compare beside the base's.
# The split form cost 1.43 ns on run g6, which set the reserve to 1.73 ns, and 1.795 ns
# on run f8's routed base, which is over it. The reserve is therefore that cost plus
# 0.3 ns. Register to register only, because the loop's registers also lie on scan
# chains.
set sorter_loop [get_nets u_edge_sort.first_wins]
set sorter_loop_reserve 2.1
set_max_delay [expr {$period - $sorter_loop_reserve}] -through $sorter_loop -to [all_registers]

# Resolve alpha stage
# The threshold compare lands on each pixel's clipped alpha on the way into the word
# queue, ahead of the sent flags, and needs 2.5 ns. It is held from the stage's registers
# to the queue entries, which keeps it off the path from pix_ready into the output
# register.
set resolve_alpha_stage [get_cells u_resolve.stage4_*]
set resolve_queue [get_cells {u_resolve.g_queue*.slot_entry*}]
set resolve_alpha_reserve 2.5
set_max_delay [expr {$period - $resolve_alpha_reserve}] -from $resolve_alpha_stage -to $resolve_queue
