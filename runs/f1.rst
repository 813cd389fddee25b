First full pass to GDS
======================

Run f1 took the frozen RTL (commit ``8e0315a``) from synthesis through the
clock tree, global and detailed routing, fill and a streamed GDS, and then
through the whole sign-off run, to find every remaining miss. The flow is
that of commit ``9b4aad4``, on 8 threads up to the clock tree, 12 for global
route and 14 for detailed route and sign-off. It ran in the knowledge that it would
not come out clean: global route still overflows, and the repairs that need a
clean route are switched off.

RTL freeze
----------

The RTL is frozen at commit ``8e0315a``, the RTL of this run. Its
scan-inserted netlist has 701,070 um2 of standard cells, and 45% utilization
at 3:1 gives the core of 3,282.10 x 1,093.44 um and the die of 3,302.34 x
1,115.20 um that the specification derives (*Outline*). From here on an RTL
change needs a reason from a report, a review row or a failing test, and
coverage runs in CI (100% of lines, 99.5% of branches in this run).

Placement (p3)
--------------

Synthesis, floorplan and scan are unchanged from r3. Global placement at a
target density of 0.555 (``runs/g2.rst``) and two repair passes give WNS
0.00 ns at the slow corner with placement parasitics. The standard cells,
taps included, cover 765,262 um2 after repair, 49.1% of the rows.

Clock tree (t1)
---------------

The tree builder made 1,458 ``clkbuf_16`` buffers, 119 of them delay buffers
that balance the 107 gated branches against the free ones, and the repair
after it added 1,779 hold buffers and resized 506 cells. Timing with placement
parasitics and propagated clocks::

    worst slack max -0.60      (u_active_list -> u_active_list, 8 endpoints)
    worst slack min  0.05
    tns max         -1.24

``scripts/clock_skew.tcl`` on this database (placement parasitics, no OCV
derates):

==============  ===================  =========  ================
Corner          Insertion (ns)       Skew (ns)  Verdict
==============  ===================  =========  ================
ss_100C_1v60    5.015 to 6.659       1.644      FAIL (0.25 aim)
tt_025C_1v80    2.824 to 3.799       0.975      reported
ff_n40C_1v95    1.922 to 2.603       0.681      reported
==============  ===================  =========  ================

The skew comes from the gated branches. The row copy's gate alone feeds 1,216
flops, its branch is several levels deeper than a free one, and the builder
evens them out with chains of delay buffers only coarsely. The clock port also
drives the root about 1.6 mm away through an unbuffered net (1.23 ns, 1.64 ns
of slew at the slow corner).

Two problems were fixed on the way. The builder stopped with CTS-0118 when it
chose ``inv_6`` as a dummy load, so dummy loads are off. Reading the SDC a
second time in the tree's session crashed OpenSTA, so the repair after the tree
runs in a session of its own.

Global route (g3)
-----------------

With the stock reserve, ten rounds and the clock nets' double-spaced rule
removed (with it the router dropped the rule one net at a time and restarted
its rounds for each, for over ten minutes)::

    Layer     Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
    met1        404227  273016     67.54%      7 /  1 /  1636
    met2        397330  249837     62.88%      1 / 11 /  4568
    met3        282772  145918     51.60%      5 /  1 /  1195
    met4        180980   63825     35.27%      1 /  4 /  1386
    Total      1265309  732596     57.90%     14 / 17 /  8785

With route parasitics the slow corner reads WNS -5.81 ns and TNS -4,543 ns,
and the fast corner's hold -0.78 ns. Part of that is slew: nets that fan out
from one register to all four lanes (flat synthesis merged the lanes' equal
valid registers) reach 10 ns of slew along their detoured routes. Repair at
global route did not finish: the incremental route after ``repair_design``
ran single-threaded for over 20 minutes. Antenna repair found 1,411
violations and could not legalize its diodes (DPL-0036). Both are switched off
in this run, and ``check_antennas`` reports 802 nets and 1,135 pins.

Detailed route and GDS
----------------------

The router's first round on 14 threads took about 25 minutes and left 202,388
violations, nearly all in the list region, and the next three brought them to
138,883 (1 h 38 min in all). It was stopped there (``route_rounds``), since the
count fell by about 5% a round. Wire length is 5.25 m, on met1 to met4 only,
with 830,023 vias. Fill placed 152,414 filler cells. The GDS is streamed with
the kit's cell and SRAM layouts (``scripts/stream_gds.py``).

The first sign-off run on this GDS found the five mirrored SRAMs away from
their places in the database. KLayout's DEF reader had looked for the SRAM
LEFs next to the DEF, made them dummy macros of no size, and mirrored them
about the wrong origin. The script now gives the LEFs with full paths and
fails when the DEF names a master that no LEF defines. The run below is on the
GDS streamed again.

.. image:: final_f1.png
   :width: 100%

.. image:: congestion_f1.png
   :width: 100%

The second picture is the global-route overflow of g3 in 10 um bins, white
where there is none and red at the peak of 49. Nearly all of it lies in the
list region and along the centre line into the CRB channel.

Sign-off run
------------

``make signoff`` on 14 threads ran ``signoff run signoff/rast_top.toml`` on
this GDS and database, with extracted parasitics at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95 in both modes. Its first verdict was SIGNOFF FAIL: 21 checks passed, and structure,
routing, antenna, drc, lvs, slack, clocks, electrical and record failed. The
run took 25 minutes.

