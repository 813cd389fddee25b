ECO rehearsal on run g7
=======================

Run g7 (commit ``4ad0f3e``) is the rebuild with the sorter loop's reserve at
1.73 ns and wire RC per corner. Its RTL is g6's, so ECO 1 applies unchanged.
ECO 2 was tried in a new form, with each cleared alpha bit held by a kit cell.
Both ran on a copy of g7's global-route database with ``flow/eco.tcl`` on 4
threads and ``ECO_ROUTE_ROUNDS=0``, so the changed nets have global routes
only.

Every slack below is against the full period, with global-route parasitics at
ss_100C_1v60 and the propagated clock, read from the written database by
``eco/stage_slack.tcl``. Read that way, g7 itself gives setup -0.121 ns (TNS
-0.33 ns) and hold +0.039 ns, the latter at ff on a scan input. The other
paths in the tables (the threshold's registers, ``pix_ready``, the walker,
hold by corner and the count of failing endpoints) were read in the same
setting with ``find_timing_paths``, in a session of our own that is not kept.

ECO 1, the tie-break
--------------------

The patched tree was synthesized with ``make eco1-synth`` (74,567 cells) and
the patch run as on g6::

    ECO=eco1 ECO_START=build/rast_top/7_global_route.odb ECO_ROUTE_ROUNDS=0 \
        ECO_PREFER=u_edge_sort.first_wins openroad -exit -no_init -threads 4 flow/eco.tcl

::

    endpoints: 13229 in the target, 80 differ, 0 only in the target, 0 only in the start
    round 0: u_edge_sort.first_wins takes eco1_net_6 (target net, 3 cells), 452 values fixed
    ABC: the patched start and the target are equivalent at 13229 endpoints
    patch: 3 new cells (0 flops), 1 pins rewired, 2 dead cells removed, 0 flops put on scan chains
    ECO eco1: 5 cells added (2 by repair), 0 start cells moved, 2 removed

The patch is g6's: an ``inv_1`` on reader 0's up bit, an ``o21ai_0`` with
reader 1's up bit and ``top_equal``, and a ``nand3_1`` into the loop's
``o21ai_4`` (``_070634_``). The ``or2_4`` ``u_join`` and the less-than's last
``nand2`` (``_073211_``) go. This time ``repair_design`` put two buffers on
``top_equal`` for slew and capacitance (a ``dlymetal6s2s_1`` and a
``clkbuf_2``), and hold repair added nothing.

=====================================  ==========  ==========
Loop endpoints (``u_edge_sort.``)      g7 (ns)     ECO 1 (ns)
=====================================  ==========  ==========
``g_reader*.u_reader.occupancy*``      +1.674      +0.064
``m_rec*``                             +1.700      +0.090
``g_reader*.u_reader.stored*``         +1.713      +0.103
``left_second*``                       +1.725      +0.116
``g_reader*.u_reader.read_slot*``      +1.758      +0.148
``left_first*``                        +1.870      +0.260
=====================================  ==========  ==========

The loop loses 1.674 - 0.064 = 1.61 ns, 0.18 ns more than on g6 and 0.12 ns
less than the reserve of 1.73 ns. Nothing else moved: setup stays at -0.121
ns, hold at +0.039 ns and resolve's alpha stage at +3.273 ns. On g7 the loop
itself holds only +1.674 ns, 0.056 ns inside its reserve.

The worst path now reaches the patch through ``top_equal``, not through the
up bits as on g6::

   10.157  _073213_/Y (nor4_1)           last gate of the equality
   10.584  wire3580/X (dlymetal6s2s_1)   repair buffer
   10.901  wire3579/X (clkbuf_2)         repair buffer
   11.268  eco1_cell_2/Y (o21ai_0)
   12.361  eco1_cell_1/Y (nand3_1)       40 fF, 0.98 ns slew
   13.044  _070634_/Y (o21ai_4)
   15.252  g_reader[1].u_reader.occupancy[1]/D, slack +0.064

The equality's ``nor4_1`` stands about 140 um from the patch's ``o21ai_0``,
and the two repair buffers on that wire take 0.74 ns, one of them a delay
cell. The ``nand3_1`` again drives its wire to the ``o21ai_4`` with a slow
edge (1.09 ns).

ECO 2, the threshold
--------------------

