// Edge setup. Each segment is moved into tile coordinates, turned top-down,
// tested against the drop rules and clipped to rows 0 to 128 (Y4). A clipped
// end of a sloped edge holds the third stage for 24 cycles while a shift-and-
// subtract unit forms floor(m * DX * 128 / DY) one bit of |DX| * 128 at a
// time, so unclipped segments still pass at one per cycle.
module edge_setup
  import rast_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,

  input  logic      in_valid,
  output logic      in_ready,
  input  setup_in_t in_data,

  output logic      out_valid,
  input  logic      out_ready,
  output rec_beat_t out_data
);

  localparam int DIVIDE_STEPS = 23;

  logic advance;
  logic dividing;
  logic skid_valid;

  // Every stage moves together, held by a full output skid or a division
  assign advance  = !skid_valid && !dividing;
  assign in_ready = advance;

  // Stage 1: tile coordinates in U4
  logic               tile_valid;
  logic               tile_eop;
  logic signed [16:0] tile_x0;
  logic signed [16:0] tile_y0;
  logic signed [16:0] tile_x1;
  logic signed [16:0] tile_y1;

  always_ff @(posedge clk) begin
    if (advance) begin
      tile_eop <= in_data.eop;
      tile_x0  <= 17'(in_data.x0) - 17'({in_data.origin_x, 4'd0});
      tile_y0  <= 17'(in_data.y0) - 17'({in_data.origin_y, 4'd0});
      tile_x1  <= 17'(in_data.x1) - 17'({in_data.origin_x, 4'd0});
      tile_y1  <= 17'(in_data.y1) - 17'({in_data.origin_y, 4'd0});
    end
  end

  // Stage 2: orientation, drop rules and clip operands
  logic signed [17:0] down_y;
  logic signed [17:0] rise_y;
  logic signed [17:0] right_x;
  logic signed [17:0] left_x;
  logic               flip;
  logic signed [16:0] top_x;
  logic signed [16:0] top_y;
  logic signed [16:0] bottom_x;
  logic signed [16:0] bottom_y;
  logic [15:0]        span_y;
  logic [15:0]        span_x;
  logic               slope_negative;
  logic               horizontal;
  logic               outside;
  logic               cut_top;
  logic               cut_bottom;
  logic signed [17:0] above_y0;
  logic signed [17:0] above_y1;
  logic signed [17:0] below_y0;
  logic signed [17:0] below_y1;

  assign down_y  = 18'(tile_y1) - 18'(tile_y0);
  assign rise_y  = 18'(tile_y0) - 18'(tile_y1);
  assign right_x = 18'(tile_x1) - 18'(tile_x0);
  assign left_x  = 18'(tile_x0) - 18'(tile_x1);

  // An edge that does not run downward is swapped and counts as winding -1
  assign flip     = down_y <= 0;
  assign top_x    = flip ? tile_x1 : tile_x0;
  assign top_y    = flip ? tile_y1 : tile_y0;
  assign bottom_x = flip ? tile_x0 : tile_x1;
  assign bottom_y = flip ? tile_y0 : tile_y1;
  assign span_y   = flip ? rise_y[15:0] : down_y[15:0];
  assign span_x   = right_x[17] ? left_x[15:0] : right_x[15:0];

  assign slope_negative = right_x != 0 && (right_x[17] != flip);

  // A segment wholly right of the tile has both clipped ends there too
  assign horizontal = down_y == 0;
  assign outside    = (tile_y0 <= 0 && tile_y1 <= 0)
                   || (tile_y0 >= 128 && tile_y1 >= 128)
                   || (tile_x0 >= 4096 && tile_x1 >= 4096);
  assign cut_top    = tile_y0 < 0 || tile_y1 < 0;
  assign cut_bottom = tile_y0 > 128 || tile_y1 > 128;

  // Multipliers of the clip division, -YT and 128 - YT
  assign above_y0 = -18'(tile_y0);
  assign above_y1 = -18'(tile_y1);
  assign below_y0 = 18'sd128 - 18'(tile_y0);
  assign below_y1 = 18'sd128 - 18'(tile_y1);

  logic               clip_valid;
  logic               clip_eop;
  logic               clip_keep;
  logic               clip_up;
  logic [6:0]         clip_ytop;
  logic [7:0]         clip_ybot;
  logic signed [16:0] clip_xt;
  logic signed [16:0] clip_xb;
  logic [15:0]        clip_dy;
  logic               clip_negative;
  logic               clip_top;
  logic               clip_bottom;
  logic [15:0]        clip_m_top;
  logic [15:0]        clip_m_bottom;
  logic               clip_divide;

  always_ff @(posedge clk) begin
    if (advance) begin
      clip_eop      <= tile_eop;
      clip_keep     <= tile_eop || !(horizontal || outside);
      clip_up       <= flip;
      clip_ytop     <= cut_top ? 7'd0 : top_y[6:0];
      clip_ybot     <= cut_bottom ? 8'd128 : bottom_y[7:0];
      clip_xt       <= top_x;
      clip_xb       <= bottom_x;
      clip_dy       <= span_y;
      clip_negative <= slope_negative;
      clip_top      <= cut_top && span_x != 0;
      clip_bottom   <= cut_bottom && span_x != 0;
      clip_m_top    <= flip ? above_y1[15:0] : above_y0[15:0];
      clip_m_bottom <= flip ? below_y1[15:0] : below_y0[15:0];
      clip_divide   <= !tile_eop && !(horizontal || outside) && span_x != 0 && (cut_top || cut_bottom);
    end
  end

  // Stage 3: clip divider. Each step doubles the partial product, adds m when
  // the next bit of |DX| * 128 is set, and takes DY out zero, one or two
  // times, which keeps the remainder below DY because m < DY. The first cycle
  // only forms m - DY and m - 2DY, so that every step is a two-input add.
  logic [4:0]  step_count;
  logic [15:0] slope_bits;
  logic [15:0] div_remainder [2];
  logic [22:0] div_quotient [2];

  assign dividing = clip_valid && clip_divide && step_count != 5'(DIVIDE_STEPS + 1);

  for (genvar side = 0; side < 2; side++) begin : g_divide
    logic [15:0] multiplier;
    logic [18:0] less_one_base;
    logic [18:0] less_two_base;
    logic        add_bit;
    logic [18:0] doubled;
    logic [18:0] partial;
    logic [18:0] less_one;
    logic [18:0] less_two;
    logic [22:0] quotient_up;

    assign multiplier = side == 0 ? clip_m_top : clip_m_bottom;
    assign add_bit    = slope_bits[15];

    always_ff @(posedge clk) begin
      if (dividing && step_count == '0) begin
        less_one_base <= 19'(multiplier) - 19'(clip_dy);
        less_two_base <= 19'(multiplier) - 19'({clip_dy, 1'b0});
      end
    end

    // Both forms of each candidate are summed, and the bit of |DX| picks one
    // afterwards. Without m, 2R - DY is {R, 1} + ~DY and 2R - 2DY is
    // {R, 1} + {~DY, 1}.
    assign doubled  = {2'b0, div_remainder[side], 1'b0};
    assign partial  = add_bit ? doubled + 19'(multiplier) : doubled;
    assign less_one = add_bit ? doubled + less_one_base : {2'b0, div_remainder[side], 1'b1} + {3'b111, ~clip_dy};
    assign less_two = add_bit ? doubled + less_two_base : {2'b0, div_remainder[side], 1'b1} + {2'b11, ~clip_dy, 1'b1};
    assign quotient_up = div_quotient[side] + 23'd1;

    always_ff @(posedge clk) begin
      if (advance) begin
        div_remainder[side] <= '0;
        div_quotient[side]  <= '0;
      end else if (dividing && step_count != '0) begin
        if (!less_two[18]) begin
          div_remainder[side] <= less_two[15:0];
          div_quotient[side]  <= {quotient_up[21:0], 1'b0};
        end else if (!less_one[18]) begin
          div_remainder[side] <= less_one[15:0];
          div_quotient[side]  <= {div_quotient[side][21:0], 1'b1};
        end else begin
          div_remainder[side] <= partial[15:0];
          div_quotient[side]  <= {div_quotient[side][21:0], 1'b0};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      slope_bits <= span_x;
    end else if (dividing && step_count != '0) begin
      slope_bits <= {slope_bits[14:0], 1'b0};
    end
  end

  // Signed floor: for a negative slope, floor(-P / DY) = ~floor(P / DY) plus
  // one when the remainder is zero.
  logic signed [23:0] base_x;
  logic signed [23:0] cut_x [2];

  assign base_x = {clip_xt, 7'd0};

  for (genvar side = 0; side < 2; side++) begin : g_cut
    logic [23:0] offset;

    assign offset      = {clip_negative, div_quotient[side] ^ {23{clip_negative}}};
    assign cut_x[side] = base_x + offset + 24'(clip_negative && div_remainder[side] == '0);
  end

  // Stage 4: the record
  logic      record_valid;
  logic      record_keep;
  rec_beat_t record;
  logic      beyond_right;

  always_ff @(posedge clk) begin
    if (advance) begin
      record_keep      <= clip_keep;
      record.eop       <= clip_eop;
      record.rec.ytop  <= clip_ytop;
      record.rec.up    <= clip_up;
      record.rec.ybot  <= clip_ybot;
      record.rec.xtop  <= clip_top ? cut_x[0] : base_x;
      record.rec.xbot  <= clip_bottom ? cut_x[1] : {clip_xb, 7'd0};
    end
  end

  // Both ends at or past x = 256 pixels (2^19 in X11)
  assign beyond_right = !record.rec.xtop[23] && record.rec.xtop[22:19] != 0
                     && !record.rec.xbot[23] && record.rec.xbot[22:19] != 0;

  // Output register with its skid
  logic      push;
  rec_beat_t skid_data;

  assign push = advance && record_valid && record_keep && (record.eop || !beyond_right);

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (out_ready) begin
        out_data <= skid_data;
      end
    end else if (push && (!out_valid || out_ready)) begin
      out_data <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (push && out_valid && !out_ready) begin
      skid_data <= record;
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid   <= 1'b0;
      clip_valid   <= 1'b0;
      record_valid <= 1'b0;
      step_count   <= '0;
      out_valid    <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      if (advance) begin
        tile_valid   <= in_valid;
        clip_valid   <= tile_valid;
        record_valid <= clip_valid;
        step_count   <= '0;
      end else if (dividing) begin
        step_count <= step_count + 5'd1;
      end

      if (skid_valid) begin
        if (out_ready) begin
          skid_valid <= 1'b0;
        end
      end else if (push) begin
        if (!out_valid || out_ready) begin
          out_valid <= 1'b1;
        end else begin
          skid_valid <= 1'b1;
        end
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