=============  ======  ===================================================================
Check          Result  Figure
=============  ======  ===================================================================
function       pass    bench, gatesim on the final netlist, coverage (100% of lines,
                       99.5% of branches), mutants (96.7%, 95% in control logic)
logic          pass    size (97,224 cells), equiv, rtl, crossings
structure      fail    pix_data[47:43] are constant; they are reserved and 0 by the
                       specification, now listed under [[allow]] with that reason
placement      pass    cell area 794,588 um2, utilization 75.8% with taps and macros
grid, macros   pass
routing        fail    35,386 router violations, 43,432 wire shorts, no open net
antenna        fail    867 nets
power          pass    115.18 mW at tt_025C_1v80 on the workload (73.17 mW in the
                       SRAMs, an estimate from their views and 5 mW each)
ir             pass    1.15 mV, 0.064% (estimate, from the same power)
drc            fail    20 rules, mostly spacing (m1.2 12,971, m2.2 3,530, m3.2 1,095)
lvs            fail    1,055 shorted nets, 1,173 wires touching SRAM inner met1
corners        pass    parasitics extracted at all three corners
slack          fail    setup -7.32 ns (func, ss), hold -0.89 ns, removal -0.15 ns
clocks         fail    port skew 1.01 ns at ss, clock-pin slew 669 ps at tt
electrical     fail    6,499 slew and 1,078 capacitance misses at ss
sdc and more   pass    sdc, constrained, exceptions, goals
record         fail    no recorded figures yet; the run below records them
=============  ======  ===================================================================

.. image:: ir_vpwr_f1.png
   :width: 100%

The static drop on ``VPWR`` from signoff's ``ir/VPWR.voltage.csv``, worst per
10 um bin, white without a cell pin and red at the peak of 1.1 mV. It is an
estimate, since the SRAM power is only what their views and the 5 mW each
state.

Setup passes at tt (+0.92 ns) and ff (+3.47 ns) in func, and in shift at
every corner (+16.99 ns at ss).

With the reserved bits listed, the run was repeated on the same GDS and
database with ``--record`` (``runs/signoff.csv`` held its figures until run
f2's replaced them). Its
verdict is SIGNOFF OPEN: 22 checks pass, and routing, antenna, drc, lvs,
slack, clocks and electrical fail with the same figures, each under a row of
``signoff/pending``.

Worst paths at each corner, from the timing reports of the run:

==============  =====  ==============  =========================================================
Mode, corner    Check  Slack (ns)      Path
==============  =====  ==============  =========================================================
func ss         setup  -7.320          ``u_active_list.ordering`` to ``g_entry[0].u_piece_gate``
func ss         hold   -0.888          ``u_edge_setup.out_data[23]`` to a sort SRAM ``din0[23]``
func tt         hold   -0.574          ``u_edge_setup.out_data[23]`` to a sort SRAM ``din0[23]``
func ff         hold   -0.373          ``u_edge_setup.out_data[27]`` to a sort SRAM ``din0[27]``
all corners     rem.   -0.149 (ss)     ``u_reset_sync.stage[1]`` to ``u_seg_input.even_odd``
shift ss        setup  +16.989         met at every corner
shift           hold   as func         the same SRAM data pins
==============  =====  ==============  =========================================================

Setup at tt and ff passes in func. The hold misses at the SRAM data pins come
from the macros' clock pins arriving late on their branch of the tree (the
worst at 8.96 ns, 2.37 ns after its launching register's clock), and the
removal misses from the reset synchronizer's output, which was buffered
before the tree and never repaired with route parasitics.

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout:

=========================  ======  ==============================================
Check                      Result  Figure
=========================  ======  ==============================================
scan flush, final netlist  pass    8 chains, 1,398 or 1,399 flops, 0 mismatches
four-state reset           fail    then pass, see below
clock skew, ss_100C_1v60   fail    2.350 ns, insertion 6.358 to 8.708 ns
clock skew, tt_025C_1v80   info    1.318 ns, insertion 3.472 to 4.790 ns
clock skew, ff_n40C_1v95   info    0.836 ns, insertion 2.205 to 3.041 ns
floorplan rules            pass    utilization, keep-outs, pins, chains, layers
=========================  ======  ==============================================

The skew figures use the signoff run's extracted parasitics and no OCV
derates. The four-state check failed on the final netlist for two reasons of
its own. In zero-delay simulation a netlist with a clock tree races (a flop
behind more clock buffers samples after its neighbour has changed), so no end
beat came out, and ``scan_out`` now carries the last register of each chain,
which need not be reset. The check now gives flops 1 ns from clock to output
for such netlists (``CELL_DELAY="#1"``, as the scan flush does) and leaves
``scan_out`` out once the chains are stitched (``+chains``). It then passes on
the final netlist: 769 clock edges, 3 of 3 end beats, no unknown value. On the
synthesized netlist in CI it runs as before and passes.

What the run calls for
----------------------

No RTL change was made in this pass, and the RTL stays frozen at ``8e0315a``.
The misses come from the layout, and every one stands in ``signoff/pending``:

* the list region still overflows global route (8,785 gcells), so detailed
  routing cannot converge, and every later figure (shorts, opens, LVS, slack,
  slew) follows from that. The next floorplan or RTL step for the list region
  is the main open item;
* the clock tree misses the 0.25 ns aim by a factor of six, and its port net
  is unbuffered;
* repair with route parasitics and antenna repair are switched off until the
  overflow is lower.
