Clock skew through repair at global route
=========================================

Run g4 read 0.713 ns of skew at ss_100C_1v60 with global-route wires, where
run g3 had read 0.576 ns, and the rise was put down to the repair that runs
inside ``flow/global_route.tcl``. This record traces it, holds the clock tree
through every repair, sets the skew check to the specification's bound, and
reads recovery and removal on g4's database. All skew figures come from
``scripts/clock_skew.tcl`` (propagated arrivals over every register and SRAM
clock pin, no OCV derates), with global-route wires unless a row says
otherwise. The flow is that of commit ``12eaedd`` with the changes named below,
on 1 or 2 threads.

Where g4 started
----------------

g4 did not start from g3's tree database. Its tree stage printed the same log
as g3's, and its global-route database holds the same 1,998 tree cells with
the same masters on the same 1,999 clock nets, 11 of them moved by at most
6.9 um. Its repair after the tree was another one, though, since the ECO
reserve constraint had changed in between (408 endpoints repaired in place of
409, 380 cells resized in place of 384), and its global route ran thirty
congestion rounds in place of ten. No database of g4 before its repair was
kept. The 0.576 and 0.713 ns therefore belong to two different routes, and
463 of g4's clock nets are routed otherwise than the same tree routed by g4's
stage before repair.

To split route and repair, g4's global-route stage was run again from g3's
tree database (``6_cts.odb`` of commit ``904dcca``) with the current
constraints, writing the database before repair as well:

=====  ===========================================  ============  ============  ========  ========  ======
Run    Repair at global route                       Skew before   Skew after    Setup     TNS (ns)  Hold
                                                    repair (ns)   repair (ns)   WNS (ns)            (ns)
=====  ===========================================  ============  ============  ========  ========  ======
h1     as in g4                                     0.555         0.559         -0.36     -4.51     +0.05
h2     tree held (``hold_clock_tree``)              0.555         0.555         -0.83     -9.75     +0.05
h3     tree held, registers free to change size     0.555         stopped       stopped   stopped   stopped
=====  ===========================================  ============  ============  ========  ========  ======

