Run g8: the list change through global route (branch ``list-change``)
=====================================================================

After repair with extracted parasitics and the timing-repair stage, f8 still
missed setup by 0.684 ns on the list entries' gate enables and next-state
selects, the paths that the specification's *Detailed routing* rule names as
the reason for the list's microarchitecture change. Two paths set them:

* each entry's compare with its neighbour, then the reduction over every even
  pair (``need_even``), which the odd pairs' swaps waited for, then the entry's
  selects and gate enables;
* every entry's compare with the held head (``head_key``), then the insert
  selects and gate enables.

The change (commit ``137a2d7`` on branch ``list-change``) registers each
entry's compare with the head in the entry (``after_head_q``) and moves it
with the entry's contents, lets a head that loads wait one cycle for its
compares, and alternates the swap passes from a register. It was reviewed
once before it was built (design review rows L1 to L4 on that branch). The
first form also compared every entry with the arriving edge when the head
loaded, and CI's placement of it read -1.87 ns from ``u_edge_sort`` to
``after_head[15]``, as the review had expected, and raised the array density
to 0.537 against 0.520. The reviewed form compares with the head register
alone.

The bench, coverage and mutants pass on it, and the bench's coverage rate
moved from 3.9363 to 3.9361 pixels per cycle. g8 is the reviewed form built by
``make global-route`` on 6 threads:

==============================  ==================  ==================
Stage                           g7 (``4ad0f3e``)    g8 (``75461a2``)
==============================  ==================  ==================
cells after synthesis           74,587              74,497
placed and repaired             -0.03 ns            0.00 ns
array density (limit 0.520)     0.512 to 0.513 (1)  0.512
after the tree's repair         -0.09 ns            -0.06 ns
tree skew, placement wires      0.759 ns            0.771 ns
global route, first round       -0.801 ns           -0.282 ns
global route, end               -0.121 ns           -1.312 ns (TNS -34.7)
overflow                        0                   0
==============================  ==================  ==================

(1) In CI's placements of the RTL before the change; g7's own was not
recorded. ``75461a2`` is the branch's working commit that g8 was built from; ``137a2d7``
has the same RTL, flow and cases. Every floorplan check passes on g8's
placement (4,080 array registers in 16 columns, 39 row groups).

g8 fails the route gate (-0.57 ns). The second repair round at global route
started at -1.300 ns after its reroute and ended there. The worst paths are
the step paths inside entry 1, from ``edge_q[93]`` (``leftward``) to
``piece_q``, and the clock is 1.24 ns later at their start (5.577 ns, behind
the entry's edge gate) than at their end (4.335 ns, behind its piece gate)::

    -1.310  u_active_list.g_entry[1].edge_q[93] -> u_active_list.g_entry[1].piece_q[58]/D
    -0.970  u_active_list.g_entry[0].piece_q[50] -> u_active_list.g_entry[1].after_head_q/D
    -0.960  u_active_list.g_entry[0].piece_q[50] -> u_active_list.g_entry[1].u_piece_gate/GATE

With global-route wires, the first buffer of entry 1's edge-gate tree drives
538 fF on 4 loads (0.80 ns of slew, and 0.82 ns in the next buffer)::

    3.805  u_active_list.g_entry[1].u_edge_gate.u_cell/GCLK
    4.448  clkbuf_0_u_active_list.g_entry[1].edge_gclk/X        538 fF
    5.268  clkbuf_2_1_0_u_active_list.g_entry[1].edge_gclk/X
    5.577  u_active_list.g_entry[1].edge_q[93]/CLK

where the same net of f8's entry 8 piece gate carries 187 fF. These step
paths did not change, and the skew between an entry's two gated groups comes
from the tree, so g8 alone does not show whether the change
helps after routing. The neighbour compare to the selects is now the list's
longest control path (-0.96 ns here). The change stays on its branch until a
rebuild with a tree that holds an entry's gated groups together reaches
routing. g8 was not routed.
