# ECO reserves, read by the implementation flow only and never by sign-off
#
# The two late changes land on the sorter's compare-and-advance loop and on resolve's
# final stage with the tree and the placement frozen, so both must keep slack for them.
# The tie-break widens the sorter's compare key by one bit, about one more comparator
# level, and needs 1.5 ns. The alpha threshold adds a 6-bit compare on the head entry's
# alpha ahead of the sent flags and needs 2.5 ns. Each group's paths are held to the
# period less its reserve, so that placement, repair and routing leave the slack there.
set period [expr {[get_property [get_clocks clk] period]}]

# Register to register only, because the head entry also ends a scan chain, and its
# path to scan_out has nothing to do with the threshold.
set sorter_loop [get_nets u_edge_sort.first_wins]
set_max_delay [expr {$period - 1.5}] -through $sorter_loop -to [all_registers]

set resolve_head [get_cells {u_resolve.g_queue[0].slot_entry*}]
set_max_delay [expr {$period - 2.5}] -from $resolve_head -to [all_registers]
