Design review
=============

The architecture was reviewed once before any design work. Three readers who
had no part in it got only the requirements and the architecture note. One
looked for faults in ordinary operation, one at limits, errors and mode
changes, and one recomputed the budgets. Each worked concrete cases through the
plan and reported only faults it could show with a failing case. Every finding
was checked against the plan, and the plan was changed. These are D1 to D12. A
later review of the specification reported the three cases S1 to S3. After the
first full pass (run f1) a reader who had no part in the revision of the
architecture worked its budgets through with the run records and reported R1
to R4. After the revised flow reached global route (runs g3 and g4), another
reader with no part in the second revision got the requirements, the
architecture, the earlier findings and the run records, and reported G1 to G5.
The fixes below are stated as the specification now has them, and bench runs
are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Two full-tile paths back to back. Each took 512 lane cycles, then 512
       more while resolve read and cleared its quads on the same two CRB
       ports, which is 2.0 pixels per cycle. The throughput figure, counted
       over lane cycles only, still showed about 3.9.
     - high
     - A touched map of one bit per quad replaces clearing. The accumulator
       writes each quad without reading, resolve reads only touched words on
       the read port, and the row interlock lets the next path write row r
       only after resolve has read it. The figure counts covered pixels from
       the first accepted packet to the last output beat, every stall
       included.
     - ``test=workload`` (``coverage_pixels_per_cycle`` against the goal of
       the section *Throughput*) and ``test=directed``, sub-case D1
   * - D2
     - A needle 6 degrees off horizontal (9.5 pixels per row) cuts ten pixels
       in one row. Pixel 44's coverage (0.474) needs the y where the edge
       crosses x = 44 and x = 45, a division per cut pixel, and the record
       had no room for dy/dx.
     - high
     - The slope is derived after the sort, on the way into the list, as a
       mantissa and exponent, and travels with each piece to the lanes. The
       lane table needs no division. The section *Accuracy* states the error
       bound against exact area.
     - ``test=directed``, sub-case D2, and the exact-area check that the case
       generator runs on every generated path
   * - D3
     - Entry E1 has x = 10 at y = 2.0 and slope +4. A triangle with its apex
       at (11, 2.5) brings E2 (vertical) and E3 (slope +1). Compared at the
       row top the order came out [E1, E3, E2], but at y = 2.5 it is
       [E2, E3, E1], so the bands carried wrong windings.
     - high
     - No x is compared at a height the edge does not reach. Each piece is
       taken between its top and bottom in the row, with its ends there, and
       adds its exact area, and the sum does not depend on the order.
       The list keeps the pieces in order of their left ends.
     - ``test=directed``, sub-case D3
   * - D4
     - A 256-pixel-wide fill with a vertex on each side in every row split
       each row into three intervals, and each walked all 64 quads. That is
       1,536 lane cycles for 2,048 pixels, 1.33 pixels per cycle, reported as
       4.0.
     - high
     - The list hands each row to the walker once. The walker issues only the
       quads with a cutting piece or a non-zero span term, in ascending order,
       and the span term carries the interior. No interior is walked twice.
     - ``test=workload`` (wasted issue cycles lower the figure)
   * - D5
     - Band A covers quad 1 (pixels 5 and 6) at t0, band B quads 0 and 1 at
       t1 and t2, all in word 0. At t2 the youngest bypass match was t1,
       whose half 1 had been read before A's sum was written, so A's 0.4 of
       coverage was lost.
     - medium
     - The read-modify-write is gone. A quad is issued once per row of a
       path, its passes are back to back and summed in the accumulator, and
       the sum is written once with the byte mask of its half. There is no
       bypass, and the two quads of a word cannot interfere.
     - ``test=directed``, sub-case D5
   * - D6
     - A rectangle from x = 200 to 300 in a tile at origin 0. Pixels 256 to
       299 aliased onto pixels 0 to 43 with alpha 255, or, with the right
       edge merely dropped, pixels 200 to 255 got nothing.
     - high
     - Edge setup drops an edge only when both its clipped x values are at or
       right of the tile's right side. Edges left of the tile are kept, and
       the lane table gives a pixel right of them the full height, exactly as
       a vertical edge on x = 0 would. A piece that crosses the right side is
       kept, and only the tile's quads are walked.
     - ``test=directed``, sub-case D6
   * - D7
     - Nine loops in one direction over a pixel sum to 9.0, saturate at
       7.9998 and fold to alpha 0 under even-odd, where 255 is right.
     - medium
     - No sum saturates. Every sum wraps modulo 2^17 under both rules, which
       keeps the parity for even-odd (see also S3).
     - ``test=directed``, sub-case D7
   * - D8
     - The end-of-path of the last path of tile T is accepted, and the tile
       packet of T+1 (other fill rule and clip) follows in the next cycle.
       The last path of T was resolved thousands of cycles later with T+1's
       rule and clip.
     - high
     - The fill rule, the clip rectangle and the error flag are copied into a
       path descriptor when the end-of-path packet is accepted, and travel
       with the path to resolve in a queue. The stream stalls on an
       end-of-path packet while the queue is full.
     - ``test=directed``, sub-case D8
   * - D9
     - ``pix_valid`` is high with beat B0 and the compositor drops
       ``pix_ready``. A boundary flop still held the last cycle's ready, so
       B0 was either replaced by B1 or sent twice.
     - high
     - Outputs come from flops, and ``pix_ready`` is the load enable of the
       output register and its two-entry skid buffer, one multiplexer level
       from the port.
     - ``test=directed +stall`` (``pix_ready`` dropped at every offset of a
       beat) and ``test=random_b +seed=2 +stall``
   * - D10
     - With 24 edges in the list, a vertex where edge E ends and E' begins at
       the same y. Taking the insert first dropped E'.
     - medium
     - At each row the list retires first, then steps, restores the order and
       inserts. The depth bounds the edges that touch one row, and an edge
       that finds the list full is dropped and flags overflow.
     - ``test=overflow`` (exactly ``AEL_DEPTH`` and ``AEL_DEPTH`` + 1 edges
       in one row, with the vertex mid-row and on a row boundary)
   * - D11
     - ``sdfxtp_1`` costs 1.16 ns and ``sdfrtp_1`` 1.40 ns at the slow
       corner, against 0.8 in the plan, and skew and clock-path OCV add 0.35.
       A loop sized to eight levels lands at -0.61 ns, and the threshold ECO
       needs about 2.0 ns of slack, not 1.5.
     - medium
     - The stage budget of the section *Timing budget* counts both and leaves
       about 9.0 ns of logic, seven levels. Resolve registers alpha one stage
       ahead of its output register, and that stage keeps 2.5 ns of slack.
     - placed and routed timing reports under ``runs/`` for the list
       operations, the sorter loop and resolve's last stage
   * - D12
     - Choosing the earliest of 24 bottoms, the incoming top, the row
       boundary and a crossing y took about 11.8 ns of logic, and the crossing
       y alone needed four dependent divide steps (about 14 ns).
     - high
     - The list works one row at a time, with no event search and no crossing
       division. Crossing pieces each add their area, and a
       compare-and-swap pass restores the order. Each list operation takes one
       cycle, and the list region is 776.26 um wide between the two halos.
     - placed timing report of the list at the slow corner and the
       global-route congestion map of the list region, under ``runs/``
   * - S1
     - Row-top ordering. Tile origin 0, path (10,0) (42,1/8) (300,1/8)
       (300,7/8) (180,7/8) (212,1) (300,1) (300,0). Edges B from (10,0) to
       (42,1/8) and A from (180,7/8) to (212,1) both have slope 256.
       Projected to the row top, A is at -44 and B at 10, so A came first,
       the running sum was 0 up to A, and pixels 44 to 179 were skipped where
       they should get coverage 1/8.
     - high
     - Handled. The list orders, and the walker classifies, by each piece's
       own left and right ends in the row, not by x at the row top.
     - ``test=directed``, the row-top ordering sub-case
   * - S2
     - Record precision. The segment (0,15/16) to (1920,1) has a slope of
       30,720 pixels per row. In the tile at x = 1024 its row-top x is about
       -29,800, and with 4 fraction bits each for x and slope such an edge
       moves 0.22 pixel after seven rows.
     - high
     - Handled. The record stores x at both clipped ends with 11 fraction
       bits, and the slope is derived after the sort. The list's stepping
       keeps x at every row boundary exact to the floor.
     - ``test=directed``, the sub-case with that segment in the tile at
       x = 1024, and ``test=random_a +seed=1`` (vertices outside the tile)
   * - S3
     - Saturation per pass. Eleven identical rectangles from x = 0 to 101 in
       one direction under non-zero. Pixel 102's first pass adds 11 - 2 = 9,
       saturates just under 8, and the other nine right edges subtract 9 and
       leave about -1, alpha 255 where 0 is right.
     - medium
     - Handled. Sums wrap modulo 2^17 and no pass saturates. Edge setup
       drops the edges right of the tile, so a row that the list holds
       without overflow can wind up to ``AEL_DEPTH`` (16) times either way,
       and both rules give the alpha of that winding. At the list depth of
       16 the case's 22 edges overflow the list, which the path's end beat
       flags. Sub-case D7 winds 9 and 12 times, and sub-case W1 15 and 16
       times in both directions, with the left edges inside and left of the
       tile, under both rules.
     - ``test=directed``, sub-cases R3 (overflow flagged), D7 and W1
   * - R1
     - The list, walker, lanes, resolve and accumulator can use only the list
       and CRB regions, 1,151,800 um2 of rows. Grown by the 13% that run f1
       added after scan, they need about 665,000 um2, an average of 0.58,
       above the 0.555 at which f1's list region overflowed. Holding the list
       to 0.45 pushes the lanes to 0.77.
     - high
     - Area recovery is a gate in the specification (*Area gate*): the five
       units must come in at least 10% under run f1 on the synthesized
       netlist. Synthesis maps for area outside the sorter, resolve, edge
       setup and the stepping stage, with full adders on ``fa_1`` cells, and
       the synthesis stage fails when the gate is missed. The regions get
       target densities (*Area by region*).
     - ``scripts/unit_area.tcl`` in every synthesis (-11.6%, run s1), and
       ``scripts/area_budget.tcl`` on each placement that decides something
   * - R2
     - At 0.50 an entry column is 30 to 33 um wide, about 76 vertical tracks
       on met2 and met4 after the reserve. With the fields stacked in RTL
       order, about 130 nets cross the cut between the piece and the edge
       fields.
     - high
     - The list, the row copy and the outline are placed as a bit-sliced
       array whose row groups hold one bit weight of every weighted field, so
       that only carries, compare chains and per-entry controls cross groups
       (*List array*). The specification counts the cuts inside one column as
       well as the region's (*Cut count of the list region*).
     - ``scripts/cut_count.tcl`` on the placed array, and the global-route
       congestion map of the list region in the run records
   * - R3
     - The sort tap near x = 720 um and the lane tap near x = 2,750 um lie
       about 2,030 um apart along a trunk fed from the west. A ``clkbuf_16``
       driving 1.1 mm of met4 takes about 0.47 ns at ss, so the lane tap lags
       by about 0.85 ns, and the builder balances only below each root.
     - high
     - The trunk runs from a buffer at the clock pin to the middle of the
       core and splits there into west and east branches of equal depth, with
       the taps at matched depth. The clock script checks the tap arrivals
       before the local trees are built (*Clock tree*).
     - ``scripts/clock_skew.tcl`` at every corner, and sign-off's
       port-register skew
   * - R4
     - Mapping for area where a path has slack, and repair to zero slack,
       spend the 1.5 ns and 2.5 ns reserved for the sorter loop and resolve's
       alpha stage. Run r2 left the loop 0.23 ns, and the tie-break widens the
       compare key by one bit.
     - high
     - Both stages stay mapped for delay, and ``constraints/eco_reserve.sdc``,
       read by the flow alone, holds their paths to the period less the
       reserve (*ECO reserves*).
     - ``scripts/eco_reserve.tcl`` on every placed database in CI, the run
       records after routing, and the ECO runs
   * - G1
     - Run g4 enters detailed routing at -0.40 ns on the list entries' step
       paths, which lost 0.38 ns between the tree's repair and repair at
       global route. The revision let the rest close partly in "the ECO
       stage", but the only ECO stages are the customer's two, frozen and
       held to 250 cells, and the base must pass sign-off alone.
     - high
     - What is left closes in the base flow: repair with extracted
       parasitics after detailed routing, then the base's own timing-repair
       stage on the routed database (``flow/route_repair.tcl``, stages
       9_route_repair and 10_timing_repair). The list's step cones may be
       mapped for delay. The reader also asked for the list's
       microarchitecture change at once. That was not taken, because global
       route shows no overflow and a detailed route settles the question
       within hours. The change starts on the detailed route's result, by the
       rule in *Detailed routing*.
     - The router's log by round and region (``scripts/route_rounds.py``)
       and setup after repair with extracted parasitics, in the records of
       runs f2, f5 and f7; the timing-repair stage in run f6's record, whose
       route had not converged when it was stopped, and in run f8's, where
       it routed only its changes and took f7's route from -1.06 to -0.69 ns.
       Setup is still short (-0.684 ns on f8, on the list gates' enables), so
       this stays open. The closure stage (runs f10 to f12) found that
       repair's own estimate read a routed base 0.4 ns too well and now reads
       the extraction again after each round of gate sizing. The list change
       that the route result calls for was written and reviewed, and its
       first global route failed the route gate, so it waits on branch
       ``list-change`` (run g8). Run f13 routed every net again after the
       closure stage's repair and did not finish (``runs/f13.rst``). With the
       cells on clock and long nets held for its setup repair, the closure
       stage routed clean in run f15 at -0.578 ns (``runs/f15.rst``), and
       with the hold stage after it run f21 signed off at -0.590 ns, with
       hold and sign-off's clock checks passing and slack and electrical
       (one SRAM address pin) open (``runs/f19.rst``); with the electrical
       stage after the hold stage run f22e signed off at -0.584 ns with slack
       alone open (``runs/f22.rst``); setup stays open.
   * - G2
     - After the tree the sorter loop keeps +0.01 ns beyond its 1.5 ns. The
       route gate reads timing with the reserve constraint, so the loop can
       enter routing 0.57 ns into its reserve, and sign-off never reads that
       constraint, so the base can pass while ECO 1 cannot close.
     - high
     - The slack against each reserve must be at least zero on the routed
       base, read by ``scripts/eco_reserve.tcl`` in ``make signoff``. If the
       loop cannot hold a raised reserve, the sorter's RTL changes before
       netlist freeze. It did: the compare is split, and on run g6 the patch
       cost 1.43 ns, so the reserve is 1.73 ns from the next rebuild on. On
       run g7, built with 1.73 ns, the patch cost 1.61 ns with global-route
       wires and the loop kept +0.06 ns. On the routed bases f7 and f8 it
       cost 1.654 and 1.795 ns, so the reserve is 2.1 ns from the next
       rebuild on. Three placements with it read -0.26, +0.02 and -0.05 ns
       beyond it, within the placed allowance, and none has been routed.
     - ``scripts/eco_reserve.tcl`` in ``make signoff`` (it now times with
       propagated clocks), and the ECO 1 rehearsals on runs g4 and g6
   * - G3
     - The reserve constraint tightens only paths from the word queue's head,
       while the threshold compare lands before the queue, in a stage that
       had 1.95 ns in f1, is not mapped for delay and is not padded. The
       threshold also crosses about 2 mm of the strip (an estimate).
     - high
     - The stage where the compare lands is mapped for delay and padded, the
       constraint names its endpoints, and the rehearsal counts repeaters,
       hold cells and moved cells against the 250-cell limit. On run g6 the
       patch still took 658 cells and missed the stage by 2.01 ns, because it
       copied the queue's multiplexers. With the masks as kit cells and the
       ECO search pairing on the hook buffers' outputs, it took 314 cells on
       run g7 (287 in the patch, 146 of them the eight compares) and missed
       the stage by 0.744 ns with global-route wires. On f7's routed base it
       took 318 cells, and its detailed route was stopped unfinished. This
       stays open.
     - The ECO 2 rehearsals on runs g4, g6 and g7, the ECO 2 run on f7
       (``eco/run_f7.rst``), and the reserve slack in ``make signoff``
   * - G4
     - Diodes placed in the room that the padding leaves would take the
       sites padded for the ECOs. They stay in the frozen placement, and the
       ECO's cells then push neighbours aside, each counted against 250.
     - medium
     - Every stage that legalizes on the routed database sets the ECO
       padding first, so diodes and repair buffers stay out of the padded
       sites. ``scripts/check_floorplan.tcl`` confirms that they are free.
     - ``scripts/check_floorplan.tcl`` on the routed base in ``make
       signoff``, seen to fail with a cell moved into a padded site. It
       found 40 diodes in the padding on run f5, whose diodes went in after
       the legalization, and none on runs f7 and f8, where the diodes stay
       movable and are legalized with the repair. The antenna stage's own
       placement check caught one diode of its first run on f8 against a
       padded register, and the stage now legalizes its diodes the same way.
   * - G5
     - The requirements aim CI at 20 minutes on every landing, and the
       revision had raised it to 30.
     - medium
     - CI keeps its aim of 20 minutes. It took 24.5 and 20.6 minutes in two
       rehearsals at the end of the first session on the revised flow, then
       18.6 minutes in the landing's own run, and 18.7 and 18.8 minutes in
       rehearsals on clean clones with a detailed route running beside them
       (commits ``f95f914`` and ``341e658``), and 20.2 minutes at ``5224877``,
       whose placement repair works against the slower wires of the ss
       corner, again with a route beside it, and 20.8 minutes at
       ``f7cc328`` with two detailed routes beside it and 21.6 minutes at
       ``76adea4`` with little else running, over the aim again. With the
       function checks run beside the flow, it took 18.3 and 19.96 minutes at
       ``275da6d`` and ``c85397d`` with nothing else running and 20.2
       minutes at ``8f72df8`` beside an ECO sign-off and a detailed route.
     - The CI time in each landing's closing note
