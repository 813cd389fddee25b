Felting-RAST interface
======================

``rast_top`` has two data links, both valid/ready and both on the single clock
``clk``. The edge stream enters on the west edge and carries segments, path
ends and configuration as 64-bit packets. The compositor link leaves on the
east edge and carries 8-bit alpha, four pixels per beat. Clock, reset and scan
complete the port list. The north and south edges abut the neighbouring blocks
and have no signal pins.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 9 7 7 9 24 30

   * - Port
     - Direction
     - Width
     - Side
     - Clock
     - Budget (func)
     - Reset value
   * - ``clk``
     - input
     - 1
     - west
     -
     -
     -
   * - ``rst_n``
     - input
     - 1
     - west
     - none
     - asserted asynchronously, released through the synchronizer
     -
   * - ``seg_valid``
     - input
     - 1
     - west
     - ``clk``
     - 4.5 ns
     -
   * - ``seg_ready``
     - output
     - 1
     - west
     - ``clk``
     - 4.5 ns
     - 0
   * - ``seg_data``
     - input
     - 64
     - west
     - ``clk``
     - 4.5 ns
     -
   * - ``pix_valid``
     - output
     - 1
     - east
     - ``clk``
     - 5.7 ns
     - 0
   * - ``pix_ready``
     - input
     - 1
     - east
     - ``clk``
     - 5.7 ns
     -
   * - ``pix_data``
     - output
     - 48
     - east
     - ``clk``
     - 5.7 ns
     - not reset, meaningful only while ``pix_valid`` is high
   * - ``scan_en``
     - input
     - 1
     - west
     - ``clk``
     - held at 0
     -
   * - ``test_mode``
     - input
     - 1
     - west
     - none
     - held at 0
     -
   * - ``scan_in``
     - input
     - 8
     - west
     - ``clk``
     - 40% of the period
     -
   * - ``scan_out``
     - output
     - 8
     - east
     - ``clk``
     - 40% of the period
     - 0 in the RTL, the last flop of its chain once scan is inserted

The budget is the time that the neighbour takes outside the block, counted
from the clock edge as it arrives, on average, at the block's registers. It
holds in both directions of an interface, and the minimum delay is 0. The block
has the rest of the cycle, which the specification works out in its section
*Timing budget*. In shift mode ``test_mode`` is held at 1, and every other
port, ``scan_en`` included, has 30% of the shift period outside the block.

Handshakes
----------

A transfer happens at a rising edge of ``clk`` at which valid and ready are
both high. Nothing else moves data across either link.

Edge stream
~~~~~~~~~~~

``seg_ready`` comes straight from a flop and does not depend on ``seg_valid``
or ``seg_data`` in the same cycle. The block can lower it in any
cycle and raise it again later, with or without a transfer in between.
``seg_valid`` and ``seg_data`` reach flops through at most a load-enable
multiplexer (the input skid buffer), and the block looks at ``seg_data`` only
in a transfer cycle. The sender should keep to the usual rule and hold a packet
with ``seg_valid`` high until it is taken, although the block does not depend
on it.

Any number of idle cycles may separate packets, inside a path as well as
between paths. They change the timing of the output, never its content.

Compositor link
~~~~~~~~~~~~~~~

``pix_valid`` and ``pix_data`` come straight from flops. Once ``pix_valid`` is
high it stays high, and ``pix_data`` stays unchanged, until the beat is taken.
The next beat can follow in the next cycle, and with ``pix_ready`` held high
the link carries one beat per cycle.

``pix_ready`` may change in any cycle, whatever ``pix_valid`` is. It is the
load enable of the output register and of its two-entry skid buffer, one
multiplexer level from the port, and the block reacts to it in the cycle it
arrives. Every beat is sent exactly once and in order, whatever the pattern of
``pix_ready``. The reserved bits of a beat are 0.

Paths and output order
----------------------

The packet formats are the tables of the specification's section *Stream
packets*, and the beat format is the table of its section *Resolve*.

