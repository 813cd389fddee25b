diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -51,7 +51,8 @@
       "+test=overflow",
       "+test=overflow +seed=4 +stall",
       "+test=reset +seed=3",
-      "+test=workload"
+      "+test=workload",
+      "+test=seam"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -313,7 +313,10 @@
 **An edge that finds the list full.** When a row needs more edges than the
 list holds (``AEL_DEPTH``), the edge that arrives at the full list is dropped,
 and so is every later edge of that row. Edges of later rows are inserted as
-usual once entries are free again. The path's end beat has overflow set, and
+usual once entries are free again. The edges of one row arrive in the order of
+the specification's section *Edge sort*, by top y and, at equal top y, downward
+before upward, so where an upward and a downward edge share a vertex at a full
+list the downward edge is kept. The path's end beat has overflow set, and
 its other beats follow the drop rule of the specification's section
 *Active-edge list* and are checked like any other beats. Later
 paths are not affected. A row with exactly ``AEL_DEPTH`` edges does not
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -173,11 +173,21 @@
 
 The records of a path are written into one bank in arrival order. Merge passes
 then build sorted runs of 2, 4, 8 and more records, each pass reading one bank
-and writing the other, until one run remains. The merge compares ``ytop``
-alone and, on equal keys, takes the record from the earlier run, so records
-with equal ``ytop`` stay in arrival order. The last pass streams to the list
+and writing the other, until one run remains. The merge compares the 8-bit key
+``{ytop, up}``, the record's top eight bits, so records go by top y and, at
+equal top y, a downward edge (``up`` = 0) goes ahead of an upward one. On equal
+keys the merge takes the record from the earlier run, so records with the same
+top y and direction stay in arrival order. The last pass streams to the list
 instead of writing a bank. A path of one record needs no pass before the last.
 
+The order matters only when a row needs more edges than the list holds. The
+list inserts in sort order and drops the edges that find it full, so at a
+shared vertex the downward edge is the one that gets the last entry, whatever
+the order in which the host sent the two segments. For example, a triangle
+sent as (100, 6.5), (150, 3.5), (200, 6.5) gives an upward edge and then a
+downward edge with top y 3.5, and with one entry left the downward edge, from
+(150, 3.5) to (200, 6.5), is inserted.
+
 While a path's last pass streams out, the next path is written into the other
 bank. Its merge starts once that last pass has ended.
 
@@ -1251,10 +1261,11 @@
   changes the whole list in one cycle. A step is an add with the remainder
   carry in every entry, and an insert compares the incoming left end with every
   entry and shifts the entries to its right.
-* The sorter's compare and advance takes one record per cycle. The compare
-  picks the run whose head goes out, and the next compare needs that run's new
-  head from the prefetch register. This loop keeps setup slack for the
-  tie-break ECO (see *ECO reserves*).
+* The sorter's compare and advance takes one record per cycle. The compare of
+  the two heads' 8-bit keys picks the run whose head goes out, and the next
+  compare needs that run's new head from the prefetch register. The less-than
+  and the equality of the two top y values are kept apart and join the
+  direction bits in one last gate, so the tie-break adds one gate to the loop.
 * The band walker picks the next two cutting pieces of a quad and marks them
   issued, once per pass.
 * The accumulator adds the passes of a quad, one 17-bit add per cycle.
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -8,7 +8,7 @@
 ``seg_data`` and returns the 48-bit beats of ``pix_data``, without cycles.
 The one figure in cycles is a path's sort time (``sort_cycles``), which follows
 the read and compare rules of the specification's section *Edge sort*.
-``python3 model/gen_cases.py`` writes the five cases in ``tests/cases`` from
+``python3 model/gen_cases.py`` writes the six cases in ``tests/cases`` from
 fixed seeds, with ``AEL_DEPTH`` taken from ``rtl/rast_pkg.sv`` and the sort
 time of each timed path in the sort file, and ``python3 -m unittest discover
 -s model`` runs the self-test. When the RTL disagrees, ``python3
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -664,6 +664,100 @@
     return stream
 
 
