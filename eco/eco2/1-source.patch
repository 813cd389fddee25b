diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -52,7 +52,8 @@
       "+test=overflow +seed=4 +stall",
       "+test=reset +seed=3",
       "+test=workload",
-      "+test=seam"
+      "+test=seam",
+      "+test=threshold"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -203,6 +203,11 @@
      - tile packet
      - when the next end-of-path packet is accepted, for the whole path that
        it closes
+   * - ``threshold``
+     - 6
+     - 0 (alpha unchanged)
+     - tile packet
+     - as ``fill_rule``
    * - ``x_min``
      - 8
      - 0
@@ -224,15 +229,17 @@
      - clip packet
      - as ``fill_rule``
 
-A tile packet writes the origin and the fill rule, and a clip packet writes the
-four clip fields. Neither touches the other's fields. A clip rectangle
-therefore stays in force across tile packets until the next clip packet or a
-reset. The reserved bits of the tile packet are ignored.
+A tile packet writes the origin, the fill rule and the threshold, and a clip
+packet writes the four clip fields. Neither touches the other's fields. A clip
+rectangle therefore stays in force across tile packets until the next clip
+packet or a reset, and a threshold until the next tile packet or a reset. A
+host that leaves the tile packet's bits 37:32 at 0, as it did for the base
+revision, gets alpha unchanged.
 
 Each path also has its own error flag, overflow flag and record count. They
 start clear with the path's first packet. When the end-of-path packet is
-accepted, the fill rule, the clip rectangle and the error flag are copied into
-the path's descriptor, which travels with the path to resolve.
+accepted, the fill rule, the threshold, the clip rectangle and the error flag
+are copied into the path's descriptor, which travels with the path to resolve.
 
 Where requests meet
 -------------------
@@ -269,14 +276,15 @@
 Configuration and descriptors
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
-**Configuration right after an end-of-path packet.** The end-of-path packet
-has already copied the fill rule and the clip rectangle into its path's
-descriptor. A tile or clip packet in the very next cycle therefore changes only
-later paths. The host needs no gap.
+**Configuration right after an end-of-path packet.** The end-of-path packet has
+already copied the fill rule, the threshold and the clip rectangle into its
+path's descriptor. A tile or clip packet in the very next cycle therefore
+changes only later paths. The host needs no gap.
 
 **Tile packet inside a path.** The new origin applies to the segments accepted
-after it, and the earlier segments keep the old one. The new fill rule applies
-to the whole path, because the rule is taken at the end-of-path packet.
+after it, and the earlier segments keep the old one. The new fill rule and
+threshold apply to the whole path, because they are taken at the end-of-path
+packet.
 
 **Clip packet inside a path.** For the same reason it applies to the whole
 path, including the segments sent before it.
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -88,7 +88,7 @@
 ``origin_x``    [60:50]     tile's left column, in panel pixels
 ``origin_y``    [49:39]     tile's top row, in panel pixels
 ``fill_rule``   [38]        0 non-zero, 1 even-odd
-reserved        [37:32]     ignored by this revision
+``threshold``   [37:32]     least alpha sent, 0 to 63 (see `Resolve`_)
 ==============  ==========  ==========================================
 
 ==============  ==========  ==========================================
@@ -101,18 +101,18 @@
 ==============  ==========  ==========================================
 
 Bits not named above are ignored. After reset the origin is (0, 0), the fill
-rule is non-zero and the clip rectangle is the whole tile (0, 255, 0, 7). A
-clip rectangle with ``x_min`` above ``x_max``, or ``y_min`` above ``y_max``,
-hides every pixel.
+rule is non-zero, the threshold is 0 and the clip rectangle is the whole tile
+(0, 255, 0, 7). A clip rectangle with ``x_min`` above ``x_max``, or ``y_min``
+above ``y_max``, hides every pixel.
 
 Configuration and the path descriptor
 -------------------------------------
 
 The tile origin is applied to each segment when the segment is accepted, so a