A path is made of the packets after the previous end-of-path packet, up to and
including its own. Configuration packets and reserved opcodes in between belong
to it. For each path the block sends the quads that have any non-zero alpha, in
row order and then in quad order within a row, and then exactly one end beat.
Paths come out in the order of their end-of-path packets, and the beats of two
paths never mix. A path with no segments, or one whose segments are all
dropped by edge setup, sends only its end beat.

As an example, take a tile packet at origin (0, 0) and a square path with
corners (8, 2) and (16, 4) in pixels. Its left edge lies on the boundary
between quads 1 and 2 and its right edge on the boundary between quads 3 and
4, so neither edge cuts a quad. The block sends five beats: quads 2 and 3 of
row 2, quads 2 and 3 of row 3, each with alpha 255 in all four pixels, and then
the end beat.

The content of each beat follows from the specification alone, and the
reference model computes it bit for bit. When the beats come out is not
specified beyond the rate in the specification's section *Throughput*.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 14 50

   * - Field
     - Width
     - Reset value
     - Written by
     - Takes effect
   * - ``origin_x``
     - 11
     - 0
     - tile packet
     - on each segment accepted after the tile packet, including the later
       segments of the path being received
   * - ``origin_y``
     - 11
     - 0
     - tile packet
     - as ``origin_x``
   * - ``fill_rule``
     - 1
     - 0 (non-zero)
     - tile packet
     - when the next end-of-path packet is accepted, for the whole path that
       it closes
   * - ``x_min``
     - 8
     - 0
     - clip packet
     - as ``fill_rule``
   * - ``x_max``
     - 8
     - 255
     - clip packet
     - as ``fill_rule``
   * - ``y_min``
     - 3
     - 0
     - clip packet
     - as ``fill_rule``
   * - ``y_max``
     - 3
     - 7
     - clip packet
     - as ``fill_rule``

A tile packet writes the origin and the fill rule, and a clip packet writes the
four clip fields. Neither touches the other's fields. A clip rectangle
therefore stays in force across tile packets until the next clip packet or a
reset. The reserved bits of the tile packet are ignored.

Each path also has its own error flag, overflow flag and record count. They
start clear with the path's first packet. When the end-of-path packet is
accepted, the fill rule, the clip rectangle and the error flag are copied into
the path's descriptor, which travels with the path to resolve.

Where requests meet
-------------------

Coverage row buffer
~~~~~~~~~~~~~~~~~~~

**Passes of one quad.** A quad cut by more than two pieces takes several passes
in consecutive cycles. The accumulator adds them and writes the sum once, on
the last pass, so the buffer is never read to accumulate. How the pieces are
shared among the passes, and in which order, is free, because the modular sum
does not depend on it.

**The two quads of one word.** Quads 2m and 2m+1 of a row share a word and use
its two halves. When both are issued in consecutive cycles, each write carries
the byte mask of its own half and both sums land. Their order is free.

**Resolve while the lanes accumulate later rows.** Because the word address
contains the row, resolve reading row r and the accumulator writing a later row
of the same path do not touch the same word, and the two ports work in the same
cycle. Resolve issues its first read of row r no earlier than the cycle after
the row's last write.

**The next path and the same row (the row interlock).** The band walker holds
the first pass of row r of a path until resolve has read row r of the path
before and cleared its touched bits. A row is therefore not written by one path
while it holds unread sums of another, and no SRAM sees a read and a write of
one address in the same cycle.

**The untouched half of a word.** Resolve reads whole words but uses a half
only when the touched map marks its quad for the current path. The other half
may hold an older path's sum. It is ignored, and its quad sends no beat.

Configuration and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Configuration right after an end-of-path packet.** The end-of-path packet
has already copied the fill rule and the clip rectangle into its path's
descriptor. A tile or clip packet in the very next cycle therefore changes only
later paths. The host needs no gap.

**Tile packet inside a path.** The new origin applies to the segments accepted
after it, and the earlier segments keep the old one. The new fill rule applies
to the whole path, because the rule is taken at the end-of-path packet.

**Clip packet inside a path.** For the same reason it applies to the whole
path, including the segments sent before it.

