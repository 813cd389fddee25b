The list array with the planned clock tree: placement p12, tree t4, global route g3
===================================================================================

This is the first run of the revised flow from synthesis to global route, at
commit ``904dcca``: the netlist mapped by register cone (run s1, -8.5% on the
gated units), the list placed as a bit-sliced array with a fence around the
list and the walker during global placement (``runs/a.rst``), padding only on
the two ECO stages, the clock tree of ``flow/cts.tcl`` with its inverter trunk
and matched taps (``runs/t2.rst``), and the reset tree. It stops at global
route, because detailed routing needs a route without overflow and setup
within 0.3 ns, and this one has neither.

Run p10 (commit ``fa3e47d``, the array of commit ``b855a45``) is the same
flow before the array was cut back to end at the list split, and run p11 was
stopped when the split came in.

.. image:: placed_g3.png
   :width: 100%

The picture is the globally routed database of g3, drawn by unit: the sort
units green, the list blue with its array registers dark, the walker cyan,
the lanes red, resolve yellow, the accumulator purple and the macros grey.

Results
-------

=========================================  ==============  ==============  ============
Figure                                     f1 (commit      p12, t4, g3     Bound
                                           ``9b4aad4``)    (``904dcca``)
=========================================  ==============  ==============  ============
Synthesized cells                          97,232          74,899          none set
Placed setup WNS, TNS (ns)                 0.00, 0.00      -0.13, -0.21    -0.57 WNS
Insertion delay at ss, placement (ns)      5.0 to 6.7      4.01 to 4.51    3.0
Skew at ss, placement (ns)                 1.644           0.498           0.25
Skew at ss, global-route wires (ns)        n/a             0.576           0.25
Hold WNS after the tree (ns)               0.05            0.05            0
Global-route overflow (gcells)             8,785           315             0
Global-route setup WNS (ns)                -5.81           -1.90           -0.3
Antenna nets at global route               802             392             0
=========================================  ==============  ==============  ============

The overflow is down by a factor of 28. What is left lies on met3 (76) and
met4 (236), in the list's entry columns and at the pins of the north CRB
macros::

    met1            387163        182057           47.02%             1 /  0 /  1
    met2            397330        187429           47.17%             0 /  1 /  2
    met3            282772        107731           38.10%             2 /  1 / 76
    met4            180980         45535           25.16%             1 /  3 / 236
    Total          1248245        522752           41.88%             4 /  5 / 315

The area budget passes after placement (run p10: list 0.502, lanes 0.495
against 0.50 and 0.60) and fails after the tree, whose buffers take the list
region to 0.543. The cut count fails on the entry columns, with 75 nets on
61.6 tracks at the worst horizontal cut of entry 8 (ratio 1.218). That is the
crowding the router reports: each entry's selects run the full column height
as buffer trees, about 90 to 160 nets a cut where the review had assumed 20.

Setup with global-route wires is -1.90 ns, 496 of the 1,000 worst endpoints
in the list (the entries' step paths, from ``edge_q[93]`` to ``piece_q``),
about 100 in each lane and 34 in the walker. One path, from resolve's head
entry to ``scan_out[5]``, took the ECO reserve meant for register paths
(-1.85 ns). The reserve constraint now holds register-to-register paths only
(commit ``b95eeb4``), and the flow was started again from synthesis with it
(run g4, below).

What failed or was not run
--------------------------

* Detailed routing did not start: the route gate refused the overflow and the
  setup slack, as it should.
* No repair with global-route parasitics and no antenna repair ran
  (``route_repair`` and ``antenna_rounds`` stay 0). With the overflow this
  low, the next run should switch both on.
* The clock misses its aims: skew 0.576 ns against 0.25 and insertion up to
  4.51 ns against 3.0. Nothing was extracted.
* The ECO reserves after the tree: the sorter loop keeps +0.01 ns beyond its
  1.5 ns (``scripts/eco_reserve.tcl`` on the tree database of p12), and the
  resolve head +3.93 ns beyond its 2.5 ns.

Run g4: thirty congestion rounds and repair at global route
------------------------------------------------------------

With the reserve on register paths only, synthesis to the tree gave the same
placement and tree (p13: placed WNS -0.13 ns; tree insertion 4.013 to
4.511 ns, skew 0.498 ns at placement, 239 delay cells; setup -0.02 ns and hold
+0.05 ns after the tree's repair). On t4's tree database, thirty congestion
rounds in place of ten removed the last 315 gcells, and halving the met3 and
met4 reserve as well gave no overflow either but 0.3 ns worse setup (trials on
scratch copies). Repair with global-route parasitics then ran inside one
incremental route, with the router tracking changes from before the first
repair, and the whole stage took 17 minutes on 8 threads. Run g4 is that stage in the flow
(commit ``933724b``):

=========================================  ==============  ==============
Figure                                     g3              g4
=========================================  ==============  ==============
Global-route overflow (gcells)             315             0
Setup WNS with global-route wires (ns)     -1.90           -0.40
Setup TNS (ns)                             -908            -4.8
Hold WNS (ns)                              -0.02           +0.04
Clock skew at ss, route wires (ns)         0.576           0.713
Antenna nets                               392             403
=========================================  ==============  ==============

The worst paths left are the list entries' step paths (-0.40 ns, 21
endpoints), the sorter (-0.24 ns, 14) and the walker (-0.20 ns, 2). Detailed
routing needs setup within 0.3 ns, so its gate refused to start, and the
block stops at global route in this pass. The first attempt of the g4 stage
stopped at its end with a Tcl error ("ambiguous command name s") after every
report had been written, and the same stage run again from the same tree
database finished without it. Its cause is not traced.
