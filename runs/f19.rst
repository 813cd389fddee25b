Runs f19 to f21: the hold stage after the closure stage
=======================================================

Run f18 (``runs/f15.rst``) split resolve's long clock leaves in the closure
stage and passed sign-off's clock-pin slew for the first time, and failed
hold by up to 0.079 ns at ss on walker queue endpoints, because the closure
stage's hold repair timed the new leaves before their route. Runs f19 to f21
start from f18's closure database (``12_closure.odb``, the closure stage at
``851aa56`` with ``12_closure`` among the split stages, which commit
``c625ea9`` made the flow's setting) and run the new hold stage
(``13_hold``, ``flow/route_repair.tcl``), the antenna stage (now
``14_antenna``), the final views and ``scripts/run_signoff.sh`` by hand with
the Makefile's commands on 7 threads, with ``ROUTE_DRC_STEP=2``.

The hold stage
--------------

The stage reads the closure stage's route extracted and repairs slew,
capacitance and hold alone (``routed_setup_stages`` in
``flow/settings_route.tcl``), with no margin, then legalizes its cells among
the locked others and routes only what changed.

Run f19 (``c625ea9``): as routed, setup -0.56 ns (TNS -13.43 ns) and hold
-0.06 ns; 3 nets over the antenna ratio took 23 diodes; ``repair_design``
found 10 slew and 7 capacitance violations at the slow corner, resized one
cell and counted none left; hold repair found 16 endpoints and added 17
buffers (+0.05 ns by the estimate). 41 cells new, moved or resized, 19 nets
routed again, clean after 19 rounds::

    1567 685 619 456 421 332 283 264 242 195 175 78 27 11 11 11 1 1 0

After the route the stage's own extraction read setup -0.56 ns, hold +0.05
ns, TNS -12.88 ns, with the same slew misses as before it. Its antenna stage
(1 net, 9 diodes) was still routing after 20 rounds and a retry when f19 was
stopped, since f20 had by then passed the same point with the electrical
pass below; f19 has no sign-off.

The electrical pass
-------------------

``repair_design`` with extracted parasitics judges the net that it would
buffer by its own estimate of the wire, shorter than a route that detours,
and counts it repaired without a change. Of sign-off's capacitance misses on
f18, six drivers were already at the largest drive of their function
(``a2111oi_4``, ``a211oi_4``, ``o41ai_4``), each with 2 or 3 loads and 62 to
97 fF of load. Commit ``60830f8`` added ``repair_routed_electrical``
(``flow/common.tcl``): the drivers of the misses that the extraction shows at
the slow corner are sized up to the next drive where the library has one,
and otherwise buffered at their output with a ``buf_4``.