+# Shared vertices
+
+def tie_order_matters(stream, depth):
+    """Whether the last path's list rows change when equal top y keeps arrival order alone."""
+    packets = [value for kind, value in stream.items if kind == "packet"]
+    path = model.receive(packets)[-1]
+    records, _ = model.path_records(path)
+    by_key, _ = model.merge_sort(records)
+    by_ytop = sorted(records, key=lambda record: record.ytop)
+
+    def rows(order):
+        list_rows, _ = model.active_list([model.stepping_terms(record) for record in order], depth)
+        return [sorted((piece.up, piece.h, piece.xl, piece.xr, piece.s) for piece in row.pieces)
+                for row in list_rows]
+
+    return rows(by_key) != rows(by_ytop)
+
+
+def singles(stream, count, top=2.25, bottom=5.75):
+    """`count` one-edge loops reaching past the tile, each holding a list entry from top to bottom."""
+    pitch = min(9.0, 220.0 / (count + 2))
+    for index in range(count):
+        left = 8 + pitch * (index + 1)
+        stream.polygon(rectangle(left, top, 300, bottom, clockwise=index % 2 == 1))
+
+
+def seam(depth):
+    stream = Stream()
+
+    def path(label, overflow, differs, build):
+        stream.label(label)
+        first = len(stream.items)
+        stream.tile(900, 400, False)
+        stream.clip()
+        build()
+        stream.end(overflow=overflow)
+        trial = Stream()
+        trial.items = stream.items[first:]
+        if tie_order_matters(trial, depth) != differs:
+            raise SystemExit(f"seam case '{label}': the tie-break {'does not change' if differs else 'changes'} the list")
+
+    # The apex's two edges share top y 3.5. Sent upward first, only the downward one
+    # may take the last entry.
+    path("S1 triangle apex with one list entry left, upward edge sent first", True, True, lambda: (
+        singles(stream, depth - 1),
+        stream.polygon([(100, 6.5), (150, 3.5), (200, 6.5)])))
+
+    path("S2 the same triangle sent from its apex, downward edge first", True, False, lambda: (
+        singles(stream, depth - 1),
+        stream.polygon([(150, 3.5), (200, 6.5), (100, 6.5)])))
+
+    # Each triangle of the fan is sent from its base, so the sixteen edges at the
+    # apex arrive upward, downward, upward and so on.
+    def fan():
+        singles(stream, depth - 8)
+        base = [40 + 22 * index for index in range(9)]
+        for index in range(8):
+            stream.polygon([(base[index], 7), (128.5, 2.5), (base[index + 1], 7)])
+
+    path("S3 fan of eight triangles around one apex, eight list entries left", True, True, fan)
+
+    # Four long loops cover row 3 with the singles. Four short ones end on the row 3
+    # boundary, where the crown's apexes start, so the retires free four entries first.
+    def crown():
+        singles(stream, depth - 4)
+        singles(stream, 4, top=0.25, bottom=3.0)
+        stream.polygon([(20, 7), (30, 3), (60, 5), (90, 3), (120, 5), (150, 3), (180, 5),
+                        (210, 3), (240, 7)])
+
+    path("S4 crown of four apexes on the row 3 boundary, four entries left after the retires",
+         True, True, crown)
+
+    path("S5 four downward edges with one top y and two entries left, kept in arrival order",
+         True, False, lambda: (
+             singles(stream, depth - 2),
+             [stream.polygon(rectangle(60 + 30 * index, 3.25, 300, 6.25, clockwise=False))
+              for index in range(4)]))
+
+    # The apex's upward edge is the path's first record and its downward edge the
+    # last, so the two meet only in the final merge pass.
+    def split():
+        stream.segment((100, 6.5), (150, 3.5))
+        singles(stream, depth - 1)
+        stream.segment((150, 3.5), (200, 6.5))
+        stream.segment((200, 6.5), (100, 6.5))
+
+    path("S6 apex edges sent first and last, meeting in the last merge pass", True, True, split)
+
+    path("S7 fan of eight triangles with room for every edge", False, False, lambda: [
+        stream.polygon([(40 + 22 * index, 7), (128.5, 2.5), (62 + 22 * index, 7)]) for index in range(8)])
+
+    return stream
+
+
 # Checks and output
 
 class Summary:
@@ -815,7 +909,7 @@
     CASES.mkdir(parents=True, exist_ok=True)
     total = Summary()
     builders = [("directed", directed), ("random_a", random_a), ("random_b", random_b),
-                ("overflow", overflow), ("workload", workload)]
+                ("overflow", overflow), ("workload", workload), ("seam", seam)]
     for name, builder in builders:
         stream = builder(depth)
         summary = Summary()
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/model/rast_model.py b/model/rast_model.py
--- a/model/rast_model.py
+++ b/model/rast_model.py
@@ -208,8 +208,13 @@
 
 # Edge sort
 
+def sort_key(record):
+    """Top y, then downward (up = 0) before upward: the record's top eight bits."""
+    return (record.ytop, record.up)
+
+
 def merge_sort(records):
-    """Bottom-up merge by ytop. A tie takes the earlier run, so equal keys keep arrival order."""
+    """Bottom-up merge by sort_key. A tie takes the earlier run, so equal keys keep arrival order."""
     runs = [[record] for record in records]
     passes = 0
     while len(runs) > 1:
@@ -222,7 +227,7 @@
             out = []
             i = j = 0
             while i < len(left) and j < len(right):
