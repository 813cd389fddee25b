Views of run f7: the hand-off views of the base and their read-back
===================================================================

The views were written by ``make views THREADS=3`` (``flow/views.tcl`` and
``scripts/views.sh``) from run f7's final database, netlist and GDS
(``runs/f7.rst``, repaired at ``90c38eb``), and read back by ``make
views-check``. They were made at commit ``756d5b7`` in 4 min 16 s and again at
``7a340e3`` in 4 min 0 s, which gave the same LEF, Liberty and SDC files byte
for byte and SPEF files of the same sizes. The read-back below ran at
``5814781`` and again at ``7a340e3`` with the same output. Run f7 is not
signed off, so these are views of the best routed base so far, not of a
released block.

What was made
-------------

Each view is written in a session of its own where the tools need it. The
parasitics are extracted the way ``flow/extract.tcl`` does it, with the kit's
max rules at ss and min rules at ff. The typical SPEF takes the kit's nominal
rules (``rules.openrcx.sky130A.nom.calibre``), as sign-off does for tt. Since
``975f8e3`` the views run ``flow/extract.tcl`` itself, whose rules now include
the typical set, and f8's views made that way are the same as before. Each mode's
SDC is ``constraints/rast_top.sdc`` read with ``SIGNOFF_MODE`` set and the tree
built, then written out. The three corners are loaded with their SPEF while it
is read, so the port budgets refer to one register that lies near the mean
clock arrival at every corner (``g_lane[0].u_lane.label2[4]``). The Liberty of
each corner is written from the func SDC less its ``set_driving_cell`` lines,
with that corner's libraries and SPEF alone.

============================  ============  ===========================================
File                          Bytes         Source
============================  ============  ===========================================
rast_top.gds                  127,438,144   run f7's ``final.gds``, copied
rast_top.lef                  26,596        ``write_abstract_lef -bloat_occupied_layers``
rast_top.v                    12,246,722    ``write_verilog``, tap and fill cells left out
rast_top_pg.v                 17,644,800    the same with ``-include_pwr_gnd``
rast_top_ss_100C_1v60.spef    109,475,252   max rules
rast_top_tt_025C_1v80.spef    107,906,400   nominal rules
rast_top_ff_n40C_1v95.spef    106,954,147   min rules
rast_top_ss_100C_1v60.lib     99,094        ``write_timing_model``
rast_top_tt_025C_1v80.lib     99,093        ``write_timing_model``
rast_top_ff_n40C_1v95.lib     99,094        ``write_timing_model``
rast_top_func.sdc             64,128        ``write_sdc``, func
rast_top_shift.sdc            64,262        ``write_sdc``, shift
============================  ============  ===========================================

The netlist without supplies is byte for byte the ``final.v`` that the flow
wrote from the same database, and ``scripts/views.sh`` fails if it is not.

Read-back
---------

``scripts/views_check.py`` writes a netlist with one instance of ``rast_top``
(``u_block`` in ``rast_chip``, from the ports of ``rast_top.v``) and reads
every view against it::

    LEF rast_top: CLASS BLOCK, 3302.34 x 1115.20 um, 138 pins
    LEF pins SIGNAL west met3               78
    LEF pins SIGNAL east met3               58
    LEF pins GROUND straps met5              1
    LEF pins POWER straps met5               1
    LEF linked: u_block is rast_top, every signal pin connected
      Liberty ss_100C_1v60: linked, 14 port paths timed
      Liberty tt_025C_1v80: linked, 14 port paths timed
      Liberty ff_n40C_1v95: linked, 14 port paths timed
    GDS top cell rast_top, 540 cells, 51 layers, box (0.000, 0.000) to (3302.340, 1115.200)
    GDS box equals the LEF's SIZE 3302.34 BY 1115.2
    SPEF: 82813 nets at every corner
    SDC: clk and the case analysis of each mode present
    views_check: PASS

The LEF is read in OpenROAD after the kit's technology, cell and SRAM LEFs.
Each Liberty is read in OpenSTA, linked and timed with ``report_checks`` from
and to the ports, with zero external delay, a propagated clock and the func
SDC's period and loads. The slack then gives each arc directly. A setup below
zero means that the data may arrive after the edge at the ``clk`` pin, because
the arcs include the clock's insertion delay. The worst bit of a bus is given.
The arc of ``rst_n`` comes from the recovery checks of the flops behind it,
which the model writes as a setup arc.

===========  ===============  ============  ============  ============
Port         Arc (ns)         ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
===========  ===============  ============  ============  ============
seg_valid    setup            -1.999        -1.386        -0.950
seg_valid    hold             2.406         1.533         1.015
seg_data     setup            -2.291        -1.516        -1.017
seg_data     hold             2.855         1.761         1.150
pix_ready    setup            -0.276        -0.376        -0.336
pix_ready    hold             2.527         1.584         1.101
rst_n        setup            -4.503        -2.595        -1.701
seg_ready    clock to output  5.600         3.168         2.068
pix_valid    clock to output  6.176         3.453         2.276
pix_data     clock to output  5.958         3.328         2.171
scan_out     clock to output  5.954         3.299         2.138
===========  ===============  ============  ============  ============