Run f20 (``60830f8``): the pass found 22 pins on 11 drivers, sized 4 up
(three ``o21ai_1`` and an ``a21oi_1`` driving the sorter's SRAM write data)
and buffered 7 (the six complex gates at the largest drive and the CRB SRAM
output ``g_crb[2].u_crb.macro_dout[2]``); ``repair_design`` had resized the
walker's ``nand3b_1`` on ``gather_next[195]`` before it; hold repair as in
f19. 53
cells new, moved or resized, 42 nets routed again, clean after 14 rounds::

    1723 749 673 534 415 407 330 223 205 201 81 47 47 0

After the route: setup -0.55 ns, hold +0.05 ns, TNS -12.07 ns. The antenna
stage: 2 nets, 21 diodes, clean after 6 rounds, then none. Stage times: hold
stage 57 min, antenna stage 18 min.

Sign-off of f20
---------------

``scripts/run_signoff.sh`` at ``60830f8``::

    SIGNOFF FAIL rast_top (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The clocks class fails only on its pending row, which the tool asks to
remove because nothing fails under it: clock-pin slew 135.5 ps at tt
against 150 ps, port-register skew 0.290 ns.

====================  ====================  ====================  ====================
Check                 f15                   f18                   f20
====================  ====================  ====================  ====================
setup at ss           -0.578 ns, 80 ends    -0.584 ns, 81 ends    -0.581 ns, 83 ends
TNS at ss             -13.0 ns              (not read)            -12.4 ns
hold ss, tt, ff       +0.040 ns (worst)     -0.079, -0.054,       +0.140, +0.072,
                                            -0.049 ns             +0.042 ns
slew misses at ss     21 pins               21 pins               8 pins
capacitance at ss     7 pins                8 pins                1 pin
SRAM output, tt       28.11 fF over         over                  within
clock-pin slew, tt    248.0 ps, 18 pins     135.6 ps              135.5 ps
skew at ss (own)      1.094 ns              1.125 ns              1.124 ns
sorter loop (own)     -0.12 ns              -0.12 ns              -0.12 ns
====================  ====================  ====================  ====================

Routing, LVS, DRC and antenna pass; scan flush, four-state reset and the
floorplan (4,755 padded sites free, 65 ECO hooks) pass. The worst setup
path is still the list entry's clock-gate enable
(``u_active_list.head_key[14]`` to ``g_entry[4].u_piece_gate.u_cell/GATE``).

All 8 slew pins and the capacitance pin left are on one net, the output of
``u_edge_setup.out_data[53]`` (106.7 fF against 102.5 fF, 1.557 ns against
1.5 ns). Four of that net's loads, the ``o21ai_1`` that the pass sized up,
sent it back to the router whole, and it came back longer: a sized-up
driver has every net on it routed again, as the closure stage found for
setup repair (``runs/f15.rst``). Commit ``c5d4be1`` therefore buffers every
driver of a miss and sizes none up, so that only the net of the miss goes
back to the router.

Run f21 (``c5d4be1``): the same start, with every driver of a miss buffered.
The pass found 22 pins on 11 drivers and buffered all 11 (the four that f20
sized up among them); ``repair_design`` again resized the walker's
``nand3b_1`` first, and hold repair again added 17 buffers. 52 cells new,
moved or resized, 30 nets routed again (f20: 42), clean after 15 rounds::

    1713 790 651 514 363 339 297 256 247 212 111 49 34 34 0

After the route: setup -0.56 ns, hold +0.05 ns, TNS -12.08 ns, and of the
slew and capacitance misses only one SRAM address pin at 1.51 ns against 1.5
ns (``g_crb[1].u_crb.u_macro/addr0[2]``), whose macro pins sign-off holds to
the SDC's limits instead. Stage time 66 minutes.

Sign-off of f21
---------------

``scripts/run_signoff.sh`` at ``c5d4be1``::

    SIGNOFF FAIL rast_top (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

====================  ====================  ====================
Check                 f20                   f21
====================  ====================  ====================
setup at ss           -0.581 ns, 83 ends    -0.590 ns, 87 ends
TNS at ss             -12.4 ns              -12.6 ns
hold ss, tt, ff       +0.140, +0.072,       +0.139, +0.072,
                      +0.042 ns             +0.041 ns
slew misses at ss     8 pins                1 pin
capacitance at ss     1 pin                 none
clock-pin slew, tt    135.5 ps              135.5 ps
port-register skew    0.290 ns              0.290 ns
skew at ss (own)      1.124 ns              1.124 ns
insertion at ss       (not read)            3.86 to 4.98 ns
sorter loop (own)     -0.12 ns              -0.12 ns
====================  ====================  ====================

The clocks class again failed only on its pending row, which commit
``484d54d`` removed. ``scripts/run_signoff.sh`` ran again on the same
database at ``484d54d``, whose flow and sign-off files differ from
``c5d4be1``'s only in that row and in ``flow/global_route.tcl``::

    SIGNOFF OPEN rast_top (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

with the same figures. The one slew miss is the CRB address pin
``g_crb[1].u_crb.u_macro/addr0[2]`` at 1.512 ns against the SDC's 1.5 ns on
the macro pins: the stage's extraction put it at 1.51 ns only after its own
route, so the pass, which reads the closure route, did not see it. Routing,
LVS, DRC and antenna pass; scan flush, four-state reset and the floorplan
(4,755 padded sites free, 65 ECO hooks) pass; skew and the sorter loop's
reserve fail as on f15. ``eco/stage_slack.tcl`` with sign-off's SPEF: sorter
loop +1.984 ns, alpha stage +3.852 ns. f21 is the base that ECO 1 ran on
(``eco/run_f15.rst``) and that the README's table gives.

Run m1: make from a clean clone
-------------------------------

Run m1 (called r1 in the messages of commits ``8b03392`` and ``4f57006``,
a name that run r1 of ``runs/r1.rst`` already had) is ``make final
THREADS=7`` in a clean clone of main at ``c625ea9``
(the flow of f19) with its build folder empty, the first rebuild with the
2.1 ns loop reserve since the specification set it. Synthesis to the tree
stage took 31 minutes: placed -0.20 ns (TNS -1.99 ns), after the tree stage
-0.16 ns with hold +0.05 ns.

Its global route stopped the flow twice, each time in the incremental route
after the first repair round (349 buffers added and 1,334 cells resized at
-1.683 ns):

* ``[ERROR GRT-0116] Global routing finished with congestion``: the
  incremental route stops the stage where it overflows, so the gate never
  read the figure. Commit ``8b03392`` lets it keep its overflow.
* ``[ERROR EST-0005] Run global_route before estimating parasitics for
  global routing``: a congested incremental route leaves nothing to estimate
  from and writes no congestion report. Commit ``4f57006`` then routes every
  net again with the first route's congestion rounds, the gate takes that
  route's overflow, and repair stops when it is not zero.

With both commits cherry-picked into the clone (branch ``r1-gr``, outside
main, where they are ``8c184da`` and ``05e7956`` with the same changes),
``make`` went on from the global-route stage: the route of every net again
had no overflow, the second repair round started at -0.631 ns, and the gate
read no overflow and -0.468 ns (TNS -5.73 ns), within -0.57 ns. The detailed
route ended clean after 19 rounds in 1 h 57 min, the list region last::

    81438 59663 56082 14852 4203 2018 1156 735 393 339 167 90 52 43 42 42 2 2 2 0

The repair stage read -0.782 ns (TNS -98.9 ns) as routed, and m1 was stopped
in that stage's route of every net, which would have outlasted the session.
Its sorter loop was not read after routing.

What was not run
----------------

f19 has no sign-off. f20's ECO 1 sign-off errored on the patched tree's
synthesis, which was not in its build folder; ECO 1 ran again on f21 with it
there. No margin was tried on the hold stage's electrical search. No run
here was made by ``make`` from a clean checkout through the closure stage.
