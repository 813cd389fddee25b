ECO 1 on runs f15 and f21
=========================

Run f15 (``runs/f15.rst``) is the best routed base: f8's antenna database
through the closure stage and the antenna stage, signed off at -0.578 ns
(SIGNOFF OPEN on slack, clocks and electrical). ECO 1 ran on its final
database by hand with ``eco/eco.mk``'s commands and settings on 8 threads
(``ECO_PREFER=u_edge_sort.first_wins``, ``flow/eco.tcl`` and then
``flow/eco_routed.tcl`` at commit ``f32a549``, whose ECO scripts differ from
``851aa56`` in no command), with the patched tree and its synthesis from
commit ``1d73a82``, whose RTL, patches and synthesis script are those of main.
The revision's GDS and sign-off followed by ``eco/eco.mk``'s rules
(``make -o build/eco1/eco1.gds -o build/eco1/tree/.patched eco1-signoff``).

Patch and route
---------------

The patch is the one of f7 and f8: ``u_edge_sort.u_compare.u_join`` and
``_073211_`` removed, an ``inv_1``, an ``o21ai_0`` and a ``nand3_1`` in their
place, and a ``dlymetal6s2s_1`` and a ``clkbuf_2`` from repair::

    ECO eco1: 5 cells added (2 by repair), 0 start cells moved, 2 removed
    ECO eco1: 7 nets to route again
    ECO eco1: 9.7 minutes

The router's count by round was 37, 7, 8 and 0; ``DRT-1231`` did not appear.
The routed stage read -0.55 ns as routed with its own extraction, found
nothing to repair among the ECO's 5 cells and 12 nets, and no net over the
antenna rule (6.7 minutes).

Slacks by ``eco/stage_slack.tcl`` with each database's own sign-off SPEF, at
ss against the full period (``LOOP_NET=eco1_net_6`` for the patched
database):

=====================================  ==============  ==============
Figure                                 f15             ECO 1
=====================================  ==============  ==============
Sorter loop, to ``occupancy*``         +1.984          +0.273
to ``m_rec*``                          +2.022          +0.308
to ``stored*``                         +2.044          +0.333
Alpha stage                            +3.845          +3.845
Setup (TNS)                            -0.578 (13.0)   -0.578 (13.0)
Hold                                   +0.040          +0.040
=====================================  ==============  ==============

ECO 1 costs 1.711 ns on the loop on f15 (1.795 ns on f8), within the
1.73 ns reserve that f15 was built with and the 2.1 ns reserve that the
specification now sets.

Sign-off
--------

