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
setting with ``find_timing_paths``, in a separate session that is not kept.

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

ECO 2 with the pairing changed
------------------------------

The pairing in ``scripts/eco_netlist.py`` changed in two ways (commit
``60b6f1e``). Of start nets with equal values, the output of a buffer that the
patched netlist keeps by name (``u_resolve.g_clipped[*].u_buffer``) now ranks
first, so the pairs and the copied logic both take
``u_resolve.clipped_alpha[b]`` and not ``u_resolve.alpha[b]``. A pair may also
take a start net that a copy already reads. The start net keeps its value, so
the copy stays on it and only the start's own loads move to the new net.

The first form kept the refusal and let a refused pair fall back to the next start
net of the same value. With the new order that still paired only 8 masks (540
cells), because the compare copy then reads the buffer outputs, and the other
candidate, the buffer's input, has them in its fan-out. That fallback was not
kept.

ECO 1 was run again as above. Its search finds the same three cells, and the
written DEF and netlist equal the earlier ones::

    round 0: u_edge_sort.first_wins takes eco1_net_6 (target net, 3 cells), 452 values fixed
    ABC: the patched start and the target are equivalent at 13229 endpoints
    ECO eco1: 5 cells added (2 by repair), 0 start cells moved, 2 removed

ECO 2 then ran from ECO 1's database with the command above
(``ECO_PAIRS=1 ECO_ROUTE_ROUNDS=0``, 4 threads), first with the limit of 250
cells::

    pair 0: u_resolve.clipped_alpha[42] takes eco2_net_160 for n783 (38 cells), 2833 values fixed
    pair 1: u_resolve.clipped_alpha[41] takes eco2_net_162 for n788 (38 cells), 2588 values fixed
    ...
    pair 39: u_resolve.g_queue[3].next[73] takes eco2_net_504 for n394 (102 cells), 1786 values fixed
    ...
    pair 48: u_resolve.clipped_alpha[45] takes eco2_net_522 for n766 (38 cells), 153 values fixed
    round 2: net1260 takes eco2_net_524 (target net, 1 cells), 311 values fixed
    round 3: net1168 takes eco2_net_526 (target net, 1 cells), 31 values fixed
    ABC: the patched start and the target are equivalent at 13283 endpoints
    patch: 287 new cells (48 flops), 200 pins rewired, 38 dead cells removed, 48 flops put on scan chains
    ECO eco2: 314 cells added (27 by repair), 0 start cells moved, 40 removed
    Error: eco.tcl, 354 ECO eco2 adds or moves 314 cells, more than 250

All 48 masks now pair on the hook buffers' outputs, no slot multiplexer is
copied and no hook buffer is removed. The flow stopped at the limit, as it
must, and was run again with ``ECO_REUSE_PATCH=1 ECO_CELL_LIMIT=100000`` to
read the timing. Repair again stopped in ``repair_design`` (``RSZ-3006`` on
``u_resolve.stage4_visible[4]``), after six wire buffers. Its setup step
inserted 8 buffers and sized 47 cells, and hold repair inserted 13 delay
cells.

===============================================  ===============  ===============
Figure                                           ECO 2 before     ECO 2 now
===============================================  ===============  ===============
Patch cells (flops)                              540 (48)         287 (48)
Cells added (by repair)                          601 (61)         314 (27)
Start cells moved                                0                0
Removed, of them ECO hook buffers                368, 40          40, 0
Alpha stage (``eco/stage_slack.tcl``)            -2.746           -0.744
Of it, to the alpha bits                         -2.746           -0.105
Threshold register to the queue entries          -0.516           +0.302
Descriptor to ``stage2_threshold``               +1.804           +5.089
From ``pix_ready``                               +0.541           +0.541
Band walker to the lanes                         +0.049           +0.049
Sorter loop                                      +0.064           +0.067
Worst setup (TNS)                                -2.746 (-45.6)   -0.744 (-3.60)
Endpoints below zero                             80               20
Worst hold at ss, at ff                          +0.122, +0.011   +0.157, +0.011
===============================================  ===============  ===============

On ECO 1's database the same endpoints read +3.273 ns (alpha bits) and
+3.827 ns (sent bits). Of the ten endpoints that ECO 2 adds below zero, seven
are the sent bits of the queue slots (``slot_entry[72]`` and ``[73]``, -0.131
to -0.744 ns) and one is an alpha bit. The other two lie outside resolve
(``u_active_list.g_entry[5].u_piece_gate`` at -0.041 ns and
``u_edge_sort.u_prep.out_data[96]`` at -0.028 ns) and were not traced. Hold at
ff is the same scan input as before (``u_edge_sort.left_first[6]``).

