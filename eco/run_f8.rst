ECO 1 on run f8
===============

ECO 1 ran on run f8's final database (``runs/f8.rst``), the best routed base
so far, which is not signed off. The scripts are those of ``8fff176``, and the
patched tree and its synthesis are the ones of the run on f7
(``eco/run_f7.rst``), since the RTL and the patches have not changed since.
As on f7, the base's database had no stage stamps in its build folder, so the
ECO, its GDS and its sign-off were started by hand with the commands of
``eco/eco.mk``, ``flow/eco.tcl`` on 4 threads and the sign-off on 8. ECO 2 was
not run on f8. On f7 it took 318 cells against the specification's limit of
250 cells, and its
route was stopped unfinished (``eco/run_f7.rst``).

::

    ECO=eco1 ECO_START=build/rast_top/final.odb ECO_PREFER=u_edge_sort.first_wins \
        openroad -exit -no_init -threads 4 flow/eco.tcl

    round 0: u_edge_sort.first_wins takes eco1_net_6 (target net, 3 cells), 452 values fixed
    ABC: the patched start and the target are equivalent at 13229 endpoints
    ECO eco1: 5 cells added (2 by repair), 0 start cells moved, 2 removed
    ECO eco1: 7 nets to route again
    ECO eco1: 10.7 minutes

The patch and its repair are those of f7: an ``inv_1``, an ``o21ai_0`` and a
``nand3_1`` in place of ``u_edge_sort.u_compare.u_join`` and ``_073211_``,
and a ``dlymetal6s2s_1`` and a ``clkbuf_2`` on ``top_equal``. The router's
count by round was 28, 7, 8 and 0, and ``DRT-1231`` did not appear.

Slacks are read by ``eco/stage_slack.tcl`` with each database's own sign-off
SPEF, at ss against the full period (``LOOP_NET=eco1_net_6`` for the patched
database).

=====================================  ==============  ==============
Figure                                 f8              ECO 1
=====================================  ==============  ==============
Cells added (by repair)                                5 (2)
Start cells moved, removed                             0, 2
Router rounds (violations)                             4 (28, 7, 8, 0)
Sorter loop, to ``m_rec*``             +1.935          +0.140
to ``occupancy*``                      +1.961          +0.168
to ``stored*``                         +2.010          +0.217
Alpha stage                            +3.834          +3.834
Setup (TNS)                            -0.684          -0.684
                                       (-23.85)        (-23.85)
Hold                                   +0.038          +0.038
=====================================  ==============  ==============

ECO 1 costs 1.795 ns on the loop here, against 1.654 ns on f7 and the
reserve of 1.73 ns. The loop still closes (+0.140 ns), because f8 kept 0.205 ns
beyond the reserve. By the specification's rule (*ECO reserves*) the reserve
rises to the measured cost plus 0.3 ns when that sum is over it, which now
gives 2.1 ns. The constraint in
``constraints/eco_reserve.sdc`` now holds 2.1 ns, and the next rebuild takes it.
Three placements made with it (``make ci-flow`` on 8 threads from the flow
inputs of ``c85397d``, and CI's rehearsals at ``c85397d`` and ``275da6d``)
read -0.26, +0.02 and -0.05 ns beyond the new reserve with ideal clocks,
within the placed allowance of 5% of the period, with placed setup -0.35,
-0.10 and -0.08 ns. Synthesis does not repeat exactly between clean clones.
None of them has been routed. The worst patched path now
starts at ``u_edge_sort.source``.

Sign-off, from the patched tree::

    SIGNOFF OPEN rast_top_eco1 (not signed off): 26 passed; open: slack, clocks, electrical

The frozen check passes (clock tree, placement, pins and outline without a
change outside the two removed cells) and ``eco_cells`` is 5 against 250.
The open classes are the base's, with the same figures: setup -0.684 ns on
140 endpoints, clock-pin slew 247.95 ps on 18 pins, 62 slew and 12
capacitance misses at ss and one SRAM output at tt. ECO 1 adds no failure of
its own. ``runs/signoff.csv`` holds the revision's figures from this run.