::

    SIGNOFF OPEN rast_top_eco1 (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

``frozen`` passes (the except list allows 2 placement changes) and ``goals``
passes (``eco_cells`` 5). The open classes are the base's, with the same
figures: setup -0.578 ns on 80 endpoints, 21 slew and 7 capacitance pins at
ss and one SRAM output at tt, clock-pin slew 247.95 ps on 18 pins. The
revision's rows of ``runs/signoff.csv`` are this run's.

ECO 2 was not run on f15: on f8 its patch and route of every net took 126
minutes and its routed stage's antenna rounds did not finish in a session
(``eco/run_f8.rst``), more than this session had left after f15's sign-off.
The ``rast_top_eco2`` rows of ``runs/signoff.csv`` stay those of its second
run on f8.

ECO 1 on run f21
----------------

Run f21 (``runs/f19.rst``) is f18's closure database through the hold
stage and the antenna stage, signed off at -0.590 ns with hold and
sign-off's clock checks passing. ECO 1 ran on its final database with the
same commands and settings on 4 threads (``flow/eco.tcl`` and
``flow/eco_routed.tcl`` at ``c5d4be1``, which are those of ``f32a549``;
``flow/common.tcl`` has changed since: ``note_cells`` takes an optional
block, ``net_pin_span`` is shared, comments, and the new
``repair_routed_electrical``, which the ECO scripts do not call), with the patched tree made by ``make
build/eco1/tree/.patched`` at ``c5d4be1`` and the synthesis of the same
patched RTL and synthesis script made at ``c625ea9``. The same patch, the
same 5 cells (2 by repair) and 2 removed cells, 7 nets routed again, the
router's count 36, 7, 8 and 0, no ``DRT-1231`` (14.2 minutes). The routed
stage read -0.56 ns as routed, found nothing to repair among the ECO's 5
cells and 12 nets, and no net over the antenna rule.

=====================================  ==============  ==============
Figure (``eco/stage_slack.tcl``)       f21             ECO 1 on f21
=====================================  ==============  ==============
Sorter loop, to ``occupancy*``         +1.984          +0.270
to ``m_rec*``                          +2.022          +0.305
to ``stored*``                         +2.037          +0.324
Alpha stage                            +3.852          +3.852
Setup (TNS)                            -0.590 (12.57)  -0.590 (12.57)
Hold                                   +0.041          +0.041
=====================================  ==============  ==============

ECO 1 costs 1.714 ns on the loop on f21. Sign-off (``make -o
build/eco1/eco1.gds -o build/eco1/tree/.patched eco1-signoff`` on 4
threads)::

    SIGNOFF FAIL rast_top_eco1 (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: lock, rebuilt, levels, faults, record

``frozen`` passes (2 placement changes allowed) and ``goals`` passes. The
clocks class failed only on its pending row, which nothing failed under.
With that row removed (commit ``484d54d``), the same sign-off again on 4
threads::

    SIGNOFF OPEN rast_top_eco1 (not signed off): 27 passed; open: slack, electrical; not applicable: lock, rebuilt, levels, faults, record
 Slack is the base's. Electrical holds the base's one
slew miss and one capacitance miss of ECO 1's own: ``_073209_/Y``
(``o311ai_1``) at 25.41 fF against 24.73 fF at ss, the sorter gate whose
output now also drives the ECO's ``nand3_1`` (``eco1_cell_1``). The routed
stage repairs the ECO's own cells and nets and found nothing to change
there, and f15's ECO 1 had no such miss; why the same patch loads that net
more on f21 was not traced. The revision's rows of ``runs/signoff.csv`` are
this run's.

The first ECO 1 on f20 (the same commands) errored in sign-off's synthesis
checks, because its patched tree had been made without the tree's own
synthesis output (``build/rast_top/synth.v`` in the tree); ECO 1 was then run
on f21 with it in place.

ECO 1 on f22e
-------------

ECO 1 ran a fifth time on run f22e's base (``runs/f22.rst``), the first with
the electrical stage, with ``flow/eco.tcl`` and ``flow/eco_routed.tcl`` as
they stand since ``484d54d``, on 4 threads, with the patched tree and its
synthesis of f19's run (the RTL, the patches and the synthesis script were
unchanged then). The patch took the same 5 cells (the ``nand3_1``, the
``o21ai_0`` and the ``inv_1`` of the tie-break and 2 of repair) and removed
the two cells that they replace; the route of its changes was clean after 4
rounds (``26 7 8 0``), 10 minutes; the routed stage found nothing to repair
among the 5 cells and 12 nets and no net over the antenna rule (5 minutes).

=====================================  ==============  ==============
Figure (``eco/stage_slack.tcl``)       f22e            ECO 1 on f22e
=====================================  ==============  ==============
Sorter loop, to ``occupancy*``         +1.984          +0.312
to ``m_rec*``                          +2.021          +0.347
to ``stored*``                         +2.037          +0.366
Alpha stage                            +3.854          +3.854
Setup (TNS)                            -0.584 (12.37)  -0.584 (12.37)
Hold                                   +0.041          +0.041
=====================================  ==============  ==============

ECO 1 costs 1.672 ns on the loop on f22e. Its first sign-off (``make -o
build/eco1/eco1.gds -o build/eco1/tree/.patched eco1-signoff`` at
``9e2aca9``) failed only on the pending row of the revision's electrical
class, under which nothing failed: the capacitance miss that ECO 1 had on
f21 (``_073209_/Y``) did not appear. With the row removed (``6ef1762``), the
same sign-off on 7 threads::

    SIGNOFF OPEN rast_top_eco1 (not signed off): 28 passed; open: slack; not applicable: lock, rebuilt, levels, faults, record

``frozen`` and ``goals`` pass (5 cells). Slack is the base's. The
revision's rows of ``runs/signoff.csv`` are this run's. Why the same patch
loaded ``_073209_`` more on f21 than on f15 and f22e was not traced.
