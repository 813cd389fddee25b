Run g7: the rebuild with the 1.73 ns reserve and wire RC per corner, and gate splitting
=========================================================================================

p16 and g7 are the rebuild from synthesis at commit ``4ad0f3e`` on 8 threads:
the sorter loop's ECO reserve at 1.73 ns, the wire estimates before routing
scaled per corner by the ratio of the kit's extraction rules (run f4's
record), and repair at global route in two rounds. Timing is the flow's own,
at ss with the ECO reserves.

=====================================  ==============  ==============
Stage                                  g6 (e49730c)    g7 (4ad0f3e)
=====================================  ==============  ==============
placed and repaired (p15, p16)         -0.03 ns        -0.03 ns
after the tree's repair                -0.28 ns        -0.09 ns
global route, first repair round       -0.550 ns       -0.801 ns
global route, end                      -0.054 ns       -0.121 ns
TNS at global route                    -0.32 ns        -0.49 ns
hold at global route                   +0.05 ns        +0.05 ns
overflow                               0               0
tree skew at placement estimates       0.384 ns        0.759 ns
=====================================  ==============  ==============

The scaled wire RC reads the rerouted nets slower (-0.801 ns where g6 read
-0.550 ns after the first round), and the second round takes it back to
-0.121 ns. g7 passes the route gate (-0.57 ns, no overflow). At global route
the worst endpoints are the sorter's reader counters (-0.12 ns), the lanes'
squaring stage (-0.03 ns) and one list gate enable (-0.01 ns). The tree
stage's skew by placement estimates rose from 0.384 to 0.759 ns (insertion
3.881 to 4.639 ns, 248 delay cells); its cause was not traced in this run.

Detailed route
--------------

g7 was routed in detail by ``make route`` at ``4ad0f3e`` on 8 threads: no
violations after 20 rounds, 1 h 13 min. Violations by round, the list region
holding most of them from round 3::

    78966 57843 54150 15174 4312 1987 1167 695 552 414 218 135 77 29 6 4 4 4 4 1 0

As routed, with the kit's extraction rules at ss (the repair stage's first
read, run f7), setup is -0.86 ns with TNS -56.7 ns and hold +0.01 ns, against
-1.56 ns and -122.8 ns for g6's route (f4): the estimates that now scale with
the corner leave repair at global route less to miss. The worst paths are the
list entries' gate enables again (195 endpoints, -0.86 ns), then the band
walker's find loop (-0.55 ns). 352 nets break the antenna ratio as routed.

The tree's skew, read by ``scripts/clock_skew.tcl`` at ss with global-route
wires, is 0.939 ns on g7 (registers 4.007 to 4.946 ns) against 0.494 ns on g6
read the same way. The script had stopped on any database without extracted
parasitics since the wire RC per corner (STA-0107, no scene named slow); it
reads one corner's Liberty, and now takes that corner's scale (commit
``4fb81db``).

Two tree-stage runs on 4 threads separate the placement from the wire RC.
p16's placement with the unscaled RC gave 0.703 ns in the stage's own report,
and p15's (g6's) with the scaled RC gave 0.423 ns, against 0.759 and 0.384 ns
for g7 and g6 themselves. So the rise comes with p16's placement, and the
scaled RC adds about 0.05 ns. On p16 the earliest sinks are two lanes-tap
registers (``u_resolve.stage1_overflow``, ``u_accumulator.sum[22]``, 3.881 ns)
and the band walker's free registers on the list tap (3.998 ns), where that
tap's mean is 4.33 ns; the latest are resolve's touched rows (4.639 ns). The
balancing brings each group's mean to the target, so a group's own spread
stays, and on p16 the list tap's 72 free registers spread over about 0.5 ns.
A balance by each leaf's arrival was tried once on p16 (4 threads): after the
group rounds, each clock net that drives registers alone and arrives more than
0.1 ns before the target got the nearest delay cell ahead of its buffer, in up
to six rounds (127 delay cells). Skew rose from 0.759 to 0.975 ns: the
earliest registers (3.858 ns) hang on nets that also drive buffers, which the
rule leaves alone, and the delay cells, chosen by the mean, took some leaves
past the latest group (4.833 ns). It was not kept.

