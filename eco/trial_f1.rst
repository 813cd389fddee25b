ECO rehearsal on run f1
=======================

Both ECOs were tried on the routed database of run f1 before the base is
routed again. The trial checks the scripts, not the layout: f1's netlist
predates small changes to the base RTL, and its routing stopped with 138,883
violations, so only the ECO's own cells and nets are judged here. ECO 1's
netlist came from ``make eco1-synth`` on the patches of commit ``f6051eb``,
ECO 2's from the two versions of its patch below, and ``flow/eco.tcl`` ran on
4 threads.

ECO 1, the tie-break
--------------------

``scripts/eco_netlist.py`` compared f1's netlist (102,313 cells, dumped from
``final.odb`` after the fill was taken out) with the patched netlist. Of the
12,695 register, port and macro endpoints, 80 differ. One net feeds all of
them: the run-head select that the old 7-bit compare drove. The script
rewired its load to a copy of the new compare, 24 cells, and ABC proved the
patched database equal to the patched netlist at all 12,695 endpoints on the
first attempt::

    round 0: _011473_ takes eco1_net_48 (target net, 24 cells), 452 values fixed
    ABC: the patched start and the target are equivalent at 12695 endpoints
    patch: 24 new cells (0 flops), 1 pins rewired, 2 dead cells removed, 0 flops put on scan chains

Placement legalized the new cells with every start cell locked. Repair, allowed
to touch only the ECO's cells and nets, added 5 buffers and sized 11 cells up.
The count at the end of the flow::

    ECO eco1: 29 cells added (5 by repair), 0 start cells moved, 2 removed

The copied compare reads the run heads through their bank and slot
multiplexers, which it duplicates, so the loop got longer. With placement
parasitics on the database's own clock tree at ss_100C_1v60:

=============================  ==========  ==========
Endpoints                      f1 (ns)     f1 with ECO 1 (ns)
=============================  ==========  ==========
``u_edge_sort.m_rec``          +0.093      -2.027
``u_edge_sort.left_*``         +0.463      -1.664
run readers                    +0.748      -1.372
=============================  ==========  ==========

The tie-break thus costs about 2.1 ns on f1's sorter loop, more than the
1.5 ns that the revised plan reserves there. Repair could not close it with
the start cells held (``RSZ-0062``, 108 endpoints left).

Routing
~~~~~~~

The incremental global route took the 24 changed nets. The first full trial
gave the router one round (``ECO_ROUTE_ROUNDS=1``). It stopped twice with
``DRT-1231`` on reset pins of flops that the ECO did not touch::

    [ERROR DRT-1231] Pin u_resolve.g_touched\[6\].row_bits\[49\]$_DFF_PN0_/RESET_B does not have access point
    ECO eco1: no access to u_resolve.g_touched\[6\].row_bits\[49\]$_DFF_PN0_/RESET_B, routing net1419 again
    [ERROR DRT-1231] Pin u_edge_sort.u_prep.g_engine\[3\].count\[3\]$_DFFE_PN0P_/RESET_B does not have access point

The flow then takes that net's wires out and starts the router again, and the
third attempt ran through with 214,559 violations, nearly all of them f1's own
or on the two reset nets routed again. That run took 28.5 minutes and peaked
at 7.7 GB, close to what one job may take on this machine. It then stopped at
the fill with ``STA-0565`` (``filler_placement requires one positional
argument``), because the script was edited while the run still read it:
OpenROAD reads a script as it goes. Run again without detailed routing
(``ECO_ROUTE_ROUNDS=0``), the flow took 4.3 minutes and 3.2 GB, placed
152,384 fillers against f1's 152,414, and wrote ``eco1.odb``, ``eco1.def``
and ``eco1.v``, which the ECO 2 trial starts from. The scan flush of
``eco1.v`` passed on all eight chains.

ECO 2, the threshold
--------------------

ECO 2 starts from the ECO 1 database above. Two places of the compare were
tried, and neither fits the limit of 250 cells.

**In the alpha stage.** The first patch compared in the stage that scales the
sum to alpha. Of 12,749 endpoints, 200 differed and 54 were new. ABC refuted
three patches and proved the fourth::

    ABC: not equivalent at 3 endpoints; counterexample of 26 cut points
    attempt 0: 367 new cells, not proved
    ...
    ABC: the patched start and the target are equivalent at 12749 endpoints
    patch: 370 new cells (48 flops), 73 pins rewired, 19 dead cells removed, 48 flops put on scan chains

The base netlist had merged the visible bit into the last gates of the alpha
adder, so the patch rebuilt the alpha bits beside them (40 ``xor2`` and 10
``xnor2`` of its 322 gates), and timing into the word queue went from +1.82 ns
to -9.24 ns before repair. With the limit raised for the trial
(``ECO_CELL_LIMIT``), repair brought it to -4.50 ns and added 157 cells::

    ECO eco2: 527 cells added (157 by repair), 0 start cells moved, 21 removed