**Full descriptor queue.** While the queue is full, the next end-of-path packet
is not taken. ``seg_ready`` may fall before that packet arrives, since the
block need not look at what comes next, and it rises again after resolve frees
an entry. Resolve frees a path's entry when it queues the path's end beat, not
when the compositor takes it. How many finished paths the block holds ahead of
the compositor is free. Nothing is lost, and the beats are those of a run
without the stall.

**Sort banks.** A path that is being merged holds both banks of the edge-sort
buffer. The records of the next path wait in edge setup until the last pass of
the path before starts streaming to the list, and the stream stalls behind
them.

Back-pressure
~~~~~~~~~~~~~

**pix_ready low in any cycle, for any time.** The beat on offer stays, and the
block stalls from the back. Resolve stops, the row interlock holds the band
walker, and the list, the sorter, edge setup and finally ``seg_ready`` follow.
The lanes and the accumulator have no back-pressure and need none, since the
interlock keeps them from overwriting unread rows. The beats are the same as
with ``pix_ready`` held high.

**Gaps in seg_valid.** Idle cycles anywhere in the stream change only the
timing.

Limits and errors
~~~~~~~~~~~~~~~~~

**An edge that finds the list full.** When a row needs more edges than the
list holds (``AEL_DEPTH``), the edge that arrives at the full list is dropped,
and so is every later edge of that row. Edges of later rows are inserted as
usual once entries are free again. The path's end beat has overflow set, and
its other beats follow the drop rule of the specification's section
*Active-edge list* and are checked like any other beats. Later
paths are not affected. A row with exactly ``AEL_DEPTH`` edges does not
overflow, even with a vertex on its boundary, because retires come before
inserts.

**Records past the limit.** Edge setup counts the records that it keeps for
the path. Segments that it drops (horizontal ones, and those that miss the
tile) do not count. Records past the limit of the specification's section
*Sort record* are dropped and set overflow, and the records before them are
rasterized as usual. The count restarts with the next path.

**Reserved opcode.** The packet is dropped and sets the error flag of the path
being received, which after an end-of-path packet is the next path. It does
not end the path. The flag shows as overflow on that path's end beat.

Reset
-----

``rst_n`` may be asserted at any time, in any cycle of a transfer on either
link. It acts asynchronously, and ``seg_ready`` and ``pix_valid`` fall at once,
without waiting for a clock edge. They stay low while ``rst_n`` is low and
until the reset synchronizer releases the block. ``rst_n`` must stay low, with
``clk`` running, for at least the time given in the specification's section
*Reset*.

A reset drops every path inside the block. That covers the packets already
taken for the path being received, the records in the edge-sort buffer, the
list, the row in the band walker, the passes in the lanes, the unread rows of
the coverage row buffer, the descriptors, and the beat on offer at the
compositor link even if ``pix_valid`` was high. No end beat is sent for a
dropped path, so the compositor must discard a path that was cut short. The
configuration returns to the reset values of the table above, and the flags and
record counts are cleared. The contents of the SRAM macros are kept, but they
do not reach the ports, because the touched map and the sorter's state are
reset.

With the two-flop synchronizer the block leaves reset at the second rising
edge of ``clk`` after ``rst_n`` rises at the earliest, and ``seg_ready`` can
first be high after the third. The testbench should wait for ``seg_ready``
rather than count cycles. A packet that is already on ``seg_data`` with
``seg_valid`` high when reset ends is taken in the first cycle in which
``seg_ready`` is high. It starts a new path under the reset configuration, so
the host must send the tile and clip packets again and resend every path whose
end beat had not arrived. ``pix_ready`` may be high or low during and after
reset, and no beat comes out before a path has been completed.

In ``test_mode`` the synchronizer is bypassed, and the block follows ``rst_n``
directly.

Scan
----

In functional mode ``scan_en`` and ``test_mode`` must be held at 0. In shift
mode ``test_mode`` is held at 1 and ``clk`` runs at the shift period of the
specification's section *Clocks, modes and scan*. ``scan_en`` is 1 while the
chains shift, and it falls for the capture edge within its budget after the
last shift edge. The flow inserts the chains,
each running from ``scan_in[k]`` on the west edge to ``scan_out[k]`` on the
east edge.