-tile packet in the middle of a path moves the later segments of that path.
-The fill rule and the clip rectangle are taken when the end-of-path packet is
-accepted, and apply to the whole path. They travel with the path in its
-descriptor, so a configuration packet never changes a path that is already
+tile packet in the middle of a path moves the later segments of that path. The
+fill rule, the threshold and the clip rectangle are taken when the end-of-path
+packet is accepted, and apply to the whole path. They travel with the path in
+its descriptor, so a configuration packet never changes a path that is already
 inside the block. The descriptor queue holds four paths. ``seg_ready`` stays
 low for an end-of-path packet while the queue is full.
 
@@ -461,9 +461,11 @@
 meet inside a pixel, alpha differs from the covered area (two coincident loops,
 or two abutting loops of opposite direction).
 
-A pixel outside the path's clip rectangle gets alpha 0. A quad whose four
-alpha values are all 0 is not sent. After row 7 of a path resolve sends the
-end beat, whose alpha, quad and row fields are 0.
+A pixel outside the path's clip rectangle gets alpha 0, and so does a pixel
+whose alpha is below the path's threshold. With a threshold of 32, for example,
+alpha 31 is sent as 0 and alpha 32 as 32. A threshold of 0 or 1 changes
+nothing. A quad whose four alpha values are all 0 is not sent. After row 7 of a
+path resolve sends the end beat, whose alpha, quad and row fields are 0.
 
 ===================  ==========  ===========================================
 Output beat          Bits        Meaning
@@ -1272,8 +1274,12 @@
 * The handshake state of both links, of the descriptor queue and of the row
   interlock.
 
-Resolve registers alpha one stage ahead of its output register, and that stage
-keeps 2.5 ns of slack for the threshold ECO.
+Resolve registers alpha one stage ahead of its output register. The path's
+threshold comes with the fill rule from the descriptor through the read stages
+to the alpha stage, which compares each pixel's clipped alpha with it on the
+way into the word queue, clears the low six bits of those below it and marks a
+quad to be sent only when one of its values is kept. The compare stays off the
+path from ``pix_ready``, and the alpha stage keeps the slack for it.
 
 Clock tree
 ----------
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -8,7 +8,7 @@
 ``seg_data`` and returns the 48-bit beats of ``pix_data``, without cycles.
 The one figure in cycles is a path's sort time (``sort_cycles``), which follows
 the read and compare rules of the specification's section *Edge sort*.
-``python3 model/gen_cases.py`` writes the six cases in ``tests/cases`` from
+``python3 model/gen_cases.py`` writes the seven cases in ``tests/cases`` from
 fixed seeds, with ``AEL_DEPTH`` taken from ``rtl/rast_pkg.sv`` and the sort
 time of each timed path in the sort file, and ``python3 -m unittest discover
 -s model`` runs the self-test. When the RTL disagrees, ``python3
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -52,9 +52,9 @@
     def packet(self, value):
         self.items.append(("packet", value))
 
-    def tile(self, origin_x, origin_y, even_odd):
+    def tile(self, origin_x, origin_y, even_odd, threshold=0):
         self.origin = (origin_x, origin_y)
-        self.packet(model.tile_packet(origin_x, origin_y, even_odd))
+        self.packet(model.tile_packet(origin_x, origin_y, even_odd, threshold))
 
     def clip(self, x_min=0, x_max=255, y_min=0, y_max=7):
         self.packet(model.clip_packet(x_min, x_max, y_min, y_max))
@@ -758,6 +758,73 @@
     return stream
 
 