On g6 the masks had no net of their own in the patched netlist, because
synthesis merged them into the word queue's slot multiplexers. The source
patch now clears each of the 48 low alpha bits with a kit ``and2_2``
(``u_resolve.g_threshold[*].g_mask[*].u_mask``) on the buffered clipped alpha
and the pixel's ``kept``. Synthesis of the patched tree (``make eco2-synth``)
gives 74,936 cells. The queue's delay-mapped cone grows from 1,754 to 1,958
cells and still holds the alpha adders, and each mask drives a named net. The
bench passes on the patched tree (13 of 13 items, ``+test=threshold`` with 10
paths, 722 beats and 4,712 cycles).

ECO 2 started from ECO 1's database, with ``ECO_PAIRS=1`` as on g6::

    ECO=eco2 ECO_START=build/eco1/eco1.odb ECO_ROUTE_ROUNDS=0 ECO_PAIRS=1 \
        openroad -exit -no_init -threads 4 flow/eco.tcl

The first run stopped while the new flops were hung on the clock::

    Error: eco.tcl, 251 eco: no clock leaf below clk for u_resolve.stage3_threshold[3]$_DFF_P_

g7's tree has ``clkdlybuf4s50`` delay cells between its taps and the leaf
buffers (``clk_delay_2`` above the lanes tap's tree, for example), and
``eco_clock`` walked down through clock buffers and inverters alone. Before
commit ``ed7d1d6`` it stopped at the first net that fed a clock gate, so the
gap did not show. The walk now passes the delay cells as well, and the patch
that the first run had found was applied again with ``ECO_REUSE_PATCH=1``.
The search, then the count of the second run::

    pair 0: u_resolve.alpha[42] takes eco2_net_160 for n783 (38 cells), 2833 values fixed
    ...
    pair 7: u_resolve.alpha[58] takes eco2_net_420 for n703 (39 cells), 1481 values fixed
    pair 8: u_resolve.g_queue[3].next[73] takes eco2_net_442 for n394 (102 cells), 1786 values fixed
    copied cone: u_resolve.g_queue[0].slot_entry[0]/D      (164 such lines)
    ABC: the patched start and the target are equivalent at 13283 endpoints
    patch: 540 new cells (48 flops), 176 pins rewired, 367 dead cells removed, 48 flops put on scan chains
    ECO eco2: 601 cells added (61 by repair), 0 start cells moved, 368 removed
    Error: eco.tcl, 354 ECO eco2 adds or moves 601 cells, more than 250

It was then run once more with ``ECO_CELL_LIMIT=100000`` to read the timing.
Repair stopped in ``repair_design`` (``RSZ-3006`` on ``u_resolve.alpha[31]``,
whose other loads are start cells), and its setup step added 36 buffers and
sized 31 cells. Hold repair added 14 delay cells. By its own placement
estimate repair ended at -0.070 ns.

===============================================  =========  ==========
Figure                                           ECO 1      ECO 2
===============================================  =========  ==========
Cells added (by repair)                          5 (2)      601 (61)
Start cells moved                                0          0
Flops added                                      0          48
Removed, of them ECO hook buffers                2, 0       368, 40
Sorter loop                                      +0.064     +0.064
Alpha stage, ``stage4_*`` to the queue entries   +3.273     -2.746
Threshold register to the queue entries                     -0.516
Descriptor to ``stage2_threshold``                          +1.804
From ``pix_ready``                               +0.371     +0.541
Band walker to the lanes                         +0.049     +0.049
Worst setup (TNS)                                -0.121     -2.746
                                                 (-0.33)    (-45.6)
Endpoints below zero                             10         80
Worst hold at ss, at ff                          +0.172,    +0.122,
                                                 +0.039     +0.011
===============================================  =========  ==========

ECO 2 misses the limit of 250 cells by 351, and the alpha stage loses 6.02
ns, 3.52 ns more than its reserve of 2.5 ns. The threshold's flops hang on
leaves that feed flops only, and hold stays positive. The drop at ff from
+0.039 to +0.011 ns is on the same scan-input path, whose launch latency
moved from 1.620 to 1.591 ns, and was not traced further.

Why the masks did not pair
--------------------------

The masks now have their nets, and the first eight pairs find them, but only
one mask in each pixel pairs. For each masked net, ``pairable`` in
``scripts/eco_netlist.py`` returns the first start net with the same value
when the threshold is 0, and it prefers a net driven by a gate to one driven
by a buffer. That is the adder's output ``u_resolve.alpha[b]``, ahead of the
hook buffer, not ``u_resolve.clipped_alpha[b]``. The first pair of a pixel
copies the pixel's compare (about 38 cells with the threshold flops), and that
copy reads all eight ``alpha`` nets of the pixel (144 pins of the patch read
``u_resolve.alpha``). The search refuses a pair whose start net a copy already
reads, since rewiring would move the copy's pins too. The other five masks of
each pixel, 40 in all, and ``sent[0]`` therefore come in as copied cones of
the slot multiplexers, 41 bits in each of the four slots. That is 164 cones
and 329 of the patch's ``nand2_1`` cells. Their hook buffers lose their loads
and go with the base's multiplexers.

The rest of the patch is what the change needs: 48 flops, the 48 masks, and
about 115 cells for the eight compares, the least value, the sent bits and
the descriptor queue's read multiplexer. If ``pairable`` passed over a
start net that a copy already reads and took the next one of the same value
(``clipped_alpha[b]``, whose loads are the slot multiplexers), all 48 masks
would pair and the copied cones would go. That leaves about 210 patch cells
before repair. Repair added 61 cells to this patch, so the margin under 250
would be small, and the figure is an estimate. This is a change to the flow,
and it was not made here.

The worst path
--------------

::

    5.995  u_resolve.stage4_folded[72]$_DFF_P_/Q
    8.944  _062245_/Y (nand2_1)          alpha adder, 13 gates
   11.234  _062246_/Y (nor2_2)           adder's last gate, 170 fF, 2.87 ns slew
   12.648  eco2_cell_137/Y (inv_1)       compare of pixel 5, six gates, 3.52 ns
   14.756  eco2_cell_2/Y (nand2_1)       kept[5], 7 loads
   16.025  eco2_cell_1/X (and2_2)        mask of bit 42, 157 fF
   16.920  wire582/X (buf_6)             g7's repeater beside the adder
   17.447  u_resolve.g_clipped[42].u_buffer/X
   17.956  g_queue[0].slot_entry[42]/D, slack -2.746

The adder's gates arrive at about 8.95 ns, as on g7. There the last gate of
bit 43 (``_062246_``) drove a ``clkbuf_8`` beside it in 0.18 ns. That buffer
went with the swept hooks, and the ``nor2_2`` now drives the compare copy and a mask about 430 um to
the south (2909, 653 um, from 3058, 1083 um), which takes 2.29 ns. Repair
may not size or buffer the base's gate. The compare then takes 3.52 ns, 1.41
ns of it in its first inverter behind the 2.87 ns edge. The mask of bit 42 was
paired on the adder's output, so it sits ahead of g7's own repeater
``wire582``, which stands beside the adder and drove the long wire south to
the hook buffer. The mask therefore drives 157 fF back north to that repeater
and the repeater drives the wire south again, 2.16 ns for the two. The hook
buffer and the slot multiplexer beside the queue add 1.04 ns. The path thus
runs south, north and south over about 430 um each time, because the compare
and masks are placed at the mean of their pins and the threshold's flops pull
them to the south-west.

Those flops are placed by the same rule along the strip. The descriptor
queue's 24 stay in ``u_seg_input`` at the west end, and the read stages are
spread east from it (``stage2_threshold`` at x 666 to 897 um,
``stage3_threshold`` at 1,159 to 1,633 um, ``stage4_threshold`` at 1,663 to
2,335 um), while pixel 5's compare lies at x 2,785 to 2,970 um. Each
``stage4_threshold`` output then drives a wire of about 121 fF (2.09 ns from
clock to output), which gives the -0.516 ns from the threshold register. The
base spreads the fill rule's own stage registers the same way
(``stage2_even_odd`` at x 271 um, ``stage3_even_odd`` at 1,131 um).

Read with placement estimates, as repair reads it, the same database gives
-0.114 ns on the alpha stage and -0.372 ns overall, with 101 fF on the
``nor2_2``. The other 2.6 ns come with the global routes of the changed nets,
which repair does not see.

What did not run
----------------

* Any change to the pairing in ``scripts/eco_netlist.py`` or to the
  placement of the threshold's flops, so the figures above are for the patch
  as the search finds it today.
* Detailed routing, extraction, antenna repair, GDS and ``signoff run`` of
  either ECO. The figures rest on global-route parasitics.
* The bench of ECO 1's tree, which the ECO 2 source change does not touch,
  and the base tree with either patch.
* The scan flush and the gate-level bench of either ECO netlist, and
  ``scripts/eco_reserve.tcl`` on either database.
