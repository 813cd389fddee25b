Felting-RAST specification
==========================

Felting-RAST is the coverage rasterizer of the instrument-cluster display
controller. It takes the path flattener's line segments, grouped by path, and
returns the exact area that each path covers in every pixel of a 256x8-pixel
tile, as 8-bit alpha for the compositor. It is one flat sky130hd block,
``rast_top``, clocked at 88 MHz (11.36 ns), with eight SRAM macros.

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

All arithmetic is on integers. We use these units throughout.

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
is -1 and ``up`` is 1. We call the top point (XT, YT) and the bottom point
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

The list holds up to ``AEL_DEPTH`` edges (24 in this revision). It works one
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

Band walker
-----------

The band walker copies the row's pieces when it takes the row, so the list can
prepare the next row while the walker issues this one. For quad q (X11 span
8192q to 8192q + 8192) each piece is:

* closed when ``xr <= 8192q``: it lies wholly to the left of the quad,
* right when ``xl >= 8192q + 8192``: it lies wholly to the right,
* cutting otherwise.

The span term of quad q is ``H = sum of w * h * 256`` over the closed pieces,
in C12 modulo 2^16, with w the piece's winding. The walker issues the quads
that have a cutting piece or a non-zero span term, in ascending order, and
skips the others. A quad with n cutting pieces takes ``max(1, ceil(n / 2))``
passes, one per cycle and back to back. The first pass carries H and the
first two cutting pieces in list order; later passes carry a span term of zero
and the next two. For each cutting piece the walker sends

* ``x0 = xl`` and ``x1 = xl + floor(h * s / 16)``, the far end of the line
  that starts at ``xl`` with the edge's slope,
* ``h``, w and the slope ``gm``, ``ge``.

Before the first pass of row r of a path the walker waits until resolve has
read row r of the previous path (the row interlock).

Coverage of a piece
-------------------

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
2^16. The coverage of pixel k' in the row is therefore, in C12 and modulo
2^16, the sum over every piece of the row of w times

* ``256 * h`` if the piece is closed for quad q,
* 0 if it is right of quad q,
* ``c`` of the table above if it cuts quad q.

The sum does not depend on the order of pieces or on how they share passes.

Accumulator and coverage row buffer
-----------------------------------

The CRB is four 256x32 macros. Pixel (x, y) of the tile lives in macro
``x mod 4``, word ``{y[2:0], x[7:3]}``, half ``x[2]`` (bits 15:0 or 31:16).
A quad touches the same word half in all four macros.

The accumulator adds the lane values of a quad's passes and writes the sum
once, on the last pass, with the byte mask of the half. A quad is issued once
per row of a path, so the buffer is never read to accumulate, and the two
quads of one word never interfere. Every sum wraps modulo 2^16 (a 16-bit
two's complement value with 12 fraction bits, covering -8 to just under 8).
Wrapping keeps the parity that the even-odd rule needs, and the non-zero rule
reads the wrapped value correctly while the winding stays within +-15. A
closed path never winds more than ``AEL_DEPTH / 2`` times inside one row,
which is 12 at a depth of 24.

Resolve
-------

Resolve starts row r of a path once the accumulator has written the row's last
quad. It reads only the words that the path wrote in that row, which a
touched map of one bit per quad records, and sends the row's quads in
ascending order. It then clears the row's touched bits and releases the row
to the band walker.

For a 16-bit value v, with ``m = |v|`` (0 to 32768):

* non-zero: ``alpha = min(255, floor((255 * m + 2048) / 4096))``;
* even-odd: ``t = m mod 8192``, ``f = t`` when ``t <= 4096`` else
  ``8192 - t``, and ``alpha = floor((255 * f + 2048) / 4096)``.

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
generated case. Each piece's ends are rounded down to X11 (an error below
1/2048 pixel), its slope to 14 bits and each contribution to C12. For a pixel
that n pieces of a row cut, the bit-accurate sum lies within ``3n + 1`` C12 of
the exact winding-weighted area, and alpha within ``1 + n`` of the exactly
rounded alpha. A pixel that no piece cuts is exact.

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
the sustained workload (``+test=workload``): back-to-back large filled paths,
such as dial faces and panels, whose spans are mostly whole tile rows, with
``pix_ready`` held high. ``coverage_pixels_per_cycle`` is the number of pixels
with non-zero alpha in the output beats, over the cycles from the first
accepted packet to the last output beat. Every stall inside that window
counts, including the wait for the sorter between paths. The goal is 3.9; four
lanes give at most 4.0. The same run prints ``output_pixels_per_cycle``, four
pixels per beat other than end beats, over all cycles after reset.

Clocks, modes and scan
----------------------

There is one clock, ``clk``, and one reset, ``rst_n``.

=========  ===========  =============  ==============
Mode       ``scan_en``  ``test_mode``  ``clk`` period
=========  ===========  =============  ==============
func       0            0              11.36 ns
shift      1            1              40 ns
=========  ===========  =============  ==============

Register groups with an enable (list entries, the walker's row copy, lane
stages, sorter prefetch, configuration) are clocked through ``clock_gate`` on
``sky130_fd_sc_hd__sdlclkp``, whose test enable is ``scan_en``. Scan is mux-D,
inserted by the flow after floorplanning, in 8 chains of about equal length.
In ``test_mode`` the reset synchronizer is bypassed.