The models' clock tree delay is 3.555 to 4.648 ns at ss, 2.067 to 2.669 ns at
tt and 1.380 to 1.758 ns at ff. Sign-off's skew reports for run f7 give 3.856
to 4.953, 2.245 to 2.845 and 1.507 to 1.882 ns. The difference (0.30, 0.18 and
0.13 ns) is the ``buf_4`` that the SDC puts on ``clk``, which those reports
count and the models leave to the chip.

The view's ss SPEF gives the same tree as sign-off's own extraction within
18 ps (``scripts/clock_skew.tcl`` with ``SPEF`` set: 3.842 to 4.935 ns, skew
1.093 ns, against 3.856 to 4.953 ns and 1.097 ns). Sign-off gives each via cut
a resistance before it extracts, which ``flow/extract.tcl`` does not, and its
extraction has 1% to 3% more RC segments (371,380 against 367,738 at ss).

The check was seen to fail on four bad inputs, each in a copy of the views
folder: the LEF removed (``rast_top.lef is missing or empty``), the tt Liberty
cut to 40,000 bytes (``syntax error`` in OpenSTA, ``liberty_tt_025C_1v80 did
not load``), the LEF's ``seg_valid`` pin renamed (``1 signal pins of the LEF's
rast_top found no port of the netlist``), and the GDS cut to 1 MB (KLayout's
``Unexpected end-of-file``). Each exited with 1.

What was not checked
--------------------

* The SPEF files were not read into a timer beside the netlist. Only their
  net count is compared, and the ss file once through the skew script above.
* The SDC files were not read back into a session. The check looks for the
  clock and the mode's case analysis in the text.
* ``rast_top_pg.v`` was not linked or compared against the layout.
* The LEF has no antenna data, as OpenROAD writes none for an abstract.
* The Liberty models carry no OCV derate, since ``write_timing_model`` sets
  the derates aside, and no power. They are the func mode only, and the SRAMs
  in them rest on the kit's typical-only model, so the SRAM paths are
  estimates.
* The views of the two ECO revisions (``make eco1-views`` and ``eco2-views``)
  were not made.

Views of run f8
---------------

The same targets ran on run f8's final database (``runs/f8.rst``) at commit
``8fff176``, in a build folder that held f8's ``final.odb``, ``final.v`` and
``final.gds``. ``make views`` took about 4 minutes and ``make views-check``
passed::

    GDS top cell rast_top, 540 cells, 51 layers, box (0.000, 0.000) to (3302.340, 1115.200)
    GDS box equals the LEF's SIZE 3302.34 BY 1115.2
    SPEF: 82843 nets at every corner
    SDC: clk and the case analysis of each mode present
    views_check: PASS

At ss the arcs moved by a few picoseconds against f7's: ``seg_valid`` setup
-1.996 ns and hold 2.403 ns (f7 -1.999 and 2.406 ns), clock to ``pix_valid``
6.132 to 6.167 ns (f7 up to 6.176 ns). The views of f8 were not committed,
like those of f7, and the ECO revisions' views were not made.

Views of run f15 and of its ECO 1
---------------------------------

The same targets ran on run f15's final database (``runs/f15.rst``) in its
build folder, with the views scripts as they stand since ``975f8e3``, and
``make eco1-views`` and ``make eco1-views-check`` on ECO 1's database on f15
(``eco/run_f15.rst``). Each took about 4 minutes and each check passed
(``SPEF: 82849 nets at every corner`` for the base, with the same LEF, GDS
box and 14 port paths per corner as f8's). At ss the base's arcs lie within
6 ps of f8's: ``seg_valid`` setup -1.996 ns and hold 2.403 ns, ``pix_ready``
setup -0.270 ns, clock to ``pix_valid`` 6.135 to 6.170 ns. These views were
not committed, like those of f7 and f8; ECO 2's views on f15 were not made,
since ECO 2 did not run on f15.

Views of run f21 and of its ECO 1
---------------------------------

The same targets ran on run f21's final database (``runs/f19.rst``) in its
build folder at ``c5d4be1`` (``make views THREADS=3`` and ``make
views-check``), and ``make eco1-views`` and ``make eco1-views-check`` on
ECO 1's database on f21 (``eco/run_f15.rst``). Each took about 4 to 5
minutes and each check passed (``SPEF: 82913 nets at every corner`` for the
base and 82916 for ECO 1, with the same LEF, GDS box and 14 port paths per
corner as f8's). At ss the base's arcs lie within 10 ps of f7's:
``seg_valid`` setup -1.998 ns and hold 2.405 ns, ``pix_ready`` setup -0.270
ns and hold 2.517 ns, clock to ``pix_valid`` 6.136 to 6.171 ns. These views
were not committed, like those of the earlier runs; ECO 2's views on f21
were not made, since ECO 2 did not run on f21.

Views of run f22e
-----------------

The same targets ran on run f22e's final database (``runs/f22.rst``) in its
build folder at ``58bf121`` (``make views THREADS=4`` and ``make
views-check``), 4 minutes. The check passed (``SPEF: 82933 nets at every
corner``, the same LEF, GDS box and 14 port paths per corner as f8's). At
ss the arcs are f21's within 1 ps: ``seg_valid`` setup -1.997 ns and hold
2.405 ns, ``pix_ready`` setup -0.271 ns and hold 2.517 ns, clock to
``pix_valid`` 6.136 to 6.171 ns. These views were not committed, like those
of the earlier runs. ECO 1's views on f22e and ECO 2's were not made.
