// Merge order of two run heads: the first run wins a tie, which keeps the sort stable
module edge_sort_compare
  import rast_pkg::*;
(
  input  rec_t first,
  input  rec_t second,
  output logic take_first
);

  // Top y, less and equal apart
  // The tie-break change after netlist freeze replaces only the gate that joins the
  // two, which adds one gate to the sorter loop and no load on the run heads. Both
  // nets are kept, and the join is a kit cell, because ABC otherwise maps the loop
  // from the compare's inner nodes and leaves the kept nets without a load.
  (* keep *) logic top_less;
  (* keep *) logic top_equal;

  assign top_less  = first.ytop < second.ytop;
  assign top_equal = first.ytop == second.ytop;

  sky130_fd_sc_hd__or2_2 u_join (
    .A (top_less),
    .B (top_equal),
    .X (take_first)
  );

endmodule