+# Alpha threshold
+
+def spot(stream, x, y, area):
+    """Cover `area` 256ths of pixel (x, y) with one or two boxes, which gives alpha `area` up to 127."""
+    rows, rest = divmod(area, 16)
+    if rows:
+        stream.polygon(rectangle(x, y, x + 1, y + rows / 16))
+    if rest:
+        stream.polygon(rectangle(x, y + rows / 16, x + rest / 16, y + (rows + 1) / 16))
+
+
+def threshold_pattern(stream):
+    """Pixels with alpha on either side of 1, 32 and 63, a quad wholly under 63, and a needle."""
+    for row, quad, areas in ((1, 2, (62, 63, 64, 1)), (2, 4, (0, 62, 10, 1)), (3, 6, (31, 32, 33, 127)),
+                             (4, 8, (256, 0, 2, 63))):
+        for lane, area in enumerate(areas):
+            if area == 256:
+                stream.polygon(rectangle(4 * quad + lane, row, 4 * quad + lane + 1, row + 1))
+            elif area:
+                spot(stream, 4 * quad + lane, row, area)
+    stream.polygon(needle(40.0, 6.5, 200, 0.4, 1.2, 0.25))
+
+
+def threshold(depth):
+    stream = Stream()
+
+    stream.label("H1 threshold 0, 1, 32 and 63 on alpha values beside each")
+    for value in (0, 1, 32, 63):
+        stream.tile(1100, 600, False, value)
+        stream.clip()
+        threshold_pattern(stream)
+        stream.end()
+
+    stream.label("H2 threshold 40 under even-odd, and beside a clip rectangle")
+    stream.tile(1100, 600, True, 40)
+    stream.clip(30, 180, 0, 7)
+    threshold_pattern(stream)
+    stream.end()
+
+    # The tile packet right after an end-of-path changes only the next path. One
+    # inside a path applies to the whole path, like the fill rule, and a clip
+    # packet leaves the threshold alone.
+    stream.label("H3 threshold changed between two paths and inside a path")
+    stream.tile(1100, 600, False, 50)
+    stream.clip()
+    threshold_pattern(stream)
+    stream.end()
+    stream.tile(1100, 600, False, 2)
+    threshold_pattern(stream)
+    stream.end()
+    threshold_pattern(stream)
+    stream.tile(1100, 600, False, 63)
+    stream.clip(0, 255, 1, 7)
+    stream.end()
+    stream.end()
+    stream.tile(1100, 600, False, 0)
+    stream.clip()
+    threshold_pattern(stream)
+    stream.end()
+
+    paths = model.receive(stream.packets())
+    expected = [0, 1, 32, 63, 40, 50, 2, 63, 63, 0]
+    if [path.threshold for path in paths] != expected:
+        raise SystemExit(f"threshold case: paths carry {[path.threshold for path in paths]}, not {expected}")
+    return stream
+
+
 # Checks and output
 
 class Summary:
@@ -909,7 +976,8 @@
     CASES.mkdir(parents=True, exist_ok=True)
     total = Summary()
     builders = [("directed", directed), ("random_a", random_a), ("random_b", random_b),
-                ("overflow", overflow), ("workload", workload), ("seam", seam)]
+                ("overflow", overflow), ("workload", workload), ("seam", seam),
+                ("threshold", threshold)]
     for name, builder in builders:
         stream = builder(depth)
         summary = Summary()
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/model/rast_model.py b/model/rast_model.py
--- a/model/rast_model.py
+++ b/model/rast_model.py
@@ -48,6 +48,7 @@
     origin_x: int = 0
     origin_y: int = 0
     even_odd: bool = False
+    threshold: int = 0
     clip: tuple = FULL_CLIP
 
 
@@ -56,6 +57,7 @@
     """One path as accepted: segments in tile U4, and its descriptor."""
     segments: list = field(default_factory=list)
     even_odd: bool = False
+    threshold: int = 0
     clip: tuple = FULL_CLIP
     op_error: bool = False
 
@@ -75,6 +77,7 @@
 
     if opcode == OP_END:
         path.even_odd = config.even_odd
+        path.threshold = config.threshold
         path.clip = config.clip
         return path
 
@@ -83,6 +86,7 @@
             config.origin_x = field_bits(packet, 60, 50)
             config.origin_y = field_bits(packet, 49, 39)
             config.even_odd = bool(field_bits(packet, 38, 38))
+            config.threshold = field_bits(packet, 37, 32)
         else:
             config.clip = (field_bits(packet, 39, 32), field_bits(packet, 31, 24),
                            field_bits(packet, 18, 16), field_bits(packet, 10, 8))
@@ -117,9 +121,10 @@
     return OP_END << 62
 
 
-def tile_packet(origin_x, origin_y, even_odd):
-    assert 0 <= origin_x < 2048 and 0 <= origin_y < 2048
-    return (OP_CONFIG << 62) | (origin_x << 50) | (origin_y << 39) | (int(even_odd) << 38)
+def tile_packet(origin_x, origin_y, even_odd, threshold=0):
+    assert 0 <= origin_x < 2048 and 0 <= origin_y < 2048 and 0 <= threshold < 64
+    return ((OP_CONFIG << 62) | (origin_x << 50) | (origin_y << 39) | (int(even_odd) << 38)
+            | (threshold << 32))
 
 
 def clip_packet(x_min, x_max, y_min, y_max):
