Runs f22, f22e, m2 and m3: the electrical stage, synthesis that repeats, make from a clean clone
==================================================================================================

Run f21 (``runs/f19.rst``) left one electrical miss, the CRB SRAM address pin
``g_crb[1].u_crb.u_macro/addr0[2]`` at 1.512 ns against 1.5 ns at ss, which
crossed the limit in the hold stage's own route. Runs f22 and f22e start
from f21's closure database (f18's ``12_closure.odb``) and run the hold stage
with a slew margin on its electrical pass (f22), then the new electrical
stage (f22e). Runs m2 and m3 are ``make signoff`` from clean clones of main;
m2 showed that synthesis did not repeat. Every stage ran by hand with the
Makefile's commands on 4 threads, except m2 and m3 (make, 8 threads).

The hold stage with a slew margin (f22)
---------------------------------------

Before the hold stage the address pin read 1.48 ns: its driver was within
1.3% of the limit and the pass, which takes only the misses, left it. The
route then raised it by 2.2%. Commits ``728c687`` and ``0628180`` give the
pass a margin: it searches with the design's slew limit lowered by 3%
(``routed_electrical_slew_margin`` in ``flow/settings_route.tcl``), so that
a pin that rises as much stays within the limit. On f21's closure database,
read without the stage's ``repair_design`` before it, the search took 31
drivers with 3% and 25 with 2%.

f22 (the hold stage of ``0628180``): 23 diodes on 3 nets over the antenna
ratio, ``repair_design`` resized one cell, the pass found 109 pins within
the margin on 30 drivers and buffered them, hold repair found 16 endpoints
and added 17 buffers; 73 cells new, moved or resized, 51 nets routed again,
clean after 17 rounds, 49 minutes::

    1952 862 691 418 340 325 257 202 127 125 125 103 47 30 30 30 0

