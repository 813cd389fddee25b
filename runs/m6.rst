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

The repair stage again, and trials s8, d0, x1, x2 and e1
--------------------------------------------------------

``make final`` on 12 threads, in m6b's clone brought to ``c24f7cf`` (its flow
files are those of ``2cefad9``), ran the repair stage again from the start.
Its repair repeated the first run's figures to the last digit: 415 nets over
the antenna ratio and 2,134 diodes, 45 buffers on the 11 leaves of 97
registers on slow edges, 276 cells resized and 70 buffers on 172 nets for slew
and capacitance, 269 cells resized for setup, -0.64 ns (TNS -29.63 ns), 39
hold buffers and hold +0.05 ns. Its route of all 81,662 signal nets ran
rounds 0 to 20, the cap that ``route_end_iter`` sets, in 3 h 38 min, the
rounds from the eleventh on 3 to 23 minutes each, and ended at 167
violations::

    88062 65074 62289 18352 5777 3312 2350 1695 1393 1282 702 490 352 247 237
    206 202 202 180 179 167

156 of the 167 lay in one window of the walker, x 1,650 to 1,760 um and
y 640 to 760 um (145 on met1), and 55 of them named one of the walker's
``outline`` nets. The stage had put 31 of its diodes in that window, 20 of
them on 19 ``outline`` nets; the detailed route stage had left none there.
The retry then routed the 69 nets of the violations again, and its first two
rounds read 803 and 790. The run was stopped there, so m6b still has no
database from a finished stage after routing.

The trials below ran by hand outside ``make``, each from m6b's
``8_route.odb``, in clones of ``9596015`` (s8, d0, x1, x2) and ``c24f7cf``
(e1), whose flow files are those of ``2cefad9``. d0, x1 and x2 ran two
scratch scripts, whose commands ``scripts/antenna_trial.tcl`` now holds in
one; that script was run for d0's count without a margin (d1), and gave
the same 974 diodes, 18 in the window. Its first run ended with an error
on a ``return`` outside a procedure after the count; the script was mended
and run again, clean.

* s8 (3 threads): the antenna stage's commands (``flow/antenna.tcl`` with
  ``ANTENNA_FROM=8_route``), meant to go on through the final stage to a
  sign-off of the route as it stands. The same 2,134 diodes went in, and the
  route of their nets ran rounds 0 to 20 to 38 violations, 37 of them in the
  same window::

      13662 4146 3463 1792 1354 1097 928 792 700 676 601 273 215 198 174 86
      80 80 43 38 38

  The first retry (17 nets) ended at 210 and the second (40 nets) was at 394
  after 8 rounds when s8 was stopped, with no database and no sign-off.
* d0 (2 threads): the diodes that ``repair_antennas`` puts on the same 415
  nets, legalized as the stage does: 2,134 with the ratio margin of 30%, 31
  of them in the window, and 974 without a margin, 18 there.
* x1 (7 threads): the 974 diodes without a margin, their nets routed with up
  to 64 rounds and no retry. Clean after 18 rounds in 41 minutes, with 54
  nets still over the ratio::

      7668 1680 1461 680 439 389 356 329 305 260 155 152 137 66 23 7 7 7 0

  In the report of round 10, 154 of the 155 violations lay in the window.
* x2 (7 threads): the 2,134 diodes with the margin, routed with up to 64
  rounds and no retry, to see whether the rounds past s8's cap clear the
  window. Its counts repeated s8's to round 12 (215), and it was stopped
  there for time, about 10 minutes a round, before the cap, so it shows
  nothing of the rounds past it.
* e1 (3 threads): ECO 1's ``flow/eco.tcl`` with ``eco/eco.mk``'s settings on
  the routed database. The search rewired ``u_edge_sort.first_wins`` to a
  copy of the target's net and removed ``u_join`` and the less-than's last
  three gates (``_073491_``, ``_073492_``, ``_073494_``); ABC proved the
  patched netlist equal to the target at 13,304 endpoints. 6 cells were
  added by the patch and 2 by repair, no start cell moved, and the route was
  clean after three rounds (counts 75, 64, 48 and 0; 16.3 minutes in all). ``flow/eco_routed.tcl`` and
  a sign-off were not run, since the base has no repair stage.
  ``signoff/rast_top_eco1.toml`` names the four removed cells from this run.

Commit ``14b0df4`` changes the repair stage for the next run, in
``flow/route_repair.tcl`` alone, so that the stages through the detailed
route stay current:

* Its route of every net runs the router's whole schedule of 64 rounds, as
  the detailed route stage does. The detailed route stage's routes of every
  net ended clean after 20 rounds in g7, 19 in m1, 27 in m3 and 20 in m6b,
  while this stage's routes with 20 rounds were left at the cap in m3 (63)
  and m6b (167), and the retry made both s8's and m6b's counts larger.
* Its diodes go in without the margin, as in x1; what its route leaves over
  the ratio goes to the antenna stage, which keeps the margin.

Neither change has been run in the stage itself.