@@ -633,13 +638,15 @@
     return (1 << 41) | (int(overflow) << 42)
 
 
-def resolve_row(words, row, even_odd, clip):
+def resolve_row(words, row, even_odd, clip, threshold=0):
     beats = []
     for quad in range(QUAD_COUNT):
         alphas = []
         for lane in range(4):
             pixel = 4 * quad + lane
             alpha = alpha_of(words[pixel], even_odd) if visible(clip, pixel, row) else 0
+            if alpha < threshold:
+                alpha = 0
             alphas.append(alpha)
         if any(alphas):
             beats.append(pixel_beat(alphas, quad, row))
@@ -691,7 +698,7 @@
         passes.append(row_passes)
         sums.append(row_sums)
         words.append(row_words)
-        beats.extend(resolve_row(row_words, list_row.row, path.even_odd, path.clip))
+        beats.extend(resolve_row(row_words, list_row.row, path.even_odd, path.clip, path.threshold))
 
     overflow = record_overflow or list_overflow or path.op_error
     beats.append(end_beat(overflow))
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -285,6 +285,31 @@
         self.assertEqual(paths[0].clip, (1, 2, 3, 4))
         self.assertTrue(paths[0].op_error)
 
+    def test_threshold_is_taken_at_end_of_path(self):
+        packets = [
+            model.tile_packet(0, 0, False, 40),
+            model.segment_packet(16, 0, 16, 128),
+            model.tile_packet(0, 0, False, 63),
+            model.clip_packet(0, 255, 0, 7),
+            model.end_packet(),
+            model.tile_packet(0, 0, False, 5),
+            model.end_packet(),
+            model.end_packet(),
+        ]
+        self.assertEqual([path.threshold for path in model.receive(packets)], [63, 5, 5])
+        self.assertEqual(model.receive([model.end_packet()])[0].threshold, 0)
+
+    def test_threshold_zeroes_alpha_below_it(self):
+        # A quarter pixel (1024 C12) gives alpha 64, and a quad under the threshold sends no beat.
+        values = [1024, 1008, 992, 0] + [0] * 252
+        beats = [model.resolve_row(values, 0, False, model.FULL_CLIP, threshold)
+                 for threshold in (0, 1, 63, 64, 65)]
+        self.assertEqual(beats[0], [64 | 63 << 8 | 62 << 16])
+        self.assertEqual(beats[1], beats[0])
+        self.assertEqual(beats[2], [64 | 63 << 8])
+        self.assertEqual(beats[3], [64])
+        self.assertEqual(beats[4], [])
+
     def test_path_without_segments_sends_one_end_beat(self):
         self.assertEqual(model.output_beats([model.end_packet()]), [1 << 41])
 
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/rtl/rast_pkg.sv b/rtl/rast_pkg.sv
--- a/rtl/rast_pkg.sv
+++ b/rtl/rast_pkg.sv
@@ -22,7 +22,9 @@
   } setup_in_t;
 
   // Path descriptor, captured when the end-of-path packet is accepted
