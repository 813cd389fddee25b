Felting-RAST specification
==========================

Felting-RAST is the coverage rasterizer of the instrument-cluster display
controller. It takes the path flattener's line segments, grouped by path, and
returns the exact winding-weighted area of each path in every pixel of a
256x8-pixel tile, as 8-bit alpha for the compositor. It is one flat sky130hd
block, ``rast_top``, clocked at 88 MHz (11.36 ns), with eight SRAM macros.

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. Port timing, register fields and the outcome of
colliding requests are in the interface document (:doc:`interface`).

Operation
---------

The host sends, for each tile, a tile configuration packet, an optional clip
packet, and then the tile's paths. Each path is a run of segment packets
closed by an end-of-path packet. For each path the block sends the quads
(four horizontally adjacent pixels) that have any non-zero alpha, in row order
and then quad order, followed by one end beat.

Inside, a path moves through these units:

1. ``seg_input`` decodes packets, keeps the configuration, and queues a path
   descriptor (fill rule, clip rectangle, error flag) for every path.
2. ``edge_setup`` moves each segment into tile coordinates, clips it to the
   tile's eight rows, turns it top-down and writes one sort record.
3. ``edge_sort`` writes the records into one bank of the edge-sort buffer,
   orders them by top y with merge passes between the two banks, and streams
   the last pass, with each edge's stepping terms and slope, to the list.
4. ``active_list`` works one pixel row at a time. It retires edges that ended,
   steps the others to the new row, keeps the list ordered by the left end of
   each edge's piece in the row, inserts edges that start in the row, and
   hands the row's pieces to the band walker.
5. ``band_walker`` walks the row quad by quad. For each quad it sends the
   span term (the signed height of every piece that lies wholly to the left)
   and up to two cutting pieces per pass to the four lanes.
6. ``coverage_lane`` k computes the signed coverage of pixel 4q+k.
7. ``accumulator`` adds the passes of a quad and writes the sum into the
   coverage row buffer (CRB).
8. ``resolve`` reads each finished row, applies the fill rule and the clip
   rectangle, and sends alpha to the compositor.

Units of measure
----------------

All arithmetic is on integers, in these units throughout.

============  ====================================  ==========================
Name          Unit                                  Used for
============  ====================================  ==========================
``U4``        1/16 pixel                            input coordinates
``Y4``        1/16 pixel                            tile y (0 to 128)
``X11``       1/2048 pixel                          tile x, signed 24 bits
``C12``       1/4096 of a pixel's area              coverage and accumulators
============  ====================================  ==========================

A pixel row r of the tile spans Y4 values 16r to 16r+16. Pixel k of a row
spans X11 values 2048k to 2048k+2048, and quad q holds pixels 4q to 4q+3.

``floor(a / b)`` rounds towards minus infinity and ``a mod b`` is the
matching remainder, in [0, b) for b > 0. ``round(P, s)`` is
``floor((P + 2^(s-1)) / 2^s)`` for s > 0, that is, rounding half up.

Stream packets
--------------

Every packet on ``seg_data`` is 64 bits, with the opcode in bits 63:62.

==========  ==========================  ======================================
Opcode      Packet                      Fields
==========  ==========================  ======================================
0           segment                     ``x0`` [59:45], ``y0`` [44:30],
                                        ``x1`` [29:15], ``y1`` [14:0]
1           end of path                 none
2           configuration               bit 61 selects the tile packet (0) or
                                        the clip packet (1)
3           reserved                    none
==========  ==========================  ======================================

Segment coordinates are unsigned 11.4 fixed point in panel pixels (unit U4),
so they cover 0 to 2047.9375. The segment runs from (x0, y0) to (x1, y1).

==============  ==========  ==========================================
Tile packet     Bits        Meaning
==============  ==========  ==========================================
``origin_x``    [60:50]     tile's left column, in panel pixels
``origin_y``    [49:39]     tile's top row, in panel pixels
``fill_rule``   [38]        0 non-zero, 1 even-odd
reserved        [37:32]     ignored by this revision
==============  ==========  ==========================================

==============  ==========  ==========================================
Clip packet     Bits        Meaning
==============  ==========  ==========================================
``x_min``       [39:32]     first visible column of the tile
``x_max``       [31:24]     last visible column of the tile
``y_min``       [18:16]     first visible row of the tile
``y_max``       [10:8]      last visible row of the tile
==============  ==========  ==========================================

Bits not named above are ignored. After reset the origin is (0, 0), the fill
rule is non-zero and the clip rectangle is the whole tile (0, 255, 0, 7). A
clip rectangle with ``x_min`` above ``x_max``, or ``y_min`` above ``y_max``,
hides every pixel.

Configuration and the path descriptor
-------------------------------------

The tile origin is applied to each segment when the segment is accepted, so a
tile packet in the middle of a path moves the later segments of that path.
The fill rule and the clip rectangle are taken when the end-of-path packet is
accepted, and apply to the whole path. They travel with the path in its
descriptor, so a configuration packet never changes a path that is already
inside the block. The descriptor queue holds four paths. ``seg_ready`` stays
low for an end-of-path packet while the queue is full.

A reserved opcode is dropped and sets the error flag of the path that is being
received. The flag is reported as overflow on the path's end beat.

Edge setup
----------

A segment is moved into tile coordinates in U4:

* ``X0 = x0 - 16 * origin_x``, ``Y0 = y0 - 16 * origin_y``, and the same for
  the second point.

Then it is turned top-down. When ``Y1 > Y0`` the edge runs downward, its
winding is +1 and ``up`` is 0; otherwise the points are swapped, the winding
is -1 and ``up`` is 1. The top point is called (XT, YT) and the bottom point
(XB, YB), with ``DX = XB - XT`` and ``DY = YB - YT``.

A segment is dropped, and writes no record, when any of these holds:

* ``DY = 0`` (a horizontal segment covers no area),
* ``YB <= 0`` or ``YT >= 128`` (it misses the tile's rows),
* both clipped x values below are at or beyond the tile's right side
  (``min(xtop, xbot) >= 256 * 2048``), since a piece right of the tile
  covers none of its pixels.

Otherwise the edge is clipped to the tile rows and stored with X11 x values:

* ``ytop = max(YT, 0)``, ``ybot = min(YB, 128)``, both in Y4.
* ``xtop = 128 * XT`` when ``YT >= 0``, else
  ``128 * XT + floor((0 - YT) * DX * 128 / DY)``.
* ``xbot = 128 * XB`` when ``YB <= 128``, else
  ``128 * XT + floor((128 - YT) * DX * 128 / DY)``.

Edges left of the tile are kept as they are. A lane reads any x left of the
tile as if it were on x = 0, which gives exactly the coverage of the clamped
edge, so the tile needs no cut on either side (see `Coverage of a piece`_).

Sort record
-----------

======================  ==========  =========================================
Field                   Bits        Meaning
======================  ==========  =========================================
``ytop``                [63:57]     top y, Y4, 0 to 127
``up``                  [56]        1 for winding -1
``ybot``                [55:48]     bottom y, Y4, 1 to 128
``xtop``                [47:24]     x at ``ytop``, X11, signed
``xbot``                [23:0]      x at ``ybot``, X11, signed
======================  ==========  =========================================

A path keeps at most 512 records. Records after the 512th are dropped and set
the path's overflow flag.

Edge sort
---------

The records of a path are written into one bank in arrival order. Merge passes
then build sorted runs of 2, 4, 8 and more records, each pass reading one bank
and writing the other, until one run remains. The merge compares ``ytop``
alone and, on equal keys, takes the record from the earlier run, so records
with equal ``ytop`` stay in arrival order. The last pass streams to the list
instead of writing a bank. A path of one record needs no pass before the last.

While a path's last pass streams out, the next path is written into the other
bank. Its merge starts once that last pass has ended.

Sort time
~~~~~~~~~

A path of n records takes P = ceil(log2 n) passes, or one pass when n is 1 or
2, and every pass but the last writes a bank. While those P - 1 passes run, the
sorter holds both banks and takes no records, so the next path's records wait
in edge setup and the stream stops behind them. The sort time W of a path is
the number of cycles from the one in which the sorter takes the path to the one
in which its last pass starts. W is 0 for one or two records.

The sorter takes a path in the cycle after the path's end-of-path record
arrives, once the previous path's last pass has ended. A pass is started in one
cycle and starts reading in the next. Two readers hold the heads of the two
runs that are being merged. The first reads runs 0, 2, 4 and so on of the
pass, the second runs 1, 3, 5 and so on, each in address order and straight on
into its next run. A reader asks for a read while records of its runs are left
to read and it holds fewer than three, counting reads that have not returned.
The bank serves one read per cycle. When both readers ask, the one that holds
fewer records is served, and the first reader wins a tie. A record returns two
cycles after its read and can be taken in that cycle.

The compare takes one record in each cycle in which every run of the current
pair that has records left has its head in its reader. After the last record of
a pair it goes on with the next pair in the next cycle, whichever run that
record came from. A pass that writes a bank ends in the cycle after its last
record is taken, and the next pass starts in that cycle.

The compare computes less-than and equality of the two top y values as two kept
nets and joins them in one kit ``or2`` that drives ``u_edge_sort.first_wins``,
so the tie-break change after netlist freeze replaces only that gate.

A write pass over n records therefore takes at least n + 4 cycles: the cycle
that starts it, three more until the first read of each run has returned, and
one per record. Every cycle in which the compare waits for a head adds one.
These waits come from the sharing of the read port, mostly in the first pairs
of a pass, so W depends on the order of the records as well as on their number.
The reference model computes W from the rules above. Some figures:

=======  =============  ================  =======================  ====================
Records  Write passes   (P - 1)(n + 4)    W, ``ytop`` rising or    W, ``ytop`` falling
                                          equal
=======  =============  ================  =======================  ====================
3        1              7                 7                        7
5        2              18                18                       19
9        3              39                41                       42
16       3              60                64                       63
64       5              340               348                      347
128      6              792               802                      801
=======  =============  ================  =======================  ====================

A path of 512 records, the most that a path keeps, repeats every ``ytop`` at
least four times and takes 4,142 cycles in rising and in falling order. In
rising order every pair ends with a record of its second run, and the next pair
still follows without a spare cycle. A first pass also waits while the
sorter's output register holds the previous path's end, until the stepping
stage takes it. W assumes that the register is free, as it is when the path
arrives at an empty block.

At the edge stream, W shows as ``seg_ready`` low for W + 2 cycles behind a path
that enters an empty block, when the next path follows without gaps with 16 or
more segments that each give a sort record inside the tile's rows.

Stepping terms
--------------

On the way into the list each record gets the terms that the list and the
lanes need, with ``dy = ybot - ytop`` (1 to 128) and ``dx = xbot - xtop``:

* ``q16 = floor(16 * dx / dy)`` and ``r16 = (16 * dx) mod dy``, the x step
  per pixel row;
* ``s = floor(16 * |dx| / dy)``, the same step without its sign;
* for the first row boundary below the top, ``B1 = 16 * (floor(ytop / 16) + 1)``,
  ``xnext = xtop + floor((B1 - ytop) * dx / dy)`` and
  ``rnext = ((B1 - ytop) * dx) mod dy``. These are used only when
  ``ybot > B1``;
* the slope ``g = 128 * dy / |dx|`` (pixels of y per pixel of x) as
  ``gm * 2^-E``, where ``E`` is the one integer for which
  ``gm = floor(128 * dy * 2^E / |dx|)`` lies in [8192, 16384). E lies
  between -1 and 29 and is sent as ``ge = E + 1``. For ``dx = 0`` both
  ``gm`` and ``ge`` are 0.

With these, x at any row boundary B below ``ytop`` is exactly
``xtop + floor((B - ytop) * dx / dy)``. The list keeps it by adding ``q16``
per row and carrying one more whenever the remainder reaches ``dy``.

Active-edge list
----------------

The list holds up to ``AEL_DEPTH`` edges (16 in this revision, see
`List depth`_). It works one
row at a time, rows 0 to 7 of each path in turn, and produces every row, even
one without edges.

For row r an edge is in the row when ``ytop < 16r + 16`` and ``ybot > 16r``.
Its piece in the row is:

* ``ya = max(ytop, 16r)`` and ``yb = min(ybot, 16r + 16)``, ``h = yb - ya``
  (1 to 16, Y4);
* ``xa`` is ``xtop`` when ``ya = ytop``, else x at boundary 16r;
* ``xb`` is ``xbot`` when ``yb = ybot``, else x at boundary 16r + 16;
* ``xl = min(xa, xb)`` and ``xr = max(xa, xb)``.

At the start of row r the list:

1. retires every edge with ``ybot <= 16r``,
2. steps the remaining edges to row r,
3. restores the order by ``xl`` (neighbours compare and swap, one pass per
   cycle, until a pass changes nothing),
4. inserts, in sort order, every edge with ``ytop < 16r + 16`` that has not
   been inserted, each at its place by ``xl``.

Retires therefore come before inserts. An edge that arrives while all
``AEL_DEPTH`` entries are in use is dropped and sets the path's overflow
flag; so does every later edge of that row. Edges of later rows are inserted
as usual once entries are free again. Each list operation (retire, step, one
compare-and-swap pass, one insert) changes the whole list in one cycle.

Pieces of the same row can cross. Each piece contributes its own exact area,
so a crossing needs no split of the band between them, and the swap pass only
restores the order that the band walker relies on.

List depth
----------

``AEL_DEPTH`` bounds how many edges may touch one pixel row. It was set from
the first synthesis of the whole RTL (Yosys, generic synthesis mapped to the
typical library), which counted 75,400 cells at a depth of 24 against the
planned 39,000. The list alone was 28,000 cells (about 1,165 per entry), the
four exact-area lanes 24,300 and the band walker 9,900. At a depth of 16 the
count is 65,500, the nearest to the plan that the accepted range of 16 to 32
allows, so the depth is 16. Edge setup drops the edges right of the tile, so
a row can hold ``AEL_DEPTH`` edges of one direction: a row that the list holds
without overflow winds at most 16 times either way, which the sums of the
walker, the lanes and the accumulator hold (see *Accumulator and coverage row
buffer*).

Size
----

The block's planned size is its measured size: 65,506 cells in the generic
count at ``AEL_DEPTH`` 16 (75,422 at 24), and 97,232 cells mapped for delay in
run f1. The plan's 37,900 cells undercounted three units. Each lane carries two
14 x 24 multipliers and two squarers for the exact area, a list entry holds 157
bits with its own step adder and comparator, and the sorter's stepping stage
runs three dividers in each of its four engines. Depth 16 is the nearest to
the customer's 39,000 that the range of 16 to 32 allows, and nothing was added
or cut to move the count.

Since run f1 the netlist is mapped for area wherever a path has slack (see
*Area gate*), which brings the same logic, with the pass register of each lane
and a clock gate for each entry of the row copy, to 74,899 cells before scan,
against 97,232 in run f1. The cell count of the
specification is the measured one, and every figure of the floorplan follows
from it.

Band walker
-----------

The band walker copies the row's pieces when it takes the row, so the list can
prepare the next row while the walker issues this one. Each entry of the copy
(76 flops) is clocked through a gate of its own. For quad q (X11 span
8192q to 8192q + 8192) each piece is:

* closed when ``xr <= 8192q``: it lies wholly to the left of the quad,
* right when ``xl >= 8192q + 8192``: it lies wholly to the right,
* cutting otherwise.

The span term of quad q is ``H = sum of w * h * 256`` over the closed pieces,
in C12 modulo 2^17, with w the piece's winding. The walker issues the quads
that have a cutting piece or a non-zero span term, in ascending order, and
skips the others. A quad with n cutting pieces takes ``max(1, ceil(n / 2))``
passes, one per cycle and back to back. The first pass carries H and the
first two cutting pieces in list order; later passes carry a span term of zero
and the next two. For each cutting piece the walker sends

* ``x0 = xl`` and ``x1 = xl + floor(h * s / 16)``, the far end of the line
  that starts at ``xl`` with the edge's slope,
* ``h``, w and the slope ``gm``, ``ge``.

The row's last pass carries the row-end flag, and a row without any pass
sends the flag alone, so consecutive rows need no spare cycle. Before the
first pass of row r of a path the walker waits until resolve has read row r of
the previous path (the row interlock).

Coverage of a piece
-------------------

Every lane registers each pass as it arrives from the walker, in a pass
register of its own, and its logic reads only that copy.

Lane k of quad q serves pixel ``k' = 4q + k``, with ``K = 2048 * k'``. For a
cutting piece the lane computes ``c`` in C12 from ``x0``, ``x1``, ``h`` and
``g = gm * 2^-E``:

=====  ========================================  ============================================
Case   Condition                                 c
=====  ========================================  ============================================
1      ``x1 <= K``                               ``256 * h``
2      ``x0 >= K + 2048``                        0
3      ``x0 >= K`` and ``x1 <= K + 2048``        ``round(h * (2K + 4096 - x0 - x1), 4)``
4      ``x0 >= K`` and ``x1 > K + 2048``         ``round(gm * a^2, E + 11)``, ``a = K + 2048 - x0``
5      ``x0 < K`` and ``x1 <= K + 2048``         ``256 * h - round(gm * e^2, E + 11)``, ``e = x1 - K``
6      ``x0 < K`` and ``x1 > K + 2048``          ``round(gm * (K + 1024 - x0), E - 1)``
=====  ========================================  ============================================

The first case that matches applies. Case 3 is the trapezoid inside the
pixel, case 4 the triangle right of a piece that enters the pixel and leaves
through its right side, case 5 the pixel less the triangle left of a piece
that enters through the left side, and case 6 a piece that crosses the whole
pixel. The conditions only see x0 and x1, never x itself clamped to the tile,
so an edge left of the tile gives every pixel the full ``256 * h``, exactly
as a vertical edge on x = 0 would. Case 6 needs ``g < 1``, so its shift
``E - 1`` is at least 13.

Because ``gm`` and ``x1 - x0`` are both rounded down, the line never climbs
more than h, and c always lies in [0, 256h].

The lane value of a pass is ``span + sum of w * c`` over its pieces, modulo
2^17. The coverage of pixel k' in the row is therefore, in C12 and modulo
2^17, the sum over every piece of the row of w times

* ``256 * h`` if the piece is closed for quad q,
* 0 if it is right of quad q,
* ``c`` of the table above if it cuts quad q.

The sum does not depend on the order of pieces or on how they share passes.

Accumulator and coverage row buffer
-----------------------------------

The CRB is four 256x32 macros. Pixel (x, y) of the tile lives in macro
``x mod 4``, word ``{y[2:0], x[7:3]}``, half ``x[2]`` (bits 15:0 or 31:16).
A quad touches the same word half in all four macros.

The accumulator adds the lane values of a quad's passes and writes the sum's
word (below) once, on the last pass, with the byte mask of the half. A quad is
issued once per row of a path, so the buffer is never read to accumulate, and
the two quads of one word never interfere. Every sum wraps modulo 2^17 (a 17-bit
two's complement value s with 12 fraction bits, covering -16 to just under 16).
A row that the list holds without overflow has at most ``AEL_DEPTH`` pieces,
so its true sum lies within +-16 pixels, and modulo 2^17 only +16 and -16 meet,
which both rules read alike.

The buffer holds a 16-bit word for each pixel, which the accumulator forms
from s: s itself where ``-4096 <= s < 4096`` (below one pixel), and
otherwise the value in [4096, 12288) that equals s modulo 8192 (two pixels),
which is ``s[12:0]`` when ``s[12]`` is 1 and ``8192 + s[11:0]`` when it is 0.
Non-zero reads every word of one pixel or more as full, and even-odd reads the
word modulo two pixels, so both rules give the alpha of the true winding up to
``AEL_DEPTH`` either way.

Resolve
-------

Resolve starts row r of a path once the accumulator has written the row's last
quad. It reads only the words that the path wrote in that row, which a
touched map of one bit per quad records, and sends the row's quads in
ascending order. It then clears the row's touched bits and releases the row
to the band walker.

For the word v, with ``m = |v|`` (0 to 12287):

* non-zero: ``alpha = min(255, floor((255 * m + 2048) / 4096))``;
* even-odd: ``t = m mod 8192``, ``f = t`` when ``t <= 4096`` else
  ``8192 - t``, and ``alpha = floor((255 * f + 2048) / 4096)``.

The fill rule sees only the pixel's sum, so where regions of different winding
meet inside a pixel, alpha differs from the covered area (two coincident loops,
or two abutting loops of opposite direction).

A pixel outside the path's clip rectangle gets alpha 0. A quad whose four
alpha values are all 0 is not sent. After row 7 of a path resolve sends the
end beat, whose alpha, quad and row fields are 0.

===================  ==========  ===========================================
Output beat          Bits        Meaning
===================  ==========  ===========================================
``alpha``            [31:0]      pixel 4q in [7:0] up to pixel 4q+3 in [31:24]
``quad``             [37:32]     quad q in the row, 0 to 63
``row``              [40:38]     row in the tile, 0 to 7
``last``             [41]        end beat of the path
``overflow``         [42]        on the end beat: the path lost edges
reserved             [47:43]     0
===================  ==========  ===========================================

Overflow is set when an edge found the list full, a path had more than 512
records, or the path contained a reserved opcode. It is 0 on every other beat.

Accuracy
--------

The reference model computes the exact coverage of each path with rational
arithmetic beside the bit-accurate result, and checks the difference on every
generated case. The roundings of one cutting piece add up as follows, in X11
units along the row:

* the record's clipped ends are rounded down (less than 1),
* x at a row boundary is rounded down from the line through those ends
  (less than 1 more),
* ``x1`` is built from ``s``, itself rounded down (less than 1 more),
* ``gm`` is rounded down (less than 1/4 across one pixel).

The line that a lane uses therefore lies less than 3.25 units left of the
exact edge. One unit over a full row is 2 C12, and the lane rounds once more
by at most 1/2 C12, so one cutting piece is off by less than 7 C12. For a
pixel that n pieces of a row cut, the bit-accurate sum lies within ``7n`` C12
of the exact winding-weighted area, and alpha within ``1 + n`` of the exactly
rounded alpha. A pixel that no piece cuts is exact. The generated cases reach
5.9 C12 for one piece (sub-case X1 of the directed case).

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. It must be held low for at least four rising edges of ``clk``.
While it is low, and until the synchronizer releases it, ``seg_ready`` and
``pix_valid`` are low. A reset drops every path inside the block, restores the
configuration to its reset values and empties the descriptor queue. The
buffers' contents are not cleared and need not be, since the touched map is.
The first packet after a reset can be accepted in the first cycle in which
``seg_ready`` is high.

Throughput
----------

The stated rate is four coverage pixels per cycle. The bench measures it on
the sustained workload (``+test=workload``): back-to-back filled rectangles,
circles of 32 segments, quadrilaterals and pentagons that each cover nearly
the whole tile, with ``pix_ready`` held high. ``coverage_pixels_per_cycle``
is the number of pixels with non-zero alpha in the output beats, over the
cycles from the first accepted packet to the last output beat. Every stall
inside that window counts, including the wait for the sorter between paths.
The goal is 3.9 for these paths; four lanes give at most 4.0. Paths with more
edges in the tile's rows, or with less of the tile covered, can give less. The
same run prints ``output_pixels_per_cycle``, four pixels per beat other than
end beats, over all cycles after reset.

Clocks, modes and scan
----------------------

There is one clock, ``clk``, and one reset, ``rst_n``.

=========  ================================  =============  ==============
Mode       ``scan_en``                       ``test_mode``  ``clk`` period
=========  ================================  =============  ==============
func       0                                 0              11.36 ns
shift      1 while shifting, 0 for capture   1              40 ns
=========  ================================  =============  ==============

In shift mode the SDC holds ``test_mode`` and times ``scan_en`` as a signal.

Register groups with an enable (list entries, the walker's row copy, lane
stages, sorter prefetch, configuration) are clocked through ``clock_gate`` on
``sky130_fd_sc_hd__sdlclkp``, whose test enable is ``scan_en``. Scan is mux-D,
inserted by the flow after floorplanning, in 8 chains of about equal length.
In ``test_mode`` the reset synchronizer is bypassed.

``scan_en`` reaches 11,848 select pins (scan flops and clock-gate test
enables), and in shift it must settle within the 28 ns that its 12.0 ns
budget leaves of the period. The placement repair builds its tree before any
other buffering: the pins are split in halves across the longer side of their
bounding box until each group has at most 24, each group gets a ``buf_4`` at
its centre, and the buffers are grouped the same way, at most 12 under a
``buf_8``, level by level, up to the port buffer (512, 64 and 8 buffers).

Floorplan
---------

Data moves from west to east, and so does the floorplan. The edge stream
enters on the west edge beside the edge-sort buffer, the active-edge list sits
in the middle with no macro in it, and the coverage row buffer and the lanes
fill the east end beside resolve and the compositor pins. The sort and CRB
regions each leave a channel along the core's centre line. The two channels
line up and meet the list region, so the main data path and the clock trunk
run straight from the west pins to the east pins without passing a macro.

What decided the floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: ../runs/final_f7.png
   :width: 100%

The picture is the routed layout of run f7 (``runs/f7.rst``), west on the
left. The sort banks fill the west end, the list region is the dense band in
the middle, and the four CRB macros stand at the east end.

The neighbours fix most of it. The block fills a strip between the glyph cache
and the display timing block, so the outline is long and narrow and the long
edges abut them with no signal pins. The pins can only go on the short edges,
the edge stream on the west and the compositor link on the east, and the data
then has to cross the whole length. The units are laid out in the order in which
the data passes them, so that no bus runs back against the flow.

The eight macros take 1.90 of the core's 3.59 mm2. The edge-sort buffer is
the first thing a segment reaches and the CRB the last before resolve, so the
sort banks sit at the west end and the CRB at the east end. Each pair of
macro rows is split north and south around a centre channel that holds the
logic of its region, lines up with the pins and carries the clock trunk. The
CRB uses both ports of every macro, so its macros also keep channels on every
side, and lane k sits beside macro k, which is the only one it talks to.

The list gets the middle of the strip and no macro, because every entry
compares with the incoming edge and with its neighbour and feeds all four
lanes. That bus needs the full height of the strip to spread. Run f1 showed
what happens otherwise: the lanes could not fit beside the CRB and spilled
west, the list was packed into a band a third of the core high, and global
route overflowed by 8,785 gcells there. The regions therefore have area
targets of their own, the list's registers are placed as an array of entry
columns over the full height, and the lanes are held to the east part of the
list region and the CRB channels (`Area by region`_, `List array`_). On run f7
the list region routes without a violation.

Outline
~~~~~~~

The starting utilization is the standard-cell area of the scan-inserted
netlist over the core area that rows can use, which is the core less the
macros and their 10 um halos. It is 45%, and the aspect ratio is about 3:1.

The outline is worked out from the measured netlist. Synthesis, mapped for
delay, gives 97,232 cells, of which 11,185 are flops. After scan insertion the
standard cells take 701,070 um2.

==============================  ===============================================  ===========
Step                            Arithmetic                                       um2
==============================  ===============================================  ===========
Standard cells                  measured on the scan-inserted netlist            701,070
Row area at 45%                 701,070 / 0.45                                   1,557,933
Macros                          4 x 683.10 x 416.54 + 4 x 479.78 x 397.50        1,901,004
Halos inside the core           2 x (693.10 x 426.54 - 683.10 x 416.54)          124,699
                                + 2 x (703.10 x 426.54 - 683.10 x 416.54)
                                + 4 x (499.78 x 417.50 - 479.78 x 397.50)
Rows lost to rounding           cut rows round outward to whole rows             4,864
Core                            1,557,933 + 1,901,004 + 124,699 + 4,864          3,588,500
==============================  ===============================================  ===========

A macro that stands flush with the core edge keeps only the inner part of its
halo. The low-word sort macros touch two core edges, the high-word sort macros
one and the CRB macros none, which gives the three terms of the halo row.

At 3:1 the height is sqrt(3,588,500 / 3) = 1,093.7 um, rounded to 402
rows of 2.72 um (1,093.44 um). The width is then 3,588,500 / 1,093.44 =
3,281.8 um, rounded up to 7,135 sites of 0.46 um (3,282.10 um). The rows of
this outline measure 1,558,212 um2, so the utilization is
701,070 / 1,558,212 = 45.0%.

The die adds a margin of 10.12 um on the west and east sides and 10.88 um on
the north and south sides, and measures 3,302.34 x 1,115.20 um. The margins
are 22 sites and 4 rows, which keeps the core origin on the site and row
grids. They also leave a routing corridor beside the macros that stand flush
with the core edge.

The estimate before freeze was 420,000 um2 of cells and a 3,000 x 1,000 um
core, and the measured netlist is 1.67 times that, mainly because the lanes,
the list and the sorter's stepping stage came out larger than their estimates
and because the netlist is mapped for delay. The outline is fixed from here
on.

Regions
~~~~~~~

Positions are in um from the core's lower left corner. Die coordinates add
10.12 to x and 10.88 to y. The core's centre line is at y = 546.72.

=============  ====================  =========  ===============================================
Region         x                     Width      Contents
=============  ====================  =========  ===============================================
Sort           0 to 1,436.00         1,436.00   edge-sort buffer, ``seg_input``, ``edge_setup``,
                                                ``edge_sort`` and the stepping terms
List           1,436.00 to 2,212.26  776.26     ``active_list`` and ``band_walker``, full
                                                height, no macros
Lanes and CRB  2,212.26 to 3,282.10  1,069.84   CRB macros, ``coverage_lane`` x4,
                                                ``accumulator``, ``resolve``
=============  ====================  =========  ===============================================

The sort region is two macro columns, the gap between them and the east halo:
683.10 + 59.80 + 683.10 + 10 = 1,436.00 um. The west column stands on the
west edge of the core, so its west halo lies in the die margin and costs no
rows.

The CRB region is laid out from the east edge, with a 40 um channel east of
the macros and a 60 um gap between the columns. It ends at the west column's
halo. With the macros on the site grid (see `Macros`_) it measures
10 + 479.78 + 60.26 + 479.78 + 40.02 = 1,069.84 um.

The list region is what is left between the two halos, 776.26 um of rows over
the full height. It holds the list and the walker with its row copy. It gets
no macro because every entry compares with the incoming edge and with its
neighbour and feeds all four lanes, and that bus needs the whole height to
spread.

Area gate
~~~~~~~~~

The list, the walker, the lanes, resolve and the accumulator can only use the
list region and the CRB region. Run f1 mapped every gate for delay, and at its
size those five units would fill the two regions to an average of 0.58, above
the 0.555 at which run f1's list region overflowed global route. The
synthesized netlist must therefore bring the five units together at least 10%
under run f1's synthesized netlist, before anything is placed.

Synthesis maps for area wherever a path has slack, in three sets of cells:

* Mapped for delay: the sorter and its stepping stage, edge setup, and
  resolve's alpha and output stages. The sorter loop and resolve's stages keep
  their slack for the ECOs (see *ECO reserves*), and the dividers of edge
  setup and of the stepping stage started repair 8.46 ns short when mapped for
  area.
* Mapped for area with its depth kept (ABC's ``map -a``): the fan-in cones of
  each lane's pass register, case, square and rounding stages, and of the list
  entries. With ABC's area mapper ``amap`` these stages ended repair 1.1 to
  2.9 ns short.
* Everything else, with ``amap`` after fraiging and rewriting, once Yosys has
  extracted the full adders of the carry-save trees onto ``fa_1`` cells.

Carries use Yosys's default Brent-Kung map, because Kogge-Stone cost about 6%
of the block's area. The sets are chosen in the flat netlist, by source
attribute and by register cone (``flow/settings.tcl``), so they follow placed
timing rather than unit boundaries. Repair after placement then closes what is
left. ``scripts/unit_area.tcl`` assigns every cell of the netlist to a unit and
measures the gate. Run s1 records the trials.

==================  ===========  ============  ======
Unit                f1 (um2)     Now (um2)     Change
==================  ===========  ============  ======
Lanes (four)        185,397      170,361       -8.1%
List                165,382      152,498       -7.8%
Walker              88,739       76,236        -14.1%
Resolve             52,853       51,617        -2.3%
Accumulator         4,243        3,675         -13.4%
Gated units         496,614      454,386       -8.5%
==================  ===========  ============  ======

The gate is missed. Mapping for area alone reaches -11.5% with ``amap``
everywhere it is allowed, but then the lanes and the list miss placed timing
by up to 2.9 ns, and with the mapping that placed timing needs the five units
come to -8.5%. The gate stood for "the list region routes", and the detailed
route now decides that instead (see *Routing and repair*): run f2 routed the
list region to no violations in 22 rounds. The gate stays here as measured and
missed, ``make check-area`` keeps reporting it and fails, and the synthesis
stage records the figure and goes on. The list's step cones may be mapped for
delay where placed timing needs it, as long as the region densities hold. The
list's microarchitecture change (the fields that only the lanes read kept in a
table that does not move with the entries) starts only on the route's result,
by the rule in *Routing and repair*.

The lanes now hold the pass register of each lane and the walker's far-end
adders that feed it (see *Band walker*), which run f1 counted to the walker.
Those registers and the per-entry copy gates added about 16,000 um2 to the
gated units. The sorter measures 85,811 um2 and edge setup 32,950 um2. The
whole netlist has 74,899 cells and 584,342 um2, of which 11,686 cells are
flops, against 97,232 cells and 631,074 um2 in run f1.

Area by region
~~~~~~~~~~~~~~

Every unit belongs to one region, and every region has a target density. A
region's density is the standard-cell area placed in it over its rows, which
are its core area less the macros, their halos and the placement blockages.
The list region is split at x = 1,967.60. The list and the walker take the
part west of the split at 0.50. The lanes, the accumulator and resolve take
the part east of it (267,420 um2 of rows) together with the CRB region
(300,297 um2) at 0.60. The sort region keeps the placement target of 0.555.

The split is a setting and will move with the area that synthesis recovers.
It is placed where run f1's list and walker after repair (290,625 um2) come to
exactly 0.50: 1,436.00 + 290,625 / (0.50 x 1,093.44) = 1,967.58, rounded to
1,967.60.

The regions, with run f1's figures after repair. A region's own units are
given with their density over its rows in parentheses, and the placed density
counts every cell placed in the region, taps and repair buffers included.

=======  ====================  ==========  ======  ===============  ===============
Region   x (um)                Rows (um2)  Target  Own units (um2)  Placed density
=======  ====================  ==========  ======  ===============  ===============
Sort     0 to 1,436.00         344,552     0.555   151,891 (0.441)  0.527
List     1,436.00 to 1,967.60  581,170     0.50    290,625 (0.500)  0.513
Lanes    1,967.60 to 3,282.10  567,717     0.60    268,445 (0.473)  0.503
=======  ====================  ==========  ======  ===============  ===============

Each unit's placed area in run f1 after repair, and the share of it that lies
inside its own region:

=========================  ======  ============  ======
Unit                       Region  Area (um2)    Inside
=========================  ======  ============  ======
``u_edge_sort``            Sort    101,723       99%
``u_edge_setup``           Sort    39,001        100%
``u_seg_input``            Sort    11,101        100%
``u_reset_sync``           Sort    66            100%
``u_active_list``          List    184,536       67%
``u_band_walker``          List    106,089       70%
``g_lane[0]``              Lanes   52,139        34%
``g_lane[1]``              Lanes   49,045        100%
``g_lane[2]``              Lanes   48,271        15%
``g_lane[3]``              Lanes   49,061        94%
``u_resolve``              Lanes   61,749        98%
``u_accumulator``          Lanes   4,793         100%
``g_crb[0]`` to ``[3]``    Lanes   3,388         100%
=========================  ======  ============  ======

Cells that the flow adds after placement belong to no unit. They count in the
region where they are placed, and in run f1 they were 27,968 um2 of repair
buffers and 26,333 um2 of taps, and after the clock tree 36,485 um2 of clock
buffers and 17,811 um2 of hold buffers.

Run f1 keeps to the budget in sum, but its placer mixed the units. Lanes 0
and 2 lie mostly west of the split, and about a third of the list and the
walker lies outside their part. With the clock tree in, the cells placed in
the list's part reach a density of 0.553.

``scripts/area_budget.tcl`` recomputes the table from a placed database. It
takes each cell's unit from the property that global placement stores, and a
cell without one is assigned by the flow's own fan-out vote. A cell lies in
the region that holds the centre of its box. The script fails when the cells
placed in a region, or the cells of the region's own units, exceed its target
by more than 0.02, and when a unit belongs to no region or a region has no
rows or no cells.

Cut count of the list region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list and the walker must route within their own part of the list region,
so the nets that have to cross each cut of it are counted and set against
the tracks there. Cuts lie every 10 um in x and in y. Each is counted over its
whole length and also in windows of 150 um that overlap by half, because a
long cut averages a narrow band away. Inside an entry column the horizontal
cuts are counted over the column's width only. The column is the box of the
placed registers of one entry (``u_active_list.g_entry[k]``), or a given x
range.

A net counts at a cut when it has pins on both sides of the cut among its
pins within the cut's span. Every route that stays within the box of those
pins crosses the cut, so the count is a lower bound for the routed net, which
adds detours and the branches of its tree.

A vertical cut is crossed by met1 and met3 tracks and a horizontal cut by met2
and met4 tracks, taken from the database's track grids. Tracks within spacing
of a supply wire are lost. The met1 rails take 2 of the 8 met1 tracks in each
row. The met4 straps are 1.6 um wide, every 55.2 um for each supply net and so
one every 27.6 um, and each takes 2 met4 tracks. A cut along a strap also loses
the tracks under its met2 and met3 via pads. The global-route reserve of 20%
comes off the rest. For example, a full-height vertical cut has
(3,216 - 804 + 1,608) x 0.8 = 3,216 tracks and a 150 um window 441. A
horizontal cut across a 31.5 um column has 68 met2 and 34 met4 tracks, of
which a strap takes 2, so (68 + 34 - 2) x 0.8 = 80.

The ratio of nets to tracks must not exceed 1.0 at any cut, and
``scripts/cut_count.tcl`` fails where it does. Run f1 fails, in the area
x = 1,436.00 to 1,967.60 after repair:

==========================  ==============================  =====  =======  =====
Cuts                        Worst (um)                      Nets   Tracks   Ratio
==========================  ==============================  =====  =======  =====
Vertical, full height       x = 1,766                       2,280  2,894.4  0.788
Horizontal, full width      y = 630                         1,289  1,356.0  0.951
Vertical, 150 um windows    x = 1,766, y = 600 to 750       471    396.8    1.187
Horizontal, 150 um windows  y = 650, x = 1,811 to 1,961     388    372.8    1.041
Entry columns               entry 11, y = 670               823    753.6    1.092
==========================  ==============================  =====  =======  =====

The cut at x = 1,766 lies on a met4 strap, and a cut beside it has 441 tracks
per window. The entries of run f1 are not columns: their register boxes are
105 to 435 um wide and overlap.

Note that the bound is not enough on its own. In run f1's global route more
than 90% of the windows whose count exceeded 0.8 of their tracks overflowed,
and those windows held about 95% of the overflow along the cuts.

The array of the revised flow misses the bound inside its entry columns
(1.218 nets per track at a horizontal cut of entry 8, run g3), and the count
stays in ``make check-budget`` as measured and missed. Like the area gate, it
stood for the route result, and run f2 routed the list region without
violations (*Routing and repair*).

Macros
~~~~~~

In R0 a macro has the pins of its read-write port (port 0) on its left and
bottom edges and those of its read port (port 1) on its right and top edges.
Note that a few port 1 address pins also sit on the bottom edge (two on the
512-word macro, four on the 256-word one). The power ring is met4 on the left
and right sides and met3 on the top and bottom.

=========================================  ===========  ==================
Macro                                      Orientation  Lower left (x, y)
=========================================  ===========  ==================
Bank A, low word (``g_bank[0].u_low``)     MY           0.00, 676.90
Bank A, high word (``g_bank[0].u_high``)   R0           742.90, 676.90
Bank B, low word (``g_bank[1].u_low``)     R180         0.00, 0.00
Bank B, high word (``g_bank[1].u_high``)   MX           742.90, 0.00
CRB 0 (``g_crb[0]``, north-west)           R0           2,222.26, 655.94
CRB 1 (``g_crb[1]``, north-east)           R0           2,762.30, 655.94
CRB 2 (``g_crb[2]``, south-west)           MX           2,222.26, 40.00
CRB 3 (``g_crb[3]``, south-east)           MX           2,762.30, 40.00
=========================================  ===========  ==================

The flow works out each place from the macro sizes, the 60 um gaps and the
40 um CRB channels, and rounds x down to the site grid. This is why the sort
gap is 59.80 um, the CRB gap 60.26 um and the CRB east channel 40.02 um.

The edge-sort buffer uses port 0 only. Bank A stands along the north edge and
bank B, mirrored, along the south edge, both flush with the core edge. Both
banks then show their bottom-edge data pins to the centre channel. The west
column is mirrored as well, so both columns show their left-edge address and
control pins to the gap between them. The low word sits in the west column,
flush with the west edge, and the high word, which holds the sort key, in the
east column nearer the sorter and the list. The top-edge pins of the unused
port face the core edge, and so do the right-edge pins of the west column. The
die margin there leaves room for their wires to the ties and to the port's
clock pin.

The CRB uses both ports, so every CRB macro needs a channel on every side. The
north row stands in R0 and the south row in MX. The write data pins then face
the centre channel, where the lanes and the accumulator sit, and the read data
pins face the north and south channels, where the read data is registered
beside the macro and sent east to resolve. Macro k holds the pixels with
x mod 4 = k, and lane k works with macro k alone. Lanes 0 and 2 therefore
belong in the west half of the centre channel and lanes 1 and 3 in the east
half. Each CRB row stands 40 um from its core edge. The outer channel carries
the read data, address and select of two macros (about 80 wires, some 20 um of
met1 and met3 tracks) beside the 10 um halo, and 40 um leaves room for their
buffers. The CRB centre channel (y = 437.50 to 655.94) lies within the height
of the sort centre channel (y = 416.54 to 676.90), and both contain the centre
line.

Channels
~~~~~~~~

=============================  ==========================  ======================================
Channel                        Size (um, macro to macro    Use
                               or macro to core edge)
=============================  ==========================  ======================================
Sort centre channel            1,426.00 x 260.36           stream input, edge setup, sorter,
                                                           stepping terms, clock trunk
Sort gap                       59.80 x 416.54, north and   port 0 address and control pins
                               south
Die margin at the sort macros  10.12 west, 10.88 north     wires to the ties and clock of the
                               and south, outside the      unused port
                               core
CRB centre channel             1,019.82 x 218.44           lanes, accumulator, CRB write pins,
                                                           resolve at its east end, clock trunk
CRB middle channel             60.26 x 397.50, north and   port 1 side pins of the west column,
                               south                       port 0 side pins of the east column
CRB north and south channels   1,019.82 x 40.00            read registers, read data to resolve
CRB east channel               40.02 x 1,093.44            port 1 side pins of the east column,
                                                           read data to resolve
=============================  ==========================  ======================================

The halos take 10 um from each macro side of a channel, so a gap between SRAM
columns has about 40 um of rows and a CRB outer channel 30 um. Soft placement blockages cover
the four gaps between SRAM columns over the height of the macros beside them.
Global placement then keeps cells out of the mouths that the routes to the
macros' side pins pass through.

The cells of the sorter's compare stage and of resolve's alpha and output
stages are padded to a local density of 50%, below the placement target,
which leaves room for the two ECOs' cells beside the logic they change. No
other cell is padded. The placer and the congestion map decide how
far the lanes spread from the centre channel into the north, south and east
channels. The list-to-lane bus is registered once in each region, and the
lane-to-macro paths stay inside the CRB region.

List array
~~~~~~~~~~

The list is placed as a bit-sliced array. Each entry gets a column of 31.28 um
(68 sites) over the full core height, entry 0 at the west edge of the list
region (x = 1,436.12) and entry 15 ending at x = 1,936.60. The walker's gather
takes the 31.0 um strip from there to the list split at x = 1,967.60. A column
holds its entry's 157 list registers, the 76 registers of its row copy and the
21 of its outline, 254 in all, at the column's centre on one of 254 slots
spread evenly over the 402 rows. The head register and all logic are left to
the placer.

The rows are grouped by bit weight, so that one group holds bit b of ``xl``,
``xr``, ``xbot`` and ``s`` of the entry and of ``xl`` and ``s`` of the copy.
The outline's ``first_quad`` and ``closed_quad`` are ``x >> 13``, so their bit
j joins weight 13 + j. From south to north the groups are:

=================  ============================================================  =========
Rows               Fields                                                        Registers
=================  ============================================================  =========
South end          ``valid``, ``last_line``, ``up``, ``leftward``, ``h``,        52
                   ``height``, ``r16``, ``r16_minus_dy``, ``excess``, with
                   the copy's ``up`` and ``h`` and the outline's ``valid``
Weights 0 to 26    ``xl``, ``xr``, ``xbot``, ``s``, copy ``xl`` and ``s``,       164
                   outline quads (weights 13 to 19)
North end          ``ge``, ``gm`` of the entry and of the copy                   38
=================  ============================================================  =========

The remainder adder lies next to weight 0, whose carry it feeds. For example,
bit 5 of the step adder takes ``xl[5]`` or ``xr[5]`` and ``s[5]`` from its own
group and loads the copy's ``xl[5]`` in the same rows, and only the carry, the
comparators and the entry's selects leave the group.

``flow/place_array.tcl`` finds the registers by name and takes each bit's field
from the packed structs of the RTL (``entry_piece_t``, ``entry_edge_t``,
``copy_t``, ``outline_t``). The registers are fixed through global placement,
since as plain seeds the placer moved them 456 um at the median. A fence around
the list and the walker keeps every other unit out of the array during global
placement and is taken down before repair. A soft blockage at the array's
density held its cap but let 25,500 um2 of lanes in, and a fence around the
lanes cannot be built, because the placer counts every blockage against a
fenced group.

Placed, the array must keep every register in its column and within four rows
of its group, the array's cells at most 0.52 of its rows with under 5% of them
from the lanes, and the lanes' part of the list region at most 0.62
(``scripts/check_floorplan.tcl``). Repair after placement adds and moves
cells, so on a routed database the check prints these figures without judging
them, and judges the ECO padding there. On the area-mapped netlist (attempt a6
of ``runs/a.rst``) they are:

=======================================  ================  ==========================
Figure                                   Array (a6)        Run f1's placement (b0)
=======================================  ================  ==========================
Array density, lanes in it               0.494, 930 um2    0.490, 18,501 um2
Lanes' part of the list region           0.575             0.517
Global route overflow before the tree    0                 2
Wire length                              4.63 m            4.57 m
Worst horizontal cut, full width         0.778             0.633
Worst vertical cut, 150 um windows       0.729             0.847
Worst entry column                       1.264             no columns
Placed WNS                               -2.98 ns          -2.91 ns
=======================================  ================  ==========================

The array relieves the horizontal tracks that overflowed in run f1 and loads
the vertical ones inside the columns. About 90 to 100 nets cross a row group
in the middle of a column, most of them buffer trees of the entry's selects, against
the 20 that the revision counted and the 72 to 80 tracks of a column.

Pins
~~~~

Signal pins are on met3, on the west and east edges only. The west pins lie
within the sort centre channel less its halos (y = 426.54 to 666.90) and the
east pins within the CRB centre channel less its halos (y = 447.50 to
645.94), so that the port registers sit in a channel right behind their pins
with no macro in the way. The clock pin is at the middle of the west edge, on
the core's centre line, where the clock trunk starts.

The west edge carries 78 pins (clock, reset, the edge stream, ``scan_en``,
``test_mode`` and ``scan_in``) and the east edge 58 (the compositor link and
``scan_out``). At two met3 tracks (1.36 um) per pin they need 106 um and
79 um of the 240 um and 198 um available. The north and south edges carry no
signal pins because they abut the neighbours. The supply pins are the met5
straps of `Power grid and IR drop`_. The scan chains run from ``scan_in`` on
the west edge to ``scan_out`` on the east edge, stitched by placement.

Timing budget
-------------

Every figure here is at the slow corner (ss, 1.60 V, 100 C) in functional mode
unless it says otherwise. A full adder or a 4-to-1 multiplexer takes about
1.2 ns at this corner.

=======================================  ================  ==========================================
Item                                     ns                Basis
=======================================  ================  ==========================================
Period                                   11.36
Setup uncertainty                        0.35
Skew and clock-path OCV                  0.35              0.25 skew aim and 0.10 of OCV, see
                                                           `Clock tree`_
Scan flop clock-to-output and setup      1.16              ``sdfxtp_1``, 1.40 for ``sdfrtp_1``
Left for logic, wire and data OCV        9.50              11.36 - 0.35 - 0.35 - 1.16
5% OCV on the data path                  0.45              9.50 - 9.50 / 1.05
Logic and wire in one stage              9.05              8.82 from an ``sdfrtp_1``
=======================================  ================  ==========================================

Every stage is sized at seven levels of full adders or 4-to-1 multiplexers
(8.4 ns), which leaves about 0.6 ns for wire. Placed timing, with scan flops,
clock gates, OCV and uncertainty, must be within 5% of the period (WNS no worse
than -0.57 ns) before routing starts.

Hold is checked at the fast corner (ff, 1.95 V, -40 C) with 50 ps of
uncertainty, in both modes. The ports have minimum delays of 0, which makes the
port registers the main hold risk, and repair adds delay on the input side
there. Scan chains are stitched by placement, so neighbours on a chain mostly
share a leaf of the clock tree.

ECO reserves
~~~~~~~~~~~~

The two late changes arrive with the clock tree and the placement frozen, so
the stages they change must already have the slack. Each reserve sits on the
stage where its patch lands, as the rehearsals on the revised placement found.

==================  =====================================  =======  ===============================
Change              Paths held                             Reserve  Why
==================  =====================================  =======  ===============================
Tie-break (ECO 1)   register to register through           2.1 ns   the patch replaces the or2
                    ``u_edge_sort.first_wins``                      after the split compare
                                                                    (three cells on run g6)
Threshold (ECO 2)   ``u_resolve.stage4_*`` to the word     2.5 ns   a 6-bit compare and masks on
                    queue entries                                   the buffered clipped alpha
==================  =====================================  =======  ===============================

On run g4 the tie-break cost 1.81 ns in the form that copied the compare
beside the base's and loaded the run-head multiplexers. The base now keeps the
less-than and the equality apart, so the patch only replaces the end of the
compare. The rule is that the reserve rises to the measured cost plus 0.3 ns
when that sum is over the reserve. On run g6 the split form cost 1.43 ns in three
cells: the patch's last gate also takes the less-than's last gate, and the
first run's up bit, which never fed the base's compare, reaches it late. The
reserve is therefore 1.73 ns. Runs up to g6 and f4 were built with 1.5 ns.
On run g7, the first built with 1.73 ns, the same three cells and two from
repair cost 1.61 ns with global-route wires, and the loop kept +0.06 ns. By
the rule g7's cost asked for 1.91 ns, which was left until a routed base
measured it. On the routed bases the patch cost 1.654 ns (f7) and 1.795 ns (f8), so
the reserve is 2.1 ns from the next rebuild on.
The threshold compare lands in
resolve's alpha stage, off the path from ``pix_ready``. The base buffers each
bit of the clipped alpha with a kit cell, so that the queue's slot
multiplexers read it and the patch does not copy them. A keep attribute would
also hold the net, but synthesis ends the delay-mapped cone of the queue
entries at a kept net and maps the alpha adders for area. On run g6 the patch still
copied the multiplexers (658 cells against 250, the alpha stage 2.01 ns short),
because synthesis of the patched RTL merges the masks into them. The patch
now holds each masked bit in a kit ``and2_2``. On run g7 the masks kept their
nets, but the ECO script paired only one mask in each pixel and copied the
multiplexers for the other 40 bits (601 cells, the alpha stage 2.75 ns short),
which is a limit of the script's pairing and stays open.

The flow alone reads ``constraints/eco_reserve.sdc``, which holds both groups
of paths to the period less their reserves. Sign-off reads only the block's
own SDC, so these reserves never count against the block. Both stages also
stay mapped for delay and padded. ``scripts/eco_reserve.tcl`` reports both
slacks beyond the reserve on every placed database in CI, and fails when
either falls below the placed allowance of -0.57 ns. On the routed base, in
``make signoff``, it reads the sign-off run's extracted parasitics at ss and
fails when either slack beyond its reserve is below zero, since the ECOs must
close on a frozen tree and placement.

Routing and repair
~~~~~~~~~~~~~~~~~~

Detailed routing starts from a global route without overflow and with setup,
read with global-route parasitics at ss, no worse than -0.57 ns, the bound
that placed timing already has (``route_gate_setup``). The router runs
without a cap on its rounds. ``scripts/route_rounds.py`` logs its violations
after each round by region (sort, list and walker, lanes, CRB and resolve)
and stops it if, past its tenth round, the list region still holds over
1,000 violations and that count fell by less than a tenth over the last five
rounds. The router writes no report for its first round and at most 10,000
markers of each violation type, so rounds with a type at that cap are logged
as lower bounds and the rule waits for exact counts.

What is left of setup closes in the base flow, never in the two ECOs. After
detailed routing, repair runs with extracted parasitics (setup at ss, hold at
ss and ff, slew and capacitance) and routes what it changed. The same stage
then runs once more on the repaired route as the base's timing-repair stage,
and a third time, as the closure stage, on the antenna stage's database,
with a hold stage, an electrical stage and an antenna stage of its own after
it. The database is
extracted in a session of its own, because OpenRCX reorders the wires it
reads and the router then stops on them (DRT-1010). With the extracted parasitics loaded, repair sizes
and clones gates but cannot buffer (RSZ-0075 on every net it tried in run
f2).

Repair times every net whose pins it changes without wires (EST-0027) until
the extraction is read again, and a pin swap leaves the net's extracted
parasitics unusable. On run f8's timing-repair stage the stock moves read
-0.070 ns by repair's own estimate, -0.464 ns with the extraction read again
and -0.69 ns after the route. Setup repair on a routed base therefore sizes
gates only, in two rounds, and reads the extraction again after each round:
on the same start the rounds read -0.330 and -0.262 ns, and a third round
gained nothing. In the repair and timing-repair stages slew and capacitance
are repaired with a margin of 10%, because the route after repair and the
antenna diodes add load that repair does not see (f8's sign-off found 62 slew
misses at ss after its repair had left none, most within 20% of the limit),
and clock leaves whose registers see an edge slower than the tree stage's
0.22 ns at ss are split ahead of repair, as the tree stage splits them, so
that hold repair sees the arrivals they move.

Every net of a cell that repair adds, resizes or moves loses its whole wire
and is routed again, however far it reaches. The closure stage therefore
changes as little as it can: no margin on slew and capacitance, and the
cells on clock nets and on nets whose pins span more than 100 um held for
its setup repair. Without that hold its sizing sent scan enables, clock
leaves and long data lines back to the router (402 nets spanning 44,613 um
in run f14), whose route stalled in the list region's most crowded window;
with it, 261 nets routed clean in 15 rounds (run f15). A margin of 20% had
resized 357 cells and added 141 buffers on f8's antenna stage, and 10%
resized 110 and added 56. The closure stage splits the clock leaves that
routing slowed, as the repair stages do: that brought sign-off's clock-pin
slew within its limit (run f18), and its hold repair, which timed the new
leaves before their route, left hold misses of up to 0.079 ns at ss.

The hold stage follows on the closure stage's route, with that route
extracted, and repairs slew, capacitance and hold alone, so that it changes
few cells and sends few nets back to the router. Where the route detours,
repair_design with extracted parasitics judges a net by its own shorter
estimate of the wire and counts it repaired without a change (on f18's
closure database it found 10 slew and 7 capacitance violations and resized
one cell). The stage therefore takes the drivers of the misses that the
extraction shows at the slow corner and drives each one's loads through a
buffer placed at its output, so that only the net of the miss goes back to
the router. Sizing those drivers up instead (run f20) sent every net on them
back whole, and one of those, a register's output, came back over its
capacitance limit. In run f21 the stage left hold at +0.041 ns at worst and
one slew miss, an SRAM address pin 12 ps over, which its own route had
added: it had read 1.48 ns before that route. The pass therefore also takes
the drivers of pins within 3% of the slew limit. In run f22 it then took 30
drivers, and the route added one more miss, a nor3b_1 whose single 110 um
net the stage had not changed, 1.4% over its slew limit. So an electrical
stage follows the hold stage: in a session of its own it reads the route
extracted, buffers the drivers in the same way and routes those changes,
and runs a second round when the first buffered any driver. The antenna
stage then follows the electrical stage.

The router on a routed base stops after 20 rounds. The nets of the
violations left then lose their wires and are routed again, up to three
times, and the stage fails if violations remain (in run f9 a route held at 8
to 10 shorts from its 22nd round on, at about 9 minutes a round). Antenna
repair follows, with diodes placed after the ECO padding is set, then
fill. Every legalization after a repair sets the ECO padding again, because
repair adds buffers to the padded stages, and ``scripts/check_floorplan.tcl``
checks on the final database that the padded sites hold no other cell
(design review G4).

SRAM read path
~~~~~~~~~~~~~~

The macros launch read data on the falling edge of their clock. Their Liberty,
which exists for the typical corner only, gives 0.34 to 0.53 ns from that edge
depending on the load, and 10% is added because the model is typical only. With
the worst value the data is at the macro's pins 5.68 + 0.58 = 6.26 ns after the
rising edge. The register beside the macro then has 11.36 - 6.26 - 0.35 - 0.35
= 4.40 ns, from which its setup is taken. These figures rest on the
typical-only model and are estimates. The margin is large on purpose. The macro
could be several times slower at the slow corner than its model says and still
meet timing, because the wrappers register the read data right beside the
macro and nothing else shares that half cycle. The address, data and mask
inputs need about 0.1 ns of setup (typical) and get a full cycle from their
registers.

Ports
~~~~~

The interface document gives each port's budget outside the block. What is
left inside counts from the mean clock arrival at the registers. A port
register whose clock comes early or late therefore moves its share, and the
clock tree keeps the port registers near the mean.

============================  ===============================  ==============================================
Interface                     Left inside (ns)                 What runs there
============================  ===============================  ==============================================
Edge stream inputs            11.36 - 4.5 - 0.35 = 6.51        at most a load-enable multiplexer into the
                                                               input skid buffer at the west edge
``seg_ready``                 6.51                             clock-to-output of its flop and the wire
``pix_ready``                 11.36 - 5.7 - 0.35 = 5.31        a buffer tree to about 150 load enables (the
                                                               output register and both skid entries) and one
                                                               multiplexer, about 2.2 ns
``pix_valid``, ``pix_data``   5.31                             clock-to-output of their flops and the wire
Scan ports (func)             0.6 x 11.36 - 0.35 = 6.47        the first and last flop of each chain
Every port (shift)            0.7 x 40 - 0.35 = 27.65          scan flop to scan flop and the chain ends
============================  ===============================  ==============================================

Loops
~~~~~

Some loops cannot be pipelined, because the next step needs the result of this
one. Each must close in one cycle within the stage budget.

* Each list operation (retire, step, one compare-and-swap pass, one insert)
  changes the whole list in one cycle. A step is an add with the remainder
  carry in every entry, and an insert compares the incoming left end with every
  entry and shifts the entries to its right.
* The sorter's compare and advance takes one record per cycle. The compare
  picks the run whose head goes out, and the next compare needs that run's new
  head from the prefetch register. This loop keeps setup slack for the
  tie-break ECO (see *ECO reserves*).
* The band walker picks the next two cutting pieces of a quad and marks them
  issued, once per pass.
* The accumulator adds the passes of a quad, one 17-bit add per cycle.
* The handshake state of both links, of the descriptor queue and of the row
  interlock.

Resolve registers alpha one stage ahead of its output register, and that stage
keeps 2.5 ns of slack for the threshold ECO.

Clock tree
----------

Plan
~~~~

``clk`` enters at the middle of the west edge. A trunk of the block's own runs east
along the core's centre line (y = 546.72) to the middle of the core, where it
splits into a west and an east branch of equal depth. The west branch feeds
the taps of the sort region, and the east branch those of the list region and
of the lanes and CRB region. Every tap is then the same number of stages from
the pin, so the taps arrive together by construction. A trunk fed from the
west would not do this. The lane tap near x = 2,750 lies about 2,030 um of
trunk beyond the sort tap near x = 720, and would arrive about 0.85 ns later,
with the ``seg_`` port registers on the earliest tap and the ``pix_`` ones on
the latest.

The sinks of each region hang from its taps through local trees, which
OpenROAD's tree builder makes from the tap nets alone. Each clock gate sits at
the centre of its registers and gets a tree of its own. A register behind a
gate is a gate and a tree deeper than a free register beside it, so the gates
take the clock from a tap of their own, and delay cells then bring every group
of sinks to the same arrival.

Each SRAM clock pin is balanced with the registers of its own port, ``clk0``
with the registers that drive the address and write data and ``clk1`` with
the read registers beside it. The sort macros never use port 1, but their
wrapper connects ``clk1``. Those four pins time no path, and they are brought
to the common arrival like the registers. The port registers are balanced to
the mean arrival like every other sink, because the port budgets count from
it.

The aim is 0.25 ns of skew over all sinks at the slow corner with extracted
parasitics, and at no more than 3.0 ns of insertion delay. Two sinks in
neighbouring regions share the trunk only up to their taps, and the rest of
each clock path is their own. At 3.0 ns of insertion and taps at about
1.2 ns, 5% OCV on twice 1.8 ns adds 0.18 ns, so skew and clock-path OCV
together come to about 0.43 ns, not the 0.35 ns of the stage budget. Paths
inside one region share more of their trees and lose less. Sign-off holds
the registers' clock pins to 150 ps of slew at the typical
corner, and the port registers to 0.5 ns about their mean arrival.

Tree as built
~~~~~~~~~~~~~

``flow/cts.tcl`` builds the trunk, the taps and the balancing itself, finds
every sink by query, and leaves only the local trees to the tree builder. The
trunk is made of inverters, because a ``clkinv_16`` driving 820 um of wire
takes about 0.3 ns at ss_100C_1v60, where a ``clkbuf_16`` takes about 0.45 ns. Each
tap is four inverters from the pin, so every sink sees the clock in its own
polarity.

=====================  ==================  ====================================================
Level                  Cell                Place (core x, um)
=====================  ==================  ====================================================
Pin and trunk          ``clkinv_16``       at the pin, and at 821, halfway to the middle;
                                           the trunk runs in an even number of segments of at
                                           most 850 um
Branches               ``clkinv_16``       west and east, both at the middle (1,641)
Register taps          ``clkinv_4``        on the centre line at the centre of each region's
                                           sinks (sort 430, list 1,773, lanes 2,965)
Gate taps              ``clkinv_16``       beside the register taps
Gate bins              ``clkbuf_16``       one for each 300 um square of gates and SRAM
                                           drivers, at most 12 loads, at their centre
SRAM drivers           ``clkbuf_16``       one for each SRAM clock pin, at the nearest place
                                           outside the macro halos
Local trees            ``clkbuf_4`` to     the builder's, from the three register taps and
                       ``clkbuf_16``       the 107 gates, clusters of 20 within 60 um
Edge buffers           ``clkbuf_16``       beside registers whose clock edge is slower than
                                           0.22 ns at ss
Delay cells            ``clkbuf_16`` to    ahead of a tap's tree, a gate or an SRAM driver
                       ``clkdlybuf4s50``
=====================  ==================  ====================================================

Before the local trees are built, the script reads the arrival at each tap
at the slow corner and stops if the taps lie more than 0.08 ns apart. The
east branch carries twice the taps of the west one and ends 100 um further
away, which leaves about 0.05 ns between them. The balancing removes it, and
the check is there to catch a trunk that has lost its symmetry.

The tree builder gets the register taps and the output net of every gate,
with dummy loads off (it stopped with CTS-0118 when it picked ``inv_6`` for
one) and no non-default rule (``-apply_ndr none``), because global routing
could not keep double spacing in the list region. The builder gives a few
registers a slow edge, either hung straight on an upper level of its tree or
at the far end of a wide leaf. Registers with more than 0.22 ns of slew at the
slow corner, about 130 ps at the typical corner, are gathered into bins of
one cluster's size with a buffer each. A leaf that holds such a register is
split into these bins in its place, so that its registers keep their depth.

The sinks are then balanced in groups: the free registers of each region,
the registers behind each gate, and each SRAM clock pin. A group takes its
delay at one place (ahead of its tap's tree, at the gate's clock pin, or ahead
of the SRAM driver). The latest group sets the target, and each group that is
more than 0.1 ns early gets the delay cell whose delay at ss is nearest to its
gap, one cell a round. An SRAM pin aims at the mean of the registers that
launch into its port or capture from it, and the unused ``clk1`` pins aim at
the target. On run f1's placement this took five rounds and 277 delay cells.

The reset synchronizer's output passes the scan bypass multiplexer and
reaches 903 asynchronous resets and sets. The script removes the buffers
that placement repair put on that net and builds a tree of its own. The
loads are gathered into bins of 200 um with at most 24 loads, each with a
``buf_4`` at its centre, and the bins of each region hang from a ``buf_16``
on the centre line.

The figures below come from run t3 (``runs/t2.rst``), on a placement
rebuilt from run f1's flow and netlist, with ``scripts/clock_skew.tcl``. It
reads the arrivals without OCV derates, because clock-path OCV has its own
share of the budget. The wires are estimated from placement, and from global
routing once the design is routed globally, while the list region still
overflows.

==============  =====================  =======================  =========
Corner          Parasitics             Arrival, min to max      Skew (ns)
                                       (mean) in ns
==============  =====================  =======================  =========
ss_100C_1v60    placement              4.204 to 5.096 (4.642)   0.892
tt_025C_1v80    placement              2.444 to 2.952 (2.702)   0.508
ff_n40C_1v95    placement              1.700 to 2.056 (1.871)   0.355
ss_100C_1v60    global routing         4.549 to 6.039 (5.077)   1.490
tt_025C_1v80    global routing         2.646 to 3.579 (2.967)   0.933
ff_n40C_1v95    global routing         1.834 to 2.487 (2.060)   0.654
==============  =====================  =======================  =========

A sink is 5 to 11 cells from ``clk``, and the taps arrive within 0.056 ns of
each other (1.228 to 1.283 ns at ss). The SRAM clock pins lie within 0.22 ns of
the registers' mean and within 0.14 ns of the registers of their own port.
With placement estimates no register or SRAM clock pin has more than 147 ps
of slew at the typical corner, but with global routing 152 have more than
150 ps (up to 402 ps, in lane 3). Global routing detours the clock nets
around the overflow, and the latest sinks (the band walker's queue and
outline registers, 6.04 ns) lie in the list region.

The tree misses both aims, and this is an open item. The skew is 3.6 times
the aim. Most sinks lie within 0.4 ns of each other, which is the balancing's
step of about 0.1 ns either side plus the spread inside the larger gated
trees, and a tail of about 60 lane registers reaches 0.3 ns further. The
gated trees with the largest spread are the row copy's (1,216 flops under one
gate) and the lane gates whose registers spread over 500 to 800 um, because
the lanes spill into the list region. The insertion delay is 1.6 ns over the
aim. A gated register is nine stages from the pin before any delay cell
(four inverters, a gate bin, the gate and three levels of its tree), and each
stage takes 0.3 to 0.5 ns at ss_100C_1v60. One register of the row copy sets
the earliest arrival alone, 0.18 ns ahead of the next. Every figure here was
taken before detailed routing.

Recovery and removal close at both corners of the flow with the reset tree.
The worst removal slack is +1.03 ns at ff_n40C_1v95 and the worst recovery
slack +5.40 ns at ss_100C_1v60, with placement estimates (run f1 signed off
-0.15 ns of removal).

Power grid and IR drop
----------------------

The grid has three layers. The rows have their met1 rails, vertical met4
straps tie the rails together, and horizontal met5 straps run across the whole
block, over the macros too, out to the die boundary. The met5 straps are the
block's supply pins (``VPWR`` and ``VGND``) and carry the chip's grid. The grid
connects met1 to met4 and met4 to met5. Signals use met1 to met4 only.

=======  ==========  ===========  ================  ===========  ==============================
Layer    Direction   Width (um)   Pitch of one net  Offset (um)  Extent
                                  (um)
=======  ==========  ===========  ================  ===========  ==============================
met1     horizontal  0.48         5.44 (every                    every row
                                  other row
                                  boundary)
met4     vertical    1.6          55.2              27.6         the whole core
met5     horizontal  3.2          54.4              27.2         the whole core, extended to
                                                                 the die boundary
=======  ==========  ===========  ================  ===========  ==============================

The flow sets no spacing between the ``VPWR`` and ``VGND`` straps within a
pitch, so that spacing is the tool's default. It also adds no straps of its
own in narrow channels. The pitches are set by routing, not by IR drop. The
met4 straps take about 7% of the met4 tracks, and IR drop would allow a much
wider pitch. The met4 straps are wider than the 1.18 um that a via4
needs (a 0.8 um cut with 0.19 um of met4 around it), and the 3.2 um met5
straps fit two via4 cuts across.

Every band of rows between macros must reach both nets on both strap layers,
and a strap reaches rows only where it crosses them outside the halos. The
met4 straps cross every horizontal band along its length and the met5 straps
every vertical band along its height, so a horizontal band can miss only met5
and a vertical band only met4. A band is certain to hold a whole strap of each
net when it is at least one pitch and one strap width across, which is
54.4 + 3.2 = 57.6 um of height for met5 and 55.2 + 1.6 = 56.8 um of width for
met4.

==============================  ============  ===============  ================
Band of rows                    Rows (um)     Layer at risk    Whole strap of
                                                               each net
==============================  ============  ===============  ================
Sort centre channel             240.36 high   met5             certain
CRB centre channel              198.44 high   met5             certain
CRB north and south channels    30.00 high    met5             to be confirmed
List region                     776.26 wide   met4             certain
Sort gap                        39.80 wide    met4             to be confirmed
CRB middle channel              40.26 wide    met4             to be confirmed
CRB east channel, beside the    30.02 wide    met4             to be confirmed
macros
==============================  ============  ===============  ================

The rows are the channel sizes of `Channels`_ less a 10 um halo on each macro
side. In the four bands marked to be confirmed, whether a whole strap of each
net lands on the rows depends on where the straps fall, which the offsets and
the tool's default spacing decide. The grid check on the floorplan database must
confirm that each of these bands is reached by a whole ``VPWR`` strap and a
whole ``VGND`` strap on that layer.

Each SRAM macro has its own ring (``vccd1``, ``vssd1``), with met4 on its left
and right sides. The flow's macro grid joins each ring to the met5 straps
through via4 wherever a met5 strap crosses a met4 side. This gives seven or
eight crossings per side and net, since the macros are 416.54 and 397.50 um
high and 416.54 / 54.4 = 7.7 and 397.50 / 54.4 = 7.3.

IR drop
~~~~~~~

The limit is 3% of the supply per rail, which is 54 mV at the typical corner
(1.80 V), with 5 mW taken for each SRAM macro. Drop counts from the met5 straps,
since they are the supply pins. For the standard cells the estimate assumes
100 mW/mm2, four times the average density of the logic in the power estimate
below. For a macro the drop depends on where its current enters the ring, and
it is bounded by the case in which all of it enters at the middle of a met3 side,
which only the ring's corners feed.

=====================================  =======================================================  ===============
Path                                   Arithmetic                                               Drop (mV)
=====================================  =======================================================  ===============
met1 rail between met4 straps          0.30 uA/um x 0.26 ohm/um x 55.2\ :sup:`2` / 8            0.03
Via stack from met1 to met4            16.7 uA x about 5 ohm                                    0.08
met4 strap between met5 straps         3.1 uA/um x 0.029 ohm/um x 54.4\ :sup:`2` / 8            0.03
via4, two cuts                         167 uA x 0.19 ohm                                        0.03
SRAM, current spread along the ring    2.78 mA x 18.2 ohm / 8                                   6.3 (estimate)
SRAM, current at the middle of a side  2.78 mA x 18.2 ohm / 4                                   12.6 (estimate)
=====================================  =======================================================  ===============

The rail current is the current of 5.44 um of rows and the strap current that
of 55.2 um. The via stack carries 55.2 um of one rail, and a via4 the current
of 55.2 x 54.4 um. The met4 figure is for the 1.6 um strap. The macro current
is 5 mW at 1.80 V, and a met3 side of a 512-word macro is 674 um long and
1.74 um wide, 18.2 ohm end to end. The SRAM rows rest on the typical-only SRAM
model and are estimates. The block's own drop is therefore at most about
13 mV, an estimate too because the SRAM term makes up nearly all of it. The
rest of the limit is left to the chip's grid, whose drop adds to ours.

Block power
~~~~~~~~~~~

This first estimate is at the typical corner and the functional clock. The
power of the workload run on the routed netlist replaces it.

==========================  ===========================================================  ====
Part                        Basis                                                        mW
==========================  ===========================================================  ====
SRAM macros                 8 x 5 mW                                                     40
Clock and ungated flops     about 2,000 sinks clocked every cycle at about 6 uW each     12
                            (clock pin energy from the Liberty, pin and wire charge,
                            a share of the tree)
Gated flops                 about 6,500 flops, enabled about one cycle in ten            3
Logic                       about 39,000 nets toggling 0.15 times per cycle at about     8
                            15 fJ each
Leakage                     negligible at the typical corner                             0
Total                                                                                    63
==========================  ===========================================================  ====