The stage's own extraction after the route read setup -0.55 ns, hold +0.05
ns, TNS -11.90 ns, and one new miss: ``_111023_/Y``, a ``nor3b_1`` whose one
load, a ``nand3_1``, stands 110 um away, at 1.49 ns against 1.47 ns. The pass
had not taken it; its wire capacitance rose from 0.02 to 0.03 pF in the
route. The address pin read within the limit. The antenna stage took 4 nets
to 0 in three rounds. Sign-off at ``0628180``::

    SIGNOFF OPEN rast_top (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

with one slew miss (``_111023_/Y`` 1.472 ns against 1.469 ns) and one
capacitance miss (the same pin, 28.16 fF against 27.48 fF) at ss in both
modes.

The electrical stage (f22e)
---------------------------

A margin cannot foresee every net that a route changes, so commit
``a043f18`` adds a stage (``13_electrical``, ``flow/electrical.tcl``)
between the hold stage and the antenna stage. A round reads the route before
it extracted, buffers the drivers of the pins over or within 3% of the
limits as the hold stage's pass does, and routes those changes; a second
round runs when the first buffered any driver. Each round is a session of
its own, since the extraction is read from a written database, and since a
second incremental global route in one session stopped run m2 (below).

f22e (the flow of ``a043f18`` on f22's hold database): round 1 found 3 pins
within the margin on one driver, ``_111023_``, buffered it and routed its net
clean in 5 rounds (``18 7 5 4 4 0``), 13 minutes; round 2 found none, 2
minutes. The antenna stage took 4 nets to 1 and 0 in three rounds (30
minutes). Sign-off (``scripts/run_signoff.sh`` at ``9e2aca9``, whose flow
files are those of ``a043f18``)::

    SIGNOFF FAIL rast_top (not signed off): 26 passed; failed: electrical; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

The electrical class fails only on its pending row, which the tool asks to
remove because nothing fails under it: no slew, capacitance or fanout miss
at any corner in either mode. Commit ``614739b`` removed the row.

===========================  ====================  ====================  ====================
Check                        f21                   f22                   f22e
===========================  ====================  ====================  ====================
setup at ss                  -0.590 ns, 87 ends    -0.584 ns, 84 ends    -0.584 ns, 83 ends
TNS at ss                    -12.57 ns             -12.41 ns             -12.37 ns
hold, worst corner           +0.041 ns             +0.041 ns             +0.041 ns
slew and capacitance at ss   1 and 0 pins          1 and 1 pins          0 and 0 pins
clock skew at ss (own)       1.124 ns              1.124 ns              1.124 ns
loop beyond 2.1 ns (own)     -0.12 ns              -0.12 ns              -0.12 ns
scan flush, reset, floorplan pass                  pass                  pass
===========================  ====================  ====================  ====================

Insertion at ss on f22e: 3.859 to 4.983 ns (mean 4.616 ns); skew 0.594 ns at
tt and 0.372 ns at ff. Setup is unchanged in kind: the list entries'
clock-gate enables from ``u_active_list.head_key`` at the worst.

Setup paths of f22e by launch
-----------------------------

A reading of f22e's final database at ss with sign-off's extraction
(OpenSTA in OpenROAD, the ss Liberty alone; 97 endpoints short there, 83 in
sign-off, whose setup reading differs in its corners and pessimism removal)
grouped the short endpoints by their launching registers and measured the
chain of buffers and inverters from each register's output to the first
logic gate:

=======================================  =========  ===========  =================  ===================
Launch                                   Endpoints  Worst (ns)   Buffer chain (ns)  Closed at 0.3 ns
=======================================  =========  ===========  =================  ===================
``u_active_list.head_key``               33         -0.584       0.49 to 1.30       31
``u_active_list.g_entry[*].piece_q``     37         -0.431       0.00 to 0.24       0
``u_band_walker.select``                 8          -0.246       1.44 to 1.46       8
``u_edge_sort.source``                   10         -0.116       0.66               10
``u_active_list.g_entry[*].edge_q``      1          -0.103       1.34               1
``u_band_walker.find_quad``              4          -0.098       0.97               4
``u_edge_sort.g_reader[*].stored``       4          -0.079       0.00               0
=======================================  =========  ===========  =================  ===================

The last column counts the endpoints that would meet setup if that chain
took 0.3 ns. So 54 of the 97 are set by the fan-out of a few control
registers (the list's head key drives every entry's compare, the walker's
select every gather multiplexer), which copies of those registers, each
driving a share of the loads, would shorten (2 more of the head key's would
stay short). 37 start at the list entries' own registers, with no buffer
chain, and end at the entries' clock gate enables, which take the clock
about 1.2 ns before their registers, so the entries' compare logic itself is
too deep for the gate's early clock; 4 start at the sorter readers' stored
registers (-0.079 ns).
With the fan-out cut, the worst would be the entries' -0.431 ns. Neither
change was made; both change the RTL and need a rebuild.

Synthesis that did not repeat (m2)
----------------------------------

Run m2 (``make signoff`` from a clean clone at ``0628180``) placed at -0.64
ns (TNS -6.04 ns) and read -0.73 ns after the tree stage, where run m1 had
placed the same RTL at -0.20 ns. The two synthesized netlists differed
(m2's 74,587 cells against m1's 74,681), and so did f21's and CI's. Two
runs of the script in one folder gave two netlists, and three in three
folders three more. Written after each
command and compared, the design was the same through generic synthesis and
differed after the first ``splitnets``, in the order of its wires alone
(sorted, the two files were equal). Sorting the design after it was not
enough: ``extract_fa`` then gave the full adders their inputs in another
order, although run alone on a written design it gave one result five times
out of five. Yosys keeps every name that a session has made, and the order
in which ``splitnets`` made them set the hash order for the passes after
it; reading the design back in the same session kept that order. Neither
``read_slang -j 1`` nor a run with address randomization off changed this.

Commit ``115c316`` splits the script into three sessions
(``flow/synth.tcl``, ``flow/synth_map.tcl``, ``flow/synth_end.tcl``, with
``hand_over`` in ``flow/synth_common.tcl``): after each ``splitnets`` the
design is sorted, written and read by a new Yosys session. Seven runs in
seven folders, three of them at the same time, gave one netlist (74,926
cells, 583,228 um2, sha256 ``855e09cc``). ``make check-synth-repeat``
synthesizes a second time in a folder of its own and compares the netlists
(``scripts/same_file.sh``, seen to fail on m2's netlist and on a missing
file), and ``make ci`` runs it beside the flow.

m2 stopped in global route: after the first repair round's incremental
route, the second round's setup repair stopped the router with an edge usage
of 65535 (GRT-0229), the mark of a count run below zero. Commit ``8bbb318``
routes every net again before each repair round that follows an incremental
route, as the stage already did after a congested one.

Make from a clean clone (m3)
----------------------------

Run m3 is ``make signoff`` from a clean clone at ``8bbb318`` on 8 threads:
synthesis 74,926 cells; placed -0.13 ns (TNS -0.46 ns); after the tree stage
-0.19 ns (TNS -1.34 ns), hold +0.05 ns; global route: the second repair round
started at -1.273 ns after every net was routed again with no overflow, and
the stage ended at -0.300 ns (TNS -2.84 ns) without overflow (m1: -0.468
ns), in 16 minutes, which passes the route gate. The detailed route was
clean after 27 rounds (1 h 22 min; the list region held the last violations,
one from round 21 to 26)::

    82100 58266 55083 14498 4152 1987 1347 911 748 579 294 108 86 57 53 53 8 8 6
    5 5 1 1 1 1 1 1 0

As routed, the repair stage's extraction read -0.82 ns (TNS -35.6 ns; m1
-0.782 ns, TNS -98.9 ns) and hold -0.01 ns. Repair changed 2,422 cells (1,456
nets), and the stage routed all 81,160 signal nets again from their guides;
that route was at 63 violations after its 20 rounds and in its first retry
when m3 was stopped::

    80843 57773 54851 15213 4602 2432 1582 1178 910 735 328 219 191 138 118
    108 90 90 66 66 63 CI's placement at ``614739b`` repeated
m3's global placement to the last figure (the same reverted iteration and
HPWL) and read -0.13 ns, with the sorter loop +0.02 ns beyond its 2.1 ns
reserve. The flow files that m3's stages read have not changed since, apart
from the new electrical stage, so ``make`` in a clone of a later commit goes
on from its last stage.