Why it is still over 250 cells
------------------------------

The patch now holds only what the patched netlist has for the change. Its
cells were sorted by the target cone that each was copied from, in a second run
of the search on the same inputs, which gave the same 287 cells:

================================================================  =====
Part                                                              Cells
================================================================  =====
New flops (6 configuration, 24 descriptor queue, 18 read stages)  48
Masks                                                             48
Compares of the eight pixels, with the least value                146
Descriptor queue's read multiplexer                               24
Sent bits                                                         9
Inverters and gates of the search's rounds                        12
Repair (6 wire buffers, 8 setup buffers, 13 hold delay cells)     27
Total                                                             314
================================================================  =====

The compares are large because synthesis maps them inside the word queue's
delay-mapped cone. In the patched netlist each pixel's ``kept`` has 17.5 cells
of its own on average, and 14 more are shared by all eight (the least value
and six buffers on the threshold bits). The estimate of about 210 cells took
115 for the compares, the least value, the sent bits and the read multiplexer,
and these come to 191. The patch alone is therefore 37 cells over the limit
before repair adds anything. Only a smaller compare or fewer new flops in the
patched netlist would bring it under, and both are changes to the patch.

Why the alpha stage misses
--------------------------

The worst path ends at ``sent[0]`` of queue slot 1::

    9.327  _062630_/Y (a21oi_4)               adder's last gate
    9.966  u_resolve.g_clipped[17].u_buffer/X (buf_4)
   12.719  eco2_cell_246/Y (nand2_1)          kept[2], eight compare gates from 10.853
   13.447  eco2_cell_523/Y (inv_1)            round 2's gate, 54 fF
   13.916  wire1310/X (buf_6)                 base repeater
   14.205  wire1309/X (buf_6)                 base repeater
   15.159  _061138_/Y (nand4_2)               base sent[0] gate, 1.02 ns slew
   15.764  g_queue[1].slot_entry[72]/D, slack -0.744

The compare of pixel 2 takes 2.75 ns. Round 2 then joins the pixel's kept
value into the base's sent logic at ``net1260``, in the middle of a chain of
five repeaters (``wire1313`` to ``wire1309``) that carries one input of the
base's ``sent[0]`` gate ``_061138_`` north from (2197, 147 um). The round's
inverter stands at (2796, 519 um), ``wire1310`` at (2580, 468 um) and the
``nand4_2`` at (2838, 560 um), so the signal runs about 220 um west and then
back east, 1.49 ns for the inverter and the two repeaters. The rounds pick
among the nets of such a chain, which all carry one value, in Python's set
order, which follows Python's string hashing and so changes between runs.
With another ``PYTHONHASHSEED`` the search on the same inputs joined the chain
at ``net1262``, two repeaters further south, with the same 287 cells. Joining
at the chain's last net, beside the gate, would save most of the detour. That
was not tried. The flow now runs the search with ``PYTHONHASHSEED=0`` (commit
``f3eeab3``), so that a patch repeats; the figures here come from runs before
that, with the seed unset, and were not taken again with the fixed seed.

The alpha bits miss by 0.105 ns::

   10.631  u_resolve.g_clipped[7].u_buffer/X (buf_2)   164 fF, 0.70 ns slew
   11.973  eco2_cell_313/Y (a211oi_4)                  first compare gate, 1.16 ns slew
   12.705  eco2_cell_282/Y (nand2_8)                   kept[0], 153 fF
   13.939  rebuffer3588/X (buf_2)                      after three buf_12 of repair
   14.422  eco2_cell_517/X (and2_4)                    mask of bit 5
   15.064  g_queue[0].slot_entry[5]/D, slack -0.105

Bits 7 and 6 have no mask, so the hook buffer of bit 7, a ``buf_2``, now
drives the compare beside its slot multiplexers (0.84 ns), and repair may not
size it. From its output the compare takes 2.07 ns, the wire from ``kept[0]``
to the six masks 1.23 ns through repair's four buffers, and the mask 0.48 ns.
The stage loses 3.38 ns on this endpoint and 4.57 ns on the sent bits, against
its reserve of 2.5 ns.

What did not run after the change
---------------------------------

* Detailed routing, extraction, antenna repair, GDS and ``signoff run`` of
  either ECO. The figures rest on global-route parasitics.
* The scan flush and the gate-level bench of the new ECO 2 netlist, and
  ``scripts/eco_reserve.tcl``.
* Any change to where the rounds join a repeater chain, to the patches or to
  the placement of the threshold's flops.
* The table's rows other than the alpha stage, the sorter loop, setup and
  hold were read with ``find_timing_paths`` in a separate session, as
  before, and are not kept.