The scan flush of that netlist failed on two of the eight chains::

    chain 2: 1426 flops expected, 1490 cycles compared, 507 mismatches, the first at shift cycle 1497
    chain 3: 1411 flops expected, 1490 cycles compared, 629 mismatches, the first at shift cycle 1508

The six new configuration flops had taken their reset from
``u_reset_sync.stage[1]``, which equals the reset when ``test_mode`` is low, as
the search and ABC assume, but is itself a scan flop in shift mode. The new
flops were reset while the chains shifted. A new flop now takes a net that
already drives resets. The other six chains, three of them longer by 1 to 4
flops, passed.

**In the stage after the queue.** The patch in ``eco/eco2`` compares there.
Here the compare reads the alpha register's outputs directly, but synthesis
restructured the output stage's multiplexers around the new sent flags, and
the search replaced most of that stage with copies::

    patch: 599 new cells (72 flops), 124 pins rewired, 236 dead cells removed, 72 flops put on scan chains

ABC refuted the first three searches (599, 603 and 597 cells), each on 1 to
4 endpoints, and a search with twelve attempts was stopped there because the
count was already far over the limit. The physical steps were then run on the
first search's patch (``ECO_ATTEMPTS=1``, ``ECO_ALLOW_UNPROVEN=1``) in 10.8
minutes and 3.3 GB::

    ECO eco2: 604 cells added (5 by repair), 0 start cells moved, 239 removed

Repair stopped three times where a net of the ECO drives held start cells
(``RSZ-3006``, ``ODB-0373``, ``RSZ-3009``), and the flow reported each and went
on. The 72 new flops lengthened four chains, by 2, 28, 18 and 24 flops. In the
scan flush the four longer chains and three others passed, and chain 5 failed::

    chain 5: 1399 flops expected, 1490 cycles compared, 152 mismatches, the first at shift cycle 1523

A hold buffer on the chain's hop from ``u_resolve.g_queue[0].slot_entry[0]``
also fed functional logic, and the patch had moved its input to the new
masked alpha bit. A buffer that the patch moves now hands its scan loads back
to the old net. Run again with that change, the flow took 10.5 minutes and
3.4 GB::

    ECO eco2: 608 cells added (9 by repair), 0 start cells moved, 239 removed

and the scan flush of ``eco2.v`` passed on all eight chains, 11,257 scan flops
in chains of 1,398 to 1,426::

    chain 2: 1426 flops expected, 1490 cycles compared, 0 mismatches
    chain 4: 1422 flops expected, 1490 cycles compared, 0 mismatches
    SCAN FLUSH PASS

The changed nets of ECO 2 were routed globally only (``ECO_ROUTE_ROUNDS=0``).

Results
-------

==================================  ===============  ================  ================
Figure                              ECO 1            ECO 2, alpha      ECO 2, after the
                                                     stage             queue (patch)
==================================  ===============  ================  ================
Endpoints that differ or are new    80               200 and 54        74 and 78
Cells of the netlist patch          24               370 (48 flops)    599 (72 flops)
Proved by ABC                       yes, 1st search  yes, 4th search   no, 3 searches
Cells added by the flow             29               527               608
Start cells moved, removed          0, 2             0, 21             0, 239
Worst slack at the ECO's endpoints  -2.03 ns         -4.50 ns          -0.87 ns
(placement parasitics, ss)          (f1: +0.09)      (f1: +1.82)       (f1: +0.55)
Scan flush of the netlist           pass             2 chains fail     pass
Flow time, peak memory              4.3 min, 3.2 GB  3.9 min, 3.3 GB,  10.5 min, 3.4 GB
                                                     patch reused
==================================  ===============  ================  ================

ECO 1's time is without detailed routing. With one round of it the flow took
28.5 minutes and 7.7 GB. ECO 2's worst slack after the queue is on the path
from ``pix_ready`` into ``out_beat``, the output stage's multiplexers that the
patch copied, and the stage into the word queue kept +1.77 ns.

The limit of 250 cells holds for ECO 1 and not for ECO 2 in either place.
ECO 2 needs 72 flops (48 in the alpha stage) before any logic, and the
delay-mapped compare, about 27 cells a pixel in the patched netlist, is
copied as synthesis built it.



What did not run
----------------

* ``signoff run`` of either ECO configuration, on purpose: its checks would
  judge f1's layout, and its equivalence takes hours at this size. ABC's proof
  in the script stands in for the trial, and it failed for ECO 2's patch.
* Detailed routing of ECO 2, a clean detailed route of ECO 1, which f1's
  routing does not allow, and the GDS of either revision.
* The gate-level bench on the ECO netlists, and STA with extracted
  parasitics.
* The ``[frozen]`` check, whose ``except`` list needs the removed gates of the
  run on the real base.