Gate splitting, tried and not kept
----------------------------------

The list entries' gate enables were f5's worst paths (-0.666 ns at ss in
sign-off). Each entry's registers stand in a column about 900 um tall, so the
gate sits at the head of a tree two or three levels deep and takes the clock
1.1 to 1.4 ns before its registers. Copying each gate into several gates, each
with a cluster of nearby registers, would move that depth above the gates,
where the enable does not see it. Five forms were tried on the tree stage
(``flow/cts.tcl``), on g6's placement (trials 1 to 4) and on p16's (trial 5),
4 threads each:

=====  ===============================================  ==========================================
Trial  Form                                             Result
=====  ===============================================  ==========================================
1      copies of at most 16 registers, each with its    555 copies; the gated groups arrived at
       own tree from the tree builder                   4.50 to 4.64 ns before balancing, against
                                                        4.03 to 4.31 ns for g6's tree; stopped
2      the same copies in the strongest gate cell       groups at 4.65 to 5.17 ns before
       (``sdlclkp_4``), driving their registers         balancing and 699 delay cells in the
       directly; gate bins in levels                    first round; stopped
3      trial 2 without balancing                        10,225 registers on a slow edge, 2,849
                                                        bin buffers added
4      copies of at most 32 registers, each driving     groups at 6.8 to 7.8 ns before
       one ``clkbuf_16`` at its registers' centre       balancing: the clusters, cut by count
                                                        alone, spread over hundreds of um
5      copies of at most 32 registers within 200 um,    659 copies and 784 leaf buffers;
       each driving one ``clkbuf_16``                   insertion 4.838 to 5.567 ns, skew
                                                        0.730 ns, 2,156 delay cells (p16's own
                                                        tree: 3.881 to 4.639 ns, 0.759 ns, 248)
=====  ===============================================  ==========================================

A sixth trial kept every gate and gave only the 32 list gates a different
leaf: the gate in the strongest gate cell driving ``clkbuf_16`` bins along its
column (300 um bins, at most 32 registers each) instead of the tree builder's
tree. Measured with placement wires at ss, the earliest register of a list
gate then came 1.175 to 1.363 ns after the gate's clock pin (mean 1.272 ns),
against 1.010 to 1.306 ns (mean 1.162 ns) with p16's own tree: the gate cell
driving a 900 um column is slower than the tree's first buffer.

In trials 1 to 5 the depth does move above the gates, but it is still there: the gate bins
that feed several hundred gates take two or three levels of their own, so
insertion grew by about 0.9 ns. The enable nets fan out to every copy as
well: after trial 5's tree, one band-walker enable drove 28 gate copies
(0.47 pF, 21 ns of slew before repair), and setup repair after the tree
started at -15.6 ns. What the enable gains at the gate, its own buffer tree
would give back. The trials were stopped, and the tree stage is unchanged
apart from listing the macros once in ``free_place`` (commit ``25a6469``).

Repair margins at global route, tried and not kept
--------------------------------------------------

Repair after routing reads the SPEF and cannot buffer (RSZ-0075), so a net
that the route makes longer than global route's estimate stays over its limit:
on f5, two SRAM outputs at 31 and 33 fF against 27.56 fF. Repair at global
route was run again on g7's tree with slew and capacitance margins of 20%
(``repair_design -slew_margin 20 -cap_margin 20``), 4 threads. It found 670
slew and 86 capacitance misses where g7 found 111 and 39, resized 558 cells and
added 252 buffers (g7: 90 and 88), and setup repair then added 381 buffers
and 69 hold buffers; the incremental global route after that round ended
with congestion (GRT-0116), which stops the stage. The margins were dropped.
Three of g7's six capacitance misses at global route are outputs of a CRB
SRAM whose one load, a repair buffer, stands 34 um away; global route reads
about 60 fF there, which repair does not lower.