+  // The threshold leads, so that the older fields keep their bit positions.
   typedef struct packed {
+    logic [5:0] threshold;
     logic       even_odd;
     logic [7:0] clip_x_min;
     logic [7:0] clip_x_max;
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/rtl/resolve.sv b/rtl/resolve.sv
--- a/rtl/resolve.sv
+++ b/rtl/resolve.sv
@@ -325,6 +325,7 @@
   logic       stage2_last;
   logic       stage2_overflow;
   logic       stage2_even_odd;
+  logic [5:0] stage2_threshold;
   logic [7:0] stage2_address;
   logic [7:0] stage2_visible;
 
@@ -332,6 +333,7 @@
   logic       stage3_last;
   logic       stage3_overflow;
   logic       stage3_even_odd;
+  logic [5:0] stage3_threshold;
   logic [7:0] stage3_address;
   logic [7:0] stage3_visible;
 
@@ -348,17 +350,19 @@
   // Only a read keeps its visible mask, because the next path's row 0 can
   // already be loaded when the end beat issues.
   always_ff @(posedge clk) begin
-    stage2_last     <= desc_pop;
-    stage2_overflow <= desc_pop & (stage1_overflow | desc_data.op_error);
-    stage2_even_odd <= desc_data.even_odd;
-    stage2_address  <= crb_rd_addr;
-    stage2_visible  <= crb_rd_en ? stage1_visible : 8'd0;
-
-    stage3_last     <= stage2_last;
-    stage3_overflow <= stage2_overflow;
-    stage3_even_odd <= stage2_even_odd;
-    stage3_address  <= stage2_address;
-    stage3_visible  <= stage2_visible;
+    stage2_last      <= desc_pop;
+    stage2_overflow  <= desc_pop & (stage1_overflow | desc_data.op_error);
+    stage2_even_odd  <= desc_data.even_odd;
+    stage2_threshold <= desc_data.threshold;
+    stage2_address   <= crb_rd_addr;
+    stage2_visible   <= crb_rd_en ? stage1_visible : 8'd0;
+
+    stage3_last      <= stage2_last;
+    stage3_overflow  <= stage2_overflow;
+    stage3_even_odd  <= stage2_even_odd;
+    stage3_threshold <= stage2_threshold;
+    stage3_address   <= stage2_address;
+    stage3_visible   <= stage2_visible;
   end
 
   // ---------------------------------------------------------------------------
@@ -399,6 +403,7 @@
   logic             stage4_overflow;
   logic [7:0]       stage4_address;
   logic [7:0]       stage4_visible;
+  logic [5:0]       stage4_threshold;
   logic [7:0][12:0] stage4_folded;
   logic [7:0]       stage4_carry;
   logic             stage4_clk;
@@ -419,12 +424,13 @@
   );
 
   always_ff @(posedge stage4_clk) begin
-    stage4_last     <= stage3_last;
-    stage4_overflow <= stage3_overflow;
-    stage4_address  <= stage3_address;
-    stage4_visible  <= stage3_visible;
-    stage4_folded   <= folded;
-    stage4_carry    <= fold_carry;
+    stage4_last      <= stage3_last;
+    stage4_overflow  <= stage3_overflow;
+    stage4_address   <= stage3_address;
+    stage4_visible   <= stage3_visible;
+    stage4_threshold <= stage3_threshold;
+    stage4_folded    <= folded;
+    stage4_carry     <= fold_carry;
   end
 
   entry_t      incoming;
@@ -461,12 +467,53 @@
     );
   end
 
+  // Threshold
+  // A pixel is kept when its alpha reaches the threshold, or 1 for a threshold of 0,
+  // so that a kept pixel is also a non-zero one. A pixel below the threshold is below
+  // 64, so only its low six bits need clearing.
+  // Each cleared bit is a kit and2 on the buffered clipped alpha. Written as plain
+  // logic, the masks merge into the word queue's slot multiplexers and leave no net
+  // for the ECO script to pair with the clipped alpha, so the patch copies the
+  // multiplexers. A keep attribute would end the queue's delay-mapped cone there.
+  logic [63:0] shown_alpha;
+  logic [1:0]  shown_sent;
+  logic [5:0]  least;
+  logic [7:0]  kept;
+
+  assign least = {stage4_threshold[5:1], stage4_threshold[0] | ~|stage4_threshold[5:1]};
+
+  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_threshold
+    logic [7:0] value;
+    logic [5:0] reach;
+
+    assign value    = clipped_alpha[8 * pixel +: 8];
+    assign reach[0] = value[0] | ~least[0];
+
+    for (genvar bit_index = 1; bit_index < 6; bit_index++) begin : g_reach
+      assign reach[bit_index] = (value[bit_index] & ~least[bit_index])
+                              | ((value[bit_index] | ~least[bit_index]) & reach[bit_index - 1]);
+    end
+
+    assign kept[pixel] = value[7] | value[6] | reach[5];
+
+    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_mask
+      sky130_fd_sc_hd__and2_2 u_mask (
+        .A (value[bit_index]),
+        .B (kept[pixel]),
+        .X (shown_alpha[8 * pixel + bit_index])
+      );
+    end
+
+    assign shown_alpha[8 * pixel + 6 +: 2] = value[7:6];
+  end
+
   assign incoming.last     = stage4_last;
   assign incoming.overflow = stage4_overflow;
