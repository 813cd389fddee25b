// Sums the lane passes of a quad and writes the sum into the coverage row buffer
module accumulator
  import rast_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // From the lanes
  input  pass_tag_t        in_tag,
  input  logic [3:0][16:0] in_value,

  // Coverage row buffer, port 0
  output logic             crb_wr_en,
  output logic [7:0]       crb_wr_addr,
  output logic [3:0]       crb_wr_mask,
  output logic [3:0][31:0] crb_wr_data,

  // To resolve
  output logic             written_valid,
  output logic [2:0]       written_row,
  output logic [5:0]       written_quad,
  output logic             row_done_valid,
  output logic [2:0]       row_done_row,
  output logic             row_done_ovf
);

  logic             pass_valid;
  logic             accumulate;
  logic [3:0][16:0] sum;
  logic [2:0]       tag_row;
  logic [5:0]       tag_quad;

  // A row end without the last flag is a marker alone, with no coverage
  assign pass_valid = in_tag.valid & ~(in_tag.row_end & ~in_tag.last);
  assign accumulate = pass_valid & ~in_tag.first;

  // Lane sums, modulo 2^17
  // A cycle without a pass loads the lane value instead of adding it, which
  // keeps an idle sum from counting up. This relies on the passes of a quad
  // arriving back to back.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      sum[lane] <= accumulate ? sum[lane] + in_value[lane] : in_value[lane];
    end
    tag_row      <= in_tag.row;
    tag_quad     <= in_tag.quad;
    row_done_ovf <= in_tag.path_ovf;
  end

  // Write strobe and row end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crb_wr_en      <= 1'b0;
      row_done_valid <= 1'b0;
    end else begin
      crb_wr_en      <= pass_valid & in_tag.last;
      row_done_valid <= in_tag.valid & in_tag.row_end;
    end
  end

  // Buffer write, one half of the word
  assign crb_wr_addr = {tag_row, tag_quad[5:1]};
  assign crb_wr_mask = tag_quad[0] ? 4'b1100 : 4'b0011;

  // Buffer word of a sum s (modulo 2^17, 12 fraction bits): s itself where
  // -1 <= s < 1, otherwise the value in [1, 3) that equals s modulo 2, which
  // is s[12:0] when s[12] is 1 and 2 + s[11:0] when it is 0. Both fill rules
  // read the word as they would read s.
  logic [3:0][15:0] word;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic below_one;

    assign below_one         = sum[lane][16:12] == 5'b00000 || sum[lane][16:12] == 5'b11111;
    assign word[lane]        = below_one ? sum[lane][15:0] : {2'b00, ~sum[lane][12], sum[lane][12], sum[lane][11:0]};
    assign crb_wr_data[lane] = {word[lane], word[lane]};
  end

  // Reports to resolve
  // Resolve never sees a row end before the row's last write, because the
  // row end comes with the last pass or after it, and both leave here one
  // cycle later.
  assign written_valid = crb_wr_en;
  assign written_row   = tag_row;
  assign written_quad  = tag_quad;
  assign row_done_row  = tag_row;

endmodule
