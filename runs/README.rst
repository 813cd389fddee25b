Runs
====

Each run that decided something, with the stage it reached. Timing is the
functional mode at ss_100C_1v60 with 5% derates (10% on the SRAMs), 0.35 ns
setup uncertainty and scan flops, from the flow's own estimate before routing.
Hold, overflow and DRC are given once a run reaches the stage that measures
them.

======  =======  ======================  ========  ======  ========  ========  ========  ======  ==========
Run     Commit   Stage reached           WNS (ns)  TNS     Hold      Overflow  DRC       Cells   Area (um2)
======  =======  ======================  ========  ======  ========  ========  ========  ======  ==========
c1      7071efd  Yosys count, AEL 24     n/a       n/a     n/a       n/a       n/a       75,422  n/a
c2      737aea1  Yosys count, AEL 16     n/a       n/a     n/a       n/a       n/a       65,506  n/a
b1      7071efd  bench                   n/a       n/a     n/a       n/a       n/a       n/a     n/a
b3      737aea1  bench and mutants       n/a       n/a     n/a       n/a       n/a       n/a     n/a
r1      737aea1  placed and repaired     -0.32     -0.96   not run   not run   not run   97,232  701,070
r2      3268a02  placed and repaired     -0.87     -2572   not run   not run   not run   97,232  701,070
r3      b222f19  placed and repaired     -0.005    -0.00   not run   not run   not run   97,232  701,070
g1      b222f19  global route            -4.92     -3922   not run   39,038    not run   97,232  701,070
g2      5733b57  global-route trials     -4.02     -3160   not run   8,436     not run   97,232  701,070
p3      c52978f  placed and repaired     0.00      0.00    not run   7,154     not run   97,232  701,070
t1      c52978f  clock tree, repair      -0.60     -1.24   0.05      n/a       not run   97,232  701,070
f1      9b4aad4  routed, signoff run     -7.32     -8797   -0.89     8,785     138,883   97,232  701,070
s1      c1d4637  synthesis trials        n/a       n/a     n/a       n/a       n/a       74,899  n/a
p4      867aa37  placed and repaired     -0.03     -0.13   not run   not run   not run   70,572  n/a
p5      80b3d45  repair, stopped         -8.46     n/a     not run   not run   not run   63,254  n/a
p6      b397ab1  placed and repaired     -2.91     -2653   not run   not run   not run   65,724  n/a
p7      b6fcedf  placed and repaired     -1.13     -34.2   not run   not run   not run   70,939  n/a
p8      f95b664  placed and repaired     -1.05     n/a     not run   not run   not run   70,898  n/a
p9      6b3fc70  placed and repaired     -1.36     -73.6   not run   not run   not run   71,896  n/a
p10     fa3e47d  array, repaired         -0.03     -0.07   not run   not run   not run   74,899  n/a
t2, t3  68ba361  tree on f1's netlist    -0.05     n/a     0.05      8,147     not run   97,232  701,070
p12     904dcca  array, repaired         -0.13     -0.21   not run   not run   not run   74,899  n/a
g3      904dcca  tree t4, global route   -1.90     -908    -0.02     315       not run   74,899  n/a
g4      933724b  global route, repair    -0.40     -4.8    0.04      0         not run   74,899  n/a
h1, h2  a34f501  g3's tree, repair       -0.36     -4.5    0.05      n/a       not run   74,899  n/a
f2      12eaedd  g4 routed, signoff run  -1.109    -108    0.011     0         0         74,899  n/a
p14     4096291  placed, ECO hooks       -0.06     -0.29   not run   not run   not run   74,612  n/a
g5      063783f  p14's tree, route       -1.32     -341    0.04      0         not run   74,612  n/a
g5a     e49730c  p14's tree, repair      -0.081    -0.26   0.05      0         not run   74,612  n/a
p15     e49730c  placed and repaired     -0.03     -0.08   not run   not run   not run   74,612  n/a
g6      e49730c  p15's tree, route       -0.054    -0.32   0.05      0         not run   74,612  n/a
f3      21c05c5  f2 repaired, locked     -0.271    n/a     0.050     n/a       7,098     74,899  n/a
f4      8467799  g6 routed, signoff run  -1.566    -130.5  0.012     0         0         74,604  n/a
f5      341e658  f4 repaired, signoff    -0.666    -36.6   0.010     0         0         74,604  n/a
p16     4ad0f3e  placed and repaired     -0.03     -0.05   not run   not run   not run   74,587  n/a
g7      4ad0f3e  p16's tree, route       -0.121    -0.49   0.05      0         not run   74,587  n/a
f6      93dc406  f5 timing repair        -0.049    -18.9   0.050     n/a       102       74,604  n/a
f7      90c38eb  g7 repaired, signoff    -1.069    -72.2   0.009     0         0         74,579  n/a
f8      49d93da  f7 stage 10, signoff    -0.684    -23.9   0.038     0         0         74,579  n/a
f9      7427208  f7 repair, leaf split   -0.67     -20.9   -0.01     n/a       0, 8      74,579  n/a
f10     56a36ab  f8 closure, stopped     -0.148    n/a     0.050     n/a       2,794     74,579  n/a
f11     708f407  f8 closure, routing     -0.33     -2.13   0.05      n/a       2,568     74,579  n/a
f12     70186ce  f8 closure, routing     -0.43     -4.97   0.05      n/a       707       74,579  n/a
g8      75461a2  list change, route      -1.312    -34.7   0.05      0         not run   74,497  n/a
f13     c98b717  f8 closure, every net   -0.43     -4.97   0.05      n/a       800       74,579  n/a
f14     1d73a82  f8 closure, changes     -0.43     -4.74   0.05      n/a       281       74,579  n/a
f15     f76a6b0  f8 closure, signoff     -0.578    -13.0   0.040     0         0         74,579  n/a
f17     f32a549  f8 closure, signoff     -0.520    -12.8   0.038     0         0         74,579  n/a
f18     851aa56  f8 closure split, sign  -0.584    -13.2   -0.079    0         0         74,579  n/a
f19     c625ea9  f18 hold, antenna       -0.56     -12.88  0.05      n/a       17        74,579  n/a
f20     60830f8  f18 hold, signoff       -0.581    -12.4   0.042     0         0         74,579  n/a
f21     c5d4be1  f18 hold, signoff       -0.590    -12.6   0.041     0         0         74,579  n/a
m1      c625ea9  make, detailed route    -0.782    -98.9   0.05      0         0         74,681  n/a
m2      0628180  make, global route      -1.192    -82.6   0.05      n/a       not run   74,587  n/a
f22     0628180  f21 closure hold, sign  -0.584    -12.4   0.041     0         0         74,579  n/a
f22e    a043f18  f22 electrical, sign    -0.584    -12.4   0.041     0         0         74,579  n/a
m3      8bbb318  make, detailed route    -0.82     -35.6   -0.01     0         0         74,926  n/a
m4      f26239c  make, tree stage        -0.51     -3.26   0.04      not run   not run   75,164  n/a
t1      62ed2f0  m4 placed, scan tree    -0.16     -1.50   not run   not run   not run   75,164  n/a
m5      dd98836  make, global route      -0.704    -21.6   0.03      0         not run   75,164  n/a
m5r     bb5436c  m5 routed, gate off     not read  n/a     not read  0         not run   75,164  n/a
m6a     7169439  make, global route      -1.719    -112.3  0.05      0         not run   74,952  n/a
m6      dee35ba  m6a's tree, 5 rounds    -1.031    n/a     n/a       0         not run   74,952  n/a
m6b     2cefad9  m6's tree, route        -0.349    -3.82   0.05      0         not run   74,952  n/a
m6b     2cefad9  routed, as routed       -0.69     -74.8   0.02      0         0         74,952  n/a
m6b     c24f7cf  repair again, stopped   -0.64     -29.63  0.05      n/a       790       74,952  n/a
s8      9596015  m6b antenna, stopped    not read  n/a     not read  n/a       394       74,952  n/a
x1      9596015  m6b diodes, no margin   not read  n/a     not read  n/a       0         74,952  n/a
x2      9596015  m6b diodes, stopped     not read  n/a     not read  n/a       215       74,952  n/a
======  =======  ======================  ========  ======  ========  ========  ========  ======  ==========