-  assign incoming.sent     = {|nonzero[7:4], stage4_last | (|nonzero[3:0])};
+  assign shown_sent        = {|(nonzero[7:4] & kept[7:4]), stage4_last | (|(nonzero[3:0] & kept[3:0]))};
+  assign incoming.sent     = shown_sent;
   assign incoming.row      = stage4_address[7:5];
   assign incoming.word     = stage4_address[4:0];
-  assign incoming.alpha    = clipped_alpha;
+  assign incoming.alpha    = shown_alpha;
 
   // ---------------------------------------------------------------------------
   // Word queue, entry 0 is the alpha register
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/rtl/seg_input.sv b/rtl/seg_input.sv
--- a/rtl/seg_input.sv
+++ b/rtl/seg_input.sv
@@ -104,6 +104,7 @@
   logic [10:0] origin_x;
   logic [10:0] origin_y;
   logic        even_odd;
+  logic [5:0]  threshold;
   logic [7:0]  clip_x_min;
   logic [7:0]  clip_x_max;
   logic [2:0]  clip_y_min;
@@ -120,13 +121,15 @@
 
   always_ff @(posedge tile_clk or negedge rst_n) begin
     if (!rst_n) begin
-      origin_x <= '0;
-      origin_y <= '0;
-      even_odd <= 1'b0;
+      origin_x  <= '0;
+      origin_y  <= '0;
+      even_odd  <= 1'b0;
+      threshold <= '0;
     end else begin
-      origin_x <= head[60:50];
-      origin_y <= head[49:39];
-      even_odd <= head[38];
+      origin_x  <= head[60:50];
+      origin_y  <= head[49:39];
+      even_odd  <= head[38];
+      threshold <= head[37:32];
     end
   end
 
@@ -200,6 +203,7 @@
     desc_t descriptor;
 
     always_ff @(posedge entry_clk) begin
+      descriptor.threshold  <= threshold;
       descriptor.even_odd   <= even_odd;
       descriptor.clip_x_min <= clip_x_min;
       descriptor.clip_x_max <= clip_x_max;
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -51,6 +51,7 @@
 ``+test=reset +seed=3``               random_a    resets in traffic taken from random_b
 ``+test=workload``                    workload    no input gaps, ``pix_ready`` high
 ``+test=seam``                        seam        no input gaps, ``pix_ready`` high
+``+test=threshold``                   threshold   no input gaps, ``pix_ready`` high
 ====================================  ==========  =============================================
 
 The seam case holds paths whose edges share a top y in both directions, most
@@ -59,6 +60,11 @@
 S1, S3, S4 and S6 come out differently when equal top y keeps arrival order
 alone, and the generator stops if one of them does not.
 
+The threshold case sends one pattern of pixels with alpha just below, at and
+just above 1, 32 and 63, with thresholds 0, 1, 32, 63 and 40 (even-odd, with a
+clip rectangle), and then changes the threshold between two paths, inside a
+path and just before an empty path.
+
 Light gaps drop ``seg_valid`` for one to four cycles after one transfer in
 eight. Heavy gaps drop it for one to twelve cycles after one transfer in four,
 and for 100 to 599 cycles after one in 256, which lets the block run dry in
@@ -257,6 +263,7 @@
 ``+test=reset +seed=3``               64,344   1.7
 ``+test=workload``                    26,897   0.8
 ``+test=seam``                         2,672   0.1
+``+test=threshold``                    4,712   0.1
 ====================================  =======  =======
 
 The workload run prints ``FIGURE coverage_pixels_per_cycle 3.9363`` and
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/tb/rast_tb.sv b/tb/rast_tb.sv
--- a/tb/rast_tb.sv
+++ b/tb/rast_tb.sv
@@ -656,7 +656,7 @@
       load_case(test_name);
       ready_mode = stall ? READY_HEAVY : READY_HIGH;
       gap_mode = stall ? GAPS_HEAVY : GAPS_NONE;
-    end else if (test_name == "seam") begin
+    end else if (test_name == "seam" || test_name == "threshold") begin
       load_case(test_name);
       ready_mode = stall ? READY_HEAVY : READY_HIGH;
       gap_mode = stall ? GAPS_HEAVY : GAPS_NONE;