The route with thirty rounds lowered the skew of g3's tree from 0.576 to
0.555 ns before any repair, and repair as g4 ran it added 0.004 ns. In h1,
repair moved 12 tree cells (three clock gates among them, and
``clkbuf_3_0__f_u_band_walker.g_copy[4].entry_clk`` the farthest, 8.3 um) and
resized registers on 92 leaf nets. The incremental route then routed 27 clock
nets again, 23 of them for a pin that had moved or changed size and 4 without.
That moved 1,285 sinks by more than 5 ps, the most ``g_crb[1]``'s ``clk0`` pin
(+0.051 ns, its driver's net routed again) and the edge registers of entry 9
(+0.029 ns, behind their gate and its delay cell, both moved). None of them is
the earliest or the latest sink, so the skew hardly moved.

What raised g4
--------------

Against the same tree routed before repair (h1's first database, 0.555 ns),
g4's earliest sink is the same (``u_band_walker.walk``, 0.013 ns earlier) and
its latest sinks are the edge registers of list entry 10, which arrive
0.169 ns later than before. Together they make the 0.158 ns between 0.555 and
0.713 ns. The band walker's row copy 10 rose almost as much:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Stage
     - Change (ns)
     - Cause
   * - ``u_active_list.g_entry[10].edge_q``
     - all, the latest sinks of g4
     - +0.169
     -
   * -
     - ``clkbuf_0_u_active_list.g_entry[10].edge_gclk``
     - +0.074
     - its net routed in 1,573 um of guides in place of 932
   * -
     - ``clkbuf_2_0_0_u_active_list.g_entry[10].edge_gclk``
     - +0.051
     - its net 483 um in place of 400
   * -
     - ``clk_tap_list_gates``
     - +0.036
     - its net 4,699 um in place of 4,554
   * - ``u_band_walker.g_copy[10]``
     - all
     - +0.213
     -
   * -
     - ``clkbuf_0_u_band_walker.g_copy[10].entry_clk``
     - +0.110
     - its net 1,394 um in place of 807, 262 um of it on met1 and met2
   * -
     - ``clkbuf_1_1_0_u_band_walker.g_copy[10].entry_clk``
     - +0.097
     - the slower edge from the stage above
   * - ``u_band_walker.walk``
     - all, the earliest sink of both
     - -0.013
     -

No pin on these paths moved or changed size, so the rise is in the clock
nets' routes, not in the cells. Each of those nets was either routed so by
g4's first global route, on a netlist that its own tree repair had made, or
ripped up by the incremental route after repair. Without g4's database before
repair the two cannot be told apart. h1 and h2 show that the incremental route
does rip up clock nets whose pins did not change (4 in h1, 5 in h2). Of the
463 clock nets that g4 routes otherwise, 412 have no pin moved or resized.

The hold
--------

The hold was a proc, ``hold_clock_tree``, tried in ``flow/common.tcl`` at
commit ``f45eb1f`` and left out of the flow (see below). It took a repair
script and the legalizer's arguments, found the clock network from the ``clk``
port, made the tree's buffers, inverters and delay cells and every clock net
dont_touch, marked every master of the clock gates and registers dont_use so
that repair could not resize them, ran the script, and legalized with every
cell on the clock network set FIRM. It then released all of it, since the ECOs
must add flops to the clock leaves, and stopped the stage if any tree cell,
clock gate or register had another master or place, or any clock net another
load. The clock gates cannot be dont_touch, because the database then refuses
a hold buffer on their enable (``ODB-0370``). With the clock cells held in
place in the repair after the tree, the first trial on tree t5 failed the
placement check at the stage end (``DPL-0011``), with hold buffers and clock
buffers inside the ECO padding around resolve, so that repair passed
``-movable``.

The check was seen to stop on a delay cell moved inside the repair script
(``repair changed 1 cells or nets of the clock tree, such as cell clk_delay_208``),
and dont_touch refused a resize of one (``ODB-0368``).

In h2 the skew with route wires is 0.555 ns before and after repair. Five
clock nets around entry 2 and row copy 2 were still routed again by the
incremental route, and moved their sinks by at most 0.012 ns.

Setup at global route got worse with the hold. h1 and h2 both stood at
-0.292 ns after setup repair, but h2's repair could not upsize registers and
inserted 704 buffers where h1 inserted 314, and after the incremental route
h2 read -0.83 ns against h1's -0.36 ns. The worst paths of h2 run from
``u_active_list.g_entry[6].piece_q[37]`` to the enables of entry 6's gates,
through ``_098037_`` (``o2111ai_2``), whose net to ``_098068_`` was routed with
704 um of guides in h2 and 407 um in h1 (1.8 ns of slew).

Run h3 tried the hold with the registers free to change size, to see whether
that part costs the setup. Its repair made the same choices as h1's (1,356
cells resized, 314 buffers, -0.292 ns and TNS -36.7 ns before the incremental
route), and the hold's check stopped a first attempt
of it on 167 resized registers, as it should. With the check loosened for the
trial, the incremental route stopped with ``GRT-0116`` (congestion left after
its rounds), so h3 has no skew or setup after repair. Registers that grow in
place while their neighbours on the clock network stay fixed crowd the list
region more than either h1 or h2 did.

The hold saved 0.004 ns of skew and cost 0.47 ns of setup at global route,
which would have stopped detailed routing at its gate of -0.57 ns. The flow
therefore repairs without it. The rise in g4 is in the routes of clock nets
whose pins did not change, so it is the global route of the clock nets that
has to hold them, and that is open.

The skew check
--------------

``scripts/clock_skew.tcl`` reads the arrivals at one corner per session. At
ss_100C_1v60 it reports the skew and the largest insertion against the aims
of 0.25 ns and 3.0 ns and fails above 0.50 ns of skew, the bound that sign-off
puts on the port registers, because setup and hold at every corner already
carry the tree's skew. The other corners are reported only. On a database
with detailed routing it takes the parasitics that the sign-off run extracted
(``SPEF``, found by ``scripts/run_signoff.sh``, max RC at ss) and fails without
them, and it fails if the SPEF leaves a clock net unannotated.

==================================================  ==========================  ===========  ===========
Database                                            Parasitics                  Skew (ns)    Verdict
==================================================  ==========================  ===========  ===========
g3 tree (``6_cts.odb``)                             placement                   0.498        PASS
the same, with ``clk_tap_lanes`` moved 400 um west  placement                   0.565        FAIL
f1 final                                            none given                               FAIL
f1 final                                            OpenRCX, sky130hd rules     2.385        FAIL
==================================================  ==========================  ===========  ===========

The f1 rows ran with f1's own constraints, because its netlist lacks a net
that the current ECO reserve constraint names. The OpenRCX SPEF was made in a
scratch folder at the nominal corner. Sign-off's own extraction read 2.350 ns
on the same layout.

Recovery and removal
--------------------

On g4's database with global-route wires, one corner per session, with the
SDC's derates and uncertainties:

==============  =================  =================  ==================================================================
Corner          Recovery (ns)      Removal (ns)       Worst endpoint
==============  =================  =================  ==================================================================
ss_100C_1v60    +0.135             +0.759             recovery at ``u_resolve.g_touched[7].row_bits[57]``,
                                                      removal at ``u_seg_input.origin_x[2]``
tt_025C_1v80    +4.718             +0.437             the same pins
ff_n40C_1v95    +6.734             +0.286             the same pins
==============  =================  =================  ==================================================================

Both close at every corner, but recovery at ss keeps only 0.135 ns, because
the reset tree of ``flow/cts.tcl`` was never built on g3's and g4's
databases. The tree stage printed ``Reset tree: 1 loads, 0 buffers removed``.
It walked forward from the synchronizer to its first load, which synthesis
made an inverter ahead of the scan bypass (an ``o21ai_4``), and built its tree
for that inverter's one load. The 920 resets and sets still hang from the
bypass through a chain of 24 repair buffers in series, 9.0 ns from the bypass
to the last ``row_bits`` reset at ss. The tree stage now finds the reset net
from the reset and set pins back through buffers, and stops unless they all
come from one net.

Tree t5 ran ``flow/cts.tcl`` and ``flow/cts_repair.tcl`` of this branch on run
p10's placement (the nearest one kept), on one thread. The reset net came out
as ``g_lane[0].u_lane.rst_n`` with 918 resets and sets, and 73 repair buffers
gave way to the bins. With placement wires the reset reaches the last
``row_bits`` at 14.07 ns at ss (15.47 ns on g4), and the worst slacks are:

==============  =============  =============
Corner          Recovery (ns)  Removal (ns)
==============  =============  =============
ss_100C_1v60    +1.779         +5.841
tt_025C_1v80    +6.017         +3.299
ff_n40C_1v95    +7.770         +2.203
==============  =============  =============

These are placement wires on an older placement, so they show the tree at
work, not the figures of the next run. The tree of t5 itself has 0.779 ns of
skew with placement wires (insertion 4.457 to 5.236 ns, balance target
4.915 ns against t4's 4.216 ns), because p10 places the list and lanes
otherwise. Its repair held the tree (``Clock tree unchanged by repair: 13947
cells, 2254 nets``) and ended at -0.27 ns of setup and +0.05 ns of hold.

Insertion delay
---------------

The insertion delay is set by the gated registers, which every other group is
balanced to. The latest sink of g3 with route wires (``g_lane[2].u_lane.pass_slot1``,
4.70 ns) takes its clock through ten cells:

========================================  ====================  ===========  ===========
Stage                                     Cell                  Delay (ns)   Slew (ns)
========================================  ====================  ===========  ===========
port to the pin inverter                  wire                  0.19         0.26
pin, trunk and east branch inverters      ``clkinv_16`` x3      1.09         0.23 to 0.28
gate tap of the list region               ``clkinv_16``         0.74         0.39
gate bin                                  ``clkbuf_16``         0.64         0.76
delay cell                                ``clkdlybuf4s15_1``   0.44         0.22
clock gate                                ``sdlclkp_2``         0.34         0.13
gate's tree, three levels                 ``clkbuf_16`` x3      1.25         0.12 to 0.29
========================================  ====================  ===========  ===========

The trunk takes 1.3 ns to the taps and cannot lose much, since the pin is fixed
on the west edge. The rest is in three places. A gate tap drives 15 gate bins
across its region and a gate bin drives up to 12 gates and SRAM drivers in a
300 um square, so both switch slowly (0.39 and 0.76 ns of slew). Bins of
150 um with at most 6 loads (``gate_bin`` and ``gate_bin_loads`` in
``flow/settings_clock.tcl``), and a gate tap for each half of a region, should
take about 0.4 ns off. The builder puts a ``clkbuf_16`` straight behind each
gate and builds three levels for about 60 to 170 registers, where clusters of
30 within 100 um (``cts_cluster_size``, ``cts_cluster_diameter``) would make
two and save about 0.35 ns, as long as the edges stay under the 0.22 ns limit.
The delay cells then shrink by as much as the latest group gains. That comes to
about 3.9 ns at ss with route wires, still above the 3.0 ns aim, which would
need the gated trees fed straight from the branches. None of this was tried:
it needs a tree built twice on one placement and judged with route wires.

What was not run
----------------

* g4's own database before repair does not exist, so the g4 table splits the
  rise into nets, not into route and repair.
* h3 did not finish (``GRT-0116``), so the setup cost of keeping register
  sizes is measured only as h2 against h1, on one start.
* h1 and h2 ran on g3's tree database. The hold in the repair after the tree
  ran only on tree t5.
* No detailed routing and no extraction of the revised flow: every figure
  above except f1's uses global-route or placement wires.
* The insertion changes were not tried.
