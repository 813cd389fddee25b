// Merge order of two run heads: the first run wins a tie, which keeps the sort stable
module edge_sort_compare
  import rast_pkg::*;
(
  input  rec_t first,
  input  rec_t second,
  output logic take_first
);

  assign take_first = first.ytop <= second.ytop;

endmodule