ECO 2 on f21
------------

ECO 2 ran on ECO 1's revision of f21 with the scripts of ``484d54d`` on 7
threads. The patch: 287 new cells (48 flops), 200 pins rewired, 28 dead
cells removed, the patched start and the target equivalent at 13,283
endpoints; with repair, 308 cells, over the limit of 250, so ``flow/eco.tcl``
stopped as it must. With ``ECO_CELL_LIMIT=400``, to read its route, the route
of every net went from 82,726 violations to 317 after 14 rounds (about 7
minutes a round) and was stopped at 18:33 in round 15, since at that rate it
would not finish in the session::

    82726 59823 56235 16189 5815 3332 2108 1433 1271 920 712 395 375 337 317

It has no database and no sign-off.

Sign-off of f22e again
----------------------

With the electrical row removed (``614739b``), ``scripts/run_signoff.sh`` at
``58bf121`` on f22e, 6 threads::

    SIGNOFF OPEN rast_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

with the figures above; the project's own checks as before (scan flush,
four-state reset and floorplan pass; skew 1.124 ns and the sorter loop's
reserve fail). ``runs/signoff.csv`` holds this run's ``rast_top`` rows. ECO
1 on f22e is in ``eco/run_f15.rst`` and f22e's views in
``runs/views_f7.rst``.

Not run
-------

The margin and the electrical stage have not run from ``make`` on a clean
clone; m3 reaches them after its closure stage. ECO 2 has not run on f22e.