Cells of r1 are those of the synthesized netlist; its area is the standard-cell
area after scan insertion, which sets the outline.

Records:

* ``m6.rst``: run m6, ``make`` from a clean clone after the sorter's and the
  walker's deepest paths were shortened (m6a, global route failed), the
  global-route rounds read one by one (m6), and m6b, whose repair ends at the
  first round that meets the route gate, through the gate, its detailed
  route and its repair stage, whose route of every net stalled in one
  walker window; trials s8, x1 and x2 route m6b's antenna nets with diodes
  by hand, and e1 runs ECO 1's patch on m6b's route. m6b's second row is
  the repair stage's estimate before its route and that route's count when
  it was stopped in its retry; the trials' DRC figure is the router's last
  count.
* ``m5.rst``: runs m4 and m5, ``make`` from clean clones after the sums were
  widened for windings up to the list depth and ``scan_en`` was timed in
  shift; the scan enable chain that m4 showed, and the tree that replaced it
  (trial t1 on m4's global placement).
* ``r1.rst``: the first placed runs of the whole design (r1 to r3), and how
  the list depth and the row-end flag were settled before them.
* ``g1.rst``: the first global route, which overflows in the list region.
* ``g2.rst``: global-route trials of the track reserve, density and
  routability-driven placement (the g2 line is the best trial on r3's
  placement, p3 the kept placement, its overflow before the clock tree).
* ``f1.rst``: the first full pass, through the clock tree (t1), routing, GDS
  and the whole sign-off run. Its timing is signoff's, with extracted
  parasitics; its hold is the worst of the three corners, its DRC count the
  router's own.
* ``u1.rst``: the area budget and cut count of run f1's placements.
* ``s1.rst``: the area-recovery trials of synthesis and their placements (p4
  to p12), and why the area gate is missed.
* ``a.rst``: the list array attempts a1 to a6 and the baseline b0.
* ``t2.rst``: the planned clock tree and reset tree on run f1's placement
  rebuilt (t2 and t3); its global route (8,147 gcells) is of that placement.
* ``g3.rst``: placement p12 with the array, tree t4 and global route g3, the
  first pass of the revised flow.
* ``clock_g4.rst``: the skew of g4 traced through repair at global route (h1,
  h2 and h3 from g3's tree, h2 with the tree held; its setup is -0.83 ns), the
  reset tree found again (tree t5 on p10's placement), recovery and removal.
* ``eco/trial_g4.rst`` (beside the patches): both ECOs rehearsed on g4's
  database, which led to the split compare and the buffered clipped alpha
  in the RTL.
* ``eco/trial_g7.rst``: both ECOs rehearsed on g7's global route, ECO 2 with
  its masks as kit cells. ECO 1 costs 1.61 ns on the loop (inside 1.73 ns);
  ECO 2 still takes 601 cells, because the script pairs one mask a pixel.
* ``eco/trial_g6.rst``: both ECOs rehearsed again on g6's database, the first
  with that RTL. ECO 1 costs 1.43 ns on the sorter loop, and ECO 2 still
  copies the word queue's multiplexers (658 cells).
* ``f2.rst``: g4's database through detailed routing, the repair with
  extracted parasitics that was stopped, and the sign-off run of the route
  itself. Its timing and hold are the sign-off run's, its DRC count the
  router's (the kit's deck found 7 markers).
* p14 is the placement of the RTL with the ECO hook cells, and g5 its tree
  (reset tree built for 918 loads, insertion 4.12 to 4.68 ns, skew 0.557 ns at
  placement) and global route with jumpers. Setup with global-route wires is
  -1.32 ns, on the enables of the list entries' clock gates (525 endpoints),
  already -0.77 ns after the tree's repair, against -0.02 ns for t4. The
  worst path leaves ``g_entry[10].piece_q[52]`` at 5.70 ns, passes the
  entries' compare, then a chain of eight repair buffers across the array
  (10.73 to 12.98 ns) and five more buffers on one fan-out net, and ends on
  ``g_entry[12]``'s piece gate enable at 15.48 ns, whose clock arrives 0.18 ns
  before the launching register's. The detailed route of g5 would be refused
  by the gate.
* ``f3.rst``: the repair stage on f2's route again, with the unchanged cells
  locked for legalization; its reroute settled near 7,000 violations as f2's
  did. Its timing is repair's own estimate with the SPEF, before the reroute.
* ``f4.rst``: g6's database routed in detail (16 rounds, no violations) and
  signed off as routed. Its timing and hold are the sign-off run's.
* ``f5.rst``: the repair stage on f4's route with sign-off's extraction,
  diodes and a full route, and its sign-off run (setup -0.666 ns, 126
  antenna nets, DRC, LVS and routing clean).
* ``f6.rst``: the timing-repair stage on f5's route; its route had not
  converged when the session ended (102 violations after 23 rounds). Its
  timing is repair's own estimate before that route.
* ``f7.rst``: g7 through the repair stage with the diodes ahead of repair,
  and its sign-off run (setup -1.069 ns, skew 1.097 ns, slew misses 98,
  both ECO reserves held).
* ``f8.rst``: f7's route through the timing-repair stage, which routes only
  what it changed, the antenna stage and sign-off (setup -0.684 ns, no
  antenna net, 62 slew misses); and f9, the timing-repair stage with the
  clock leaves split after routing, whose second round did not finish
  routing. f9's timing is that of its first round, extracted, and its DRC
  figures are its two rounds' routes (the second stopped at 8).
* ``f10.rst``: the closure stage on f8's antenna database (f10 to f12), and
  why repair's own estimate on a routed base read 0.4 ns better than the
  extraction read again. Their timing is repair's estimate (f10) or the
  extraction read again before the route (f11, f12), and their DRC figure is
  the router's count when they were stopped or the session ended.
* ``f13.rst``: the closure stage on f8's antenna database again, with f12's
  repair and a route of every net. Its timing is the extraction read again
  before the route, and its DRC figure the router's count when the session
  ended.
* ``f14.rst``: the closure stage on f8's antenna database, changing less
  (no margins, no leaf split) and routing only its changes, with the router's
  violations written every second round and located. Its timing is the
  extraction read again before the route, and its DRC figure the router's
  count when the session ended.
* ``f15.rst``: why f14's route stalled (its resized cells sent every long
  net on them back to the router), the closure stage with the cells on clock
  nets and long nets held, its route, antenna stage and sign-off (f15), and
  the same with slew and capacitance repair held too (f17) and with the clock
  leaves split (f18, ``851aa56`` with ``12_closure`` among the split stages).
  Their timing and DRC figures are sign-off's.
* ``f19.rst``: the hold stage on f18's closure database (f19), with the
  pass that buffers or sizes up the drivers of the extraction's slew and
  capacitance misses (f20, which sized some up) and buffers them all (f21),
  their sign-off runs, and run m1, ``make`` from a clean clone at
  ``c625ea9`` with the two global-route mends it called for, through a clean
  detailed route. f19's timing is its hold stage's extraction after the route
  and its DRC figure the antenna stage's router count when it was stopped;
  f20's and f21's figures are sign-off's; m1's timing is the repair stage's
  extraction as routed, its hold the tree stage's.
* ``f22.rst``: the hold stage with a 3% slew margin on its pass (f22) and the
  electrical stage after it (f22e), both on f21's closure database, with
  their sign-off runs; run m2, ``make`` from a clean clone, which placed at
  -0.64 ns from a synthesis that did not repeat and stopped in global route
  (GRT-0229), how synthesis was made to repeat, and run m3, ``make`` from a
  clean clone with that synthesis. f22's and f22e's figures are sign-off's;
  m2's timing is its global route's at the start of the second repair round,
  m3's the repair stage's extraction as routed.
* ``eco/run_f7.rst`` and ``eco/run_f8.rst`` (beside the patches): both ECOs
  on the routed bases f7 and f8, with their sign-off runs; on f8, ECO 2 routed
  with every net routed again and signed off twice (both SIGNOFF FAIL).
* ``g8.rst``: the list change of branch ``list-change`` placed and globally
  routed. It fails the route gate on step paths that the tree's skew between
  an entry's gated groups sets, and stays off main.
* ``g7.rst``: the rebuild p16 and g7 with the 1.73 ns reserve and the wire
  RC per corner, gate splitting in the tree stage and repair margins at
  global route, both tried and not kept.
* ``views_f7.rst``: the hand-off views of run f7's database (GDS, LEF, netlists,
  SPEF and Liberty per corner, SDC per mode) and their read-back, with the
  ports' arcs at each corner.
* ``g6.rst``: why g5 lost setup (its repair ran without buffer removal), the
  two repair changes that followed, g5a (g5's tree repaired again) and the
  rebuild p15 and g6, which passes the route gate.