-                if right[j].ytop < left[i].ytop:
+                if sort_key(right[j]) < sort_key(left[i]):
                     out.append(right[j])
                     j += 1
                 else:
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -133,6 +133,13 @@
         self.assertEqual(model.pass_cycles([2, 1, 0], 1), 7)
         self.assertEqual(model.pass_cycles([0, 1, 2, 3], 1), 8)
 
+    def test_sort_puts_downward_first_on_equal_ytop(self):
+        keys = [(8, 1), (8, 0), (0, 1), (8, 1), (8, 0), (0, 0), (8, 0)]
+        records = [model.Record(ytop, up, 100, index, index, index)
+                   for index, (ytop, up) in enumerate(keys)]
+        ordered, _ = model.merge_sort(records)
+        self.assertEqual([record.source for record in ordered], [5, 2, 1, 4, 6, 0, 3])
+
     def test_stepping_terms(self):
         # With ytop 5, ybot 37 and dx 1000, x at y = 16 is floor(11 * 1000 / 32) = 343 with remainder 24.
         edge = model.stepping_terms(model.Record(5, 0, 37, 0, 1000))
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/rtl/edge_sort_compare.sv b/rtl/edge_sort_compare.sv
--- a/rtl/edge_sort_compare.sv
+++ b/rtl/edge_sort_compare.sv
@@ -1,4 +1,5 @@
-// Merge order of two run heads: the first run wins a tie, which keeps the sort stable
+// Merge order of two run heads: top y first, then a downward edge before an
+// upward one. The first run wins a tie, which keeps the sort stable.
 module edge_sort_compare
   import rast_pkg::*;
 (
@@ -8,20 +9,15 @@
 );
 
   // Top y, less and equal apart
-  // The tie-break change after netlist freeze replaces only the gate that joins the
-  // two, which adds one gate to the sorter loop and no load on the run heads. Both
-  // nets are kept, and the join is a kit cell, because ABC otherwise maps the loop
-  // from the compare's inner nodes and leaves the kept nets without a load.
+  // The base joined the two kept nets in one kit or2. The tie-break replaces only
+  // that gate, so the loop keeps the base's compare and its load on the run heads.
   (* keep *) logic top_less;
   (* keep *) logic top_equal;
+  logic upward_behind;
 
-  assign top_less  = first.ytop < second.ytop;
-  assign top_equal = first.ytop == second.ytop;
-
-  sky130_fd_sc_hd__or2_2 u_join (
-    .A (top_less),
-    .B (top_equal),
-    .X (take_first)
-  );
+  assign top_less      = first.ytop < second.ytop;
+  assign top_equal     = first.ytop == second.ytop;
+  assign upward_behind = first.up && !second.up;
+  assign take_first    = top_less || (top_equal && !upward_behind);
 
 endmodule
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -50,8 +50,15 @@
 ``+test=overflow +seed=4 +stall``     overflow    heavy gaps, heavy ``pix_ready`` stalls
 ``+test=reset +seed=3``               random_a    resets in traffic taken from random_b
 ``+test=workload``                    workload    no input gaps, ``pix_ready`` high
+``+test=seam``                        seam        no input gaps, ``pix_ready`` high
 ====================================  ==========  =============================================
 
+The seam case holds paths whose edges share a top y in both directions, most
+of them at a list with too few entries left, where the sort order of the
+specification's section *Edge sort* decides which edges are kept. Sub-cases
+S1, S3, S4 and S6 come out differently when equal top y keeps arrival order
+alone, and the generator stops if one of them does not.
+
 Light gaps drop ``seg_valid`` for one to four cycles after one transfer in
 eight. Heavy gaps drop it for one to twelve cycles after one transfer in four,
 and for 100 to 599 cycles after one in 256, which lets the block run dry in
@@ -249,6 +256,7 @@
 ``+test=overflow +seed=4 +stall``     22,288   0.4
 ``+test=reset +seed=3``               64,344   1.7
 ``+test=workload``                    26,897   0.8
+``+test=seam``                         2,672   0.1
 ====================================  =======  =======
 
 The workload run prints ``FIGURE coverage_pixels_per_cycle 3.9363`` and
diff -ruN -x __pycache__ -x '*.pyc' -x build -x cases a/tb/rast_tb.sv b/tb/rast_tb.sv
--- a/tb/rast_tb.sv
+++ b/tb/rast_tb.sv
@@ -656,6 +656,10 @@
       load_case(test_name);
       ready_mode = stall ? READY_HEAVY : READY_HIGH;
       gap_mode = stall ? GAPS_HEAVY : GAPS_NONE;
+    end else if (test_name == "seam") begin
+      load_case(test_name);
+      ready_mode = stall ? READY_HEAVY : READY_HIGH;
+      gap_mode = stall ? GAPS_HEAVY : GAPS_NONE;
     end else if (test_name == "reset") begin
       load_case("random_a");
       if (!failed) begin
