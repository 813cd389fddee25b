Run m6: the sorter's and the walker's deep paths shortened for the route gate
=============================================================================

Run m5's global route ended at -0.704 ns after three repair rounds, short of
the route gate's -0.57 ns on two paths deeper than the rest (``runs/m5.rst``):

* the sorter's ``pass_shift`` to a reader's ``read_count`` (-0.704 ns, 40
  cells): the reader decoded its run's low mask and parity bit from the pass
  shift, made the bank address from them, compared it with the path length
  for its request, and the grant then stepped the count;
* the walker's ``counted`` to ``queue_count`` (-0.59 ns): the queue push
  waits on the test for zero of the span, a sum of the two group parts.

Commit ``7169439`` changes both without changing a cycle:

* The sorter registers the run length (a one-hot word) and the mask of the
  bits below it with the pass shift, as the pass begins, and the readers and
  the pair counts take them from those registers (20 flops). The shift no
  longer passes a shifter on its way to the address.
* The walker finds whether the span is 0 without the sum's carries: for two
  parts, a + b is 0 modulo 2^9 exactly when a ^ b equals (a | b) << 1 modulo
  2^9, since a + b = (a ^ b) + ((a & b) << 1). The identity was checked on
  all 2^18 pairs of 9-bit parts with a one-line Python loop, which is not a
  project check. The sum itself still goes into the queue entry.

At ``7169439`` the function checks (``make ci-function``: bench, coverage and
mutants) passed, with the coverage rate at 3.9363 pixels a cycle, as before.

Run m6 is ``make route`` from a clean clone of ``7169439`` on 12 threads.
Synthesis gave 74,952 cells (75,164 in m5), 11,742 flops (11,723).
Placement read -0.05 ns (TNS -0.07 ns; m5 -0.16 ns) and the tree stage
-0.59 ns (TNS -4.07 ns, hold +0.05 ns), the list's ``head_key`` to an
entry's edge-gate enable at the worst (m5 -0.23 ns).

Global route
------------

m6a, the global route of ``7169439``'s flow (three repair rounds), failed the
route gate at -1.719 ns (TNS -112.3 ns, hold +0.05 ns) without overflow. The
sorter read 0.00 ns and the walker -0.02 ns at their worst, where m5 read
-0.70 and -0.59 ns, so the two changes did what they were for; lane 0 read
-0.20 ns. The loss was the list's, on 160 endpoints: the third round's repair
had reached -0.316 ns, and its incremental route gave one net of the list's
broadcast, ``_016507_`` from the ``o311ai_4`` ``_080022_`` at y = 816 um to
its two loads at y = 550 and 560 um, a route out to x = 1,435 um and back,
about 800 um of wire in the written guides, 0.178 pF and 2.85 ns of slew::

    0.233  10.699 v _080016_/Y (sky130_fd_sc_hd__nand3_2)
    2.472  13.171 ^ _080022_/Y (sky130_fd_sc_hd__o311ai_4)   0.178 pF, slew 2.849 ns
    0.790  13.961 v _081820_/Y (sky130_fd_sc_hd__a21oi_4)
    ...    16.398 ^ wire498/X (sky130_fd_sc_hd__clkbuf_16)    fanout 58
           17.265 ^ u_active_list.g_entry[9].piece_q[36]$_DFF_P_/D   slack -1.620 ns

The stage printed setup after each round's incremental route only from
``dee35ba`` on. Run again with it (m6, the same clone, ``make route``, which
redid global route alone), rounds 2 and 3 started at m6a's figures and
round 3 ended at m6a's -1.719 ns, and the stage ended after five rounds at
-1.031 ns:

=======  ========================================  ==================================
Round    Start, after every net routed again       End, after its incremental route
=======  ========================================  ==================================
1        -2.021 ns (first route, slew repaired)    -2.634 ns
2        -1.684 ns                                 -0.349 ns
3        -1.379 ns                                 -1.719 ns
4        -2.089 ns                                 -0.603 ns
5        -1.080 ns                                 -1.031 ns
=======  ========================================  ==================================

Each round after the first starts from a route of every net, which moves the
list region's nets, so a further round can lose what the one before gained.
``2cefad9`` ends the repair at the first round whose incremental route meets
the route gate, and a last round that is short of it is followed by one more,
up to five.

Run m6b
-------

m6b is ``make route`` on 12 threads from a clean clone of ``2cefad9``, with
m6's synthesis, placement and tree stage copied into its build folder;
``make`` found their stamps current and ran global route first. Its first two
rounds repeated m6's, and the second round's incremental route met the gate,
so the repair ended there: -0.349 ns (TNS -3.82 ns, hold +0.05 ns) without
overflow, after the antenna jumpers. By unit, at the worst:

====================================  ==========  ========
Units                                  WNS (ns)   Failing
====================================  ==========  ========
lane 3                                 -0.350      3
lane 2                                 -0.250      4
walker                                 -0.220      22
list                                   -0.130      11
lane 1                                 -0.070      4
sorter                                 -0.040      1
lane 0                                 -0.010      1
====================================  ==========  ========

(of the 1,000 worst endpoints, ``7_global_route_paths.rpt``).

Detailed route
--------------

``make route`` then routed it in detail on 12 threads: clean after 20 rounds
in 1 h 30 min 35 s, 3,905,218 um of wire and 675,532 vias, 415 nets over the
antenna ratio (the antenna stages come later). Violations by round, as
``scripts/route_rounds.py`` logged them (``8_route_rounds.txt``):

=====  ========  =========  ======  ======  ======  ======
Round  Printed   In report  Sort    List    Lanes   CRB
=====  ========  =========  ======  ======  ======  ======
0      86,311    n/a        n/a     n/a     n/a     n/a
1      64,625    20,215     4,138   12,254  2,500   1,323
3      16,846    16,292     1,876   11,030  1,616   1,770
5      3,087     3,087      172     2,689   48      178
10     315       315        2       313     0       0
15     29        29         0       29      0       0
20     0         0          0       0       0       0
=====  ========  =========  ======  ======  ======  ======

The router printed the first column; the others count the markers of the
round's report, by region. The script marked rounds 1 to 3 as capped: their
reports hold fewer markers than the router printed. No marker lay outside
the four regions in any round.

The repair stage (``make route-repair``, 12 threads) read the route with the
kit's OpenRCX rules at ss, before changing anything:

====================================  ==========
Units, as routed                       WNS (ns)
====================================  ==========
list to walker                         -0.690
list                                   -0.630
walker                                 -0.610
lane 3                                 -0.340
lane 0                                 0.000
lane 1                                 +0.020
sorter                                 +0.110
====================================  ==========

Setup -0.69 ns (TNS -74.8 ns), hold +0.02 ns, where m1 read -0.782 ns and m3
-0.82 ns as routed. The stage then put 2,134 antenna diodes in, repaired 332
slew misses (276 cells resized, 70 buffers on 172 nets), resized 269 cells
for setup and added 39 hold buffers. Its first setup repair round, with the
extraction read again, read -0.64 ns (TNS -29.6 ns); the second changed
nothing, and after repair it read -0.64 ns, hold +0.05 ns (new nets without
wires). It then routed all 81,662 signal nets again from their guides, as
the stage does. That route had 88,062 violations after its first round,
5,777 after the fifth and 702 after the eleventh, falling more slowly than
the detailed route had at the same round (315, round 10 in the table above,
which counts from 0), and it was stopped in its twelfth round after
1 h 22 min, for time. So m6b has no database after its detailed route that a
stage finished, and no sign-off.

``route_m6b.png`` is the routed database, drawn by
``scripts/layout_picture.py`` from its DEF.
