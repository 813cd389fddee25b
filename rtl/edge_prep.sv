// Stepping terms of each sorted record. Two shared stages form dx, |dx|, dy,
// the product (16 - ytop mod 16) * dx and the normalized operands of the
// slope. Four engines then divide in parallel, each for 15 cycles: two radix-4
// dividers by dy give floor(16|dx| / dy) and the first-boundary offset, and a
// radix-2 divider by the normalized |dx| gives the slope mantissa. Results
// leave in order through one output register, so a record can leave every four
// cycles.
module edge_prep
  import rast_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  scan_en,

  input  logic  in_valid,
  output logic  in_ready,
  input  logic  in_eop,
  input  logic  in_ovf,
  input  rec_t  in_rec,

  output logic  out_valid,
  input  logic  out_ready,
  output edge_t out_data
);

  localparam int ENGINES    = 4;
  localparam int DIGITS     = 14;
  localparam int SLOPE_BITS = 15;

  // One radix-4 step of a division by dy, returning {digit, remainder}
  function automatic logic [8:0] divide_step(
    input logic [6:0] remainder,
    input logic [1:0] bits,
    input logic [7:0] dy,
    input logic [8:0] dy3
  );
    logic [8:0] partial;
    logic [9:0] less_one;
    logic [9:0] less_two;
    logic [9:0] less_three;

    partial    = {remainder, bits};
    less_one   = {1'b0, partial} - {2'b0, dy};
    less_two   = {1'b0, partial} - {1'b0, dy, 1'b0};
    less_three = {1'b0, partial} - {1'b0, dy3};
    if (!less_three[9]) begin
      return {2'd3, less_three[6:0]};
    end else if (!less_two[9]) begin
      return {2'd2, less_two[6:0]};
    end else if (!less_one[9]) begin
      return {2'd1, less_one[6:0]};
    end
    return {2'd0, partial[6:0]};
  endfunction

  function automatic logic [4:0] leading_zeros(input logic [22:0] value);
    logic [4:0] count;

    count = 5'd0;
    for (int index = 0; index < 23; index++) begin
      if (value[index]) begin
        count = 5'(22 - index);
      end
    end
    return count;
  endfunction

  logic advance;
  logic handoff;

  assign in_ready = advance;

  // Stage A: differences
  logic               a_valid;
  logic               a_eop;
  logic               a_ovf;
  rec_t               a_rec;
  logic signed [24:0] a_dx;
  logic [22:0]        a_adx;
  logic [7:0]         a_dy;
  logic signed [24:0] forward_dx;
  logic signed [24:0] backward_dx;
  logic               a_clk;

  assign forward_dx  = 25'(in_rec.xbot) - 25'(in_rec.xtop);
  assign backward_dx = 25'(in_rec.xtop) - 25'(in_rec.xbot);

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_eop <= in_eop;
    a_ovf <= in_ovf;
    a_rec <= in_rec;
    a_dx  <= forward_dx;
    a_adx <= forward_dx[24] ? backward_dx[22:0] : forward_dx[22:0];
    a_dy  <= in_rec.ybot - {1'b0, in_rec.ytop};
  end

  // Stage B: operands. It takes two cycles, since the product is summed from
  // two halves in the second one.
  logic               b_valid;
  logic               b_done;
  logic               b_eop;
  logic               b_ovf;
  rec_t               b_rec;
  logic               b_negative;
  logic               b_zero;
  logic [7:0]         b_dy;
  logic [8:0]         b_dy3;
  logic [22:0]        b_adx;
  logic [22:0]        b_norm;
  logic [7:0]         b_dy_norm;
  logic [4:0]         b_ge_base;
  logic signed [28:0] b_product;
  logic signed [28:0] b_high;
  logic [4:0]         offset_rows;
  logic [4:0]         adx_zeros;
  logic [4:0]         dy_zeros;
  logic signed [28:0] wide_dx;
  logic               b_load_clk;
  logic               b_work_clk;

  // Y4 rows from ytop to the first boundary below it, 1 to 16
  assign offset_rows = 5'd16 - {1'b0, a_rec.ytop[3:0]};
  assign adx_zeros   = leading_zeros(a_adx);
  assign dy_zeros    = leading_zeros({15'd0, a_dy}) - 5'd15;
  assign wide_dx     = 29'(a_dx);

  clock_gate u_b_load_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (b_load_clk)
  );

  always_ff @(posedge b_load_clk) begin
    b_eop      <= a_eop;
    b_ovf      <= a_ovf;
    b_rec      <= a_rec;
    b_negative <= a_dx[24];
    b_zero     <= a_adx == '0;
    b_dy       <= a_dy;
    b_dy3      <= {a_dy, 1'b0} + 9'(a_dy);
    b_adx      <= a_adx;
    b_norm     <= a_adx << adx_zeros;
    b_dy_norm  <= a_dy << dy_zeros;
    b_ge_base  <= 5'd22 + dy_zeros - adx_zeros;
    b_high     <= (offset_rows[2] ? wide_dx : '0) + (offset_rows[3] ? wide_dx <<< 1 : '0);
  end

  clock_gate u_b_work_gate (
    .clk         (clk),
    .enable      (advance || (b_valid && !b_done)),
    .test_enable (scan_en),
    .gclk        (b_work_clk)
  );

  always_ff @(posedge b_work_clk) begin
    if (advance) begin
      if (offset_rows[4]) begin
        b_product <= wide_dx <<< 4;
      end else begin
        b_product <= (offset_rows[0] ? wide_dx : '0) + (offset_rows[1] ? wide_dx <<< 1 : '0);
      end
    end else begin
      b_product <= b_product + (b_high <<< 2);
    end
  end

  // Engines
  typedef struct packed {
    logic        eop;
    logic        ovf;
    rec_t        rec;
    logic        negative;
    logic        zero;
    logic [7:0]  dy;
    logic [8:0]  dy3;
    logic [4:0]  ge_base;
    logic [22:0] norm;
  } engine_fixed_t;

  typedef struct packed {
    logic [6:0]  step_remainder;
    logic [27:0] step_quotient;
    logic [6:0]  next_remainder;
    logic [27:0] next_quotient;
    logic [22:0] slope_remainder;
    logic [14:0] slope_quotient;
  } engine_work_t;

  engine_fixed_t fixed_start;
  engine_work_t  work_start;
  engine_fixed_t fixed [ENGINES];
  engine_work_t  work  [ENGINES];
  logic          engine_done [ENGINES];
  logic          engine_free [ENGINES];
  logic [1:0]    fill_engine;
  logic [1:0]    drain_engine;
  logic          drain;

  assign advance = !b_valid || (b_done && engine_free[fill_engine]);
  assign handoff = b_valid && b_done && engine_free[fill_engine];

  assign fixed_start.eop      = b_eop;
  assign fixed_start.ovf      = b_ovf;
  assign fixed_start.rec      = b_rec;
  assign fixed_start.negative = b_negative;
  assign fixed_start.zero     = b_zero;
  assign fixed_start.dy       = b_dy;
  assign fixed_start.dy3      = b_dy3;
  assign fixed_start.ge_base  = b_ge_base;
  assign fixed_start.norm     = b_norm;

  // For a negative dx the offset divider takes ~(d * dx) = d * |dx| - 1, which
  // gives floor(d * dx / dy) as the complement of its quotient.
  assign work_start.step_remainder  = '0;
  assign work_start.step_quotient   = {1'b0, b_adx, 4'd0};
  assign work_start.next_remainder  = '0;
  assign work_start.next_quotient   = b_negative ? ~b_product[27:0] : b_product[27:0];
  assign work_start.slope_remainder = {1'b0, b_dy_norm, 14'd0};
  assign work_start.slope_quotient  = '0;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    engine_fixed_t engine_fixed;
    engine_work_t  engine_work;
    logic [3:0]    count;
    logic          busy;
    logic          done;
    logic          load;
    logic          fixed_clk;
    logic          work_clk;
    logic [8:0]    step_digit;
    logic [8:0]    next_digit;
    logic [23:0]   slope_twice;
    logic [24:0]   slope_less;

    assign load = handoff && fill_engine == 2'(engine);

    clock_gate u_fixed_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (fixed_clk)
    );

    always_ff @(posedge fixed_clk) begin
      engine_fixed <= fixed_start;
    end

    assign step_digit  = divide_step(engine_work.step_remainder, engine_work.step_quotient[27:26],
                                     engine_fixed.dy, engine_fixed.dy3);
    assign next_digit  = divide_step(engine_work.next_remainder, engine_work.next_quotient[27:26],
                                     engine_fixed.dy, engine_fixed.dy3);
    assign slope_twice = {engine_work.slope_remainder, 1'b0};
    assign slope_less  = {1'b0, slope_twice} - {2'b0, engine_fixed.norm};

    clock_gate u_work_gate (
      .clk         (clk),
      .enable      (load || busy),
      .test_enable (scan_en),
      .gclk        (work_clk)
    );

    always_ff @(posedge work_clk) begin
      if (load) begin
        engine_work <= work_start;
      end else begin
        if (count < 4'(DIGITS)) begin
          engine_work.step_remainder <= step_digit[6:0];
          engine_work.step_quotient  <= {engine_work.step_quotient[25:0], step_digit[8:7]};
          engine_work.next_remainder <= next_digit[6:0];
          engine_work.next_quotient  <= {engine_work.next_quotient[25:0], next_digit[8:7]};
        end
        if (slope_less[24]) begin
          engine_work.slope_remainder <= slope_twice[22:0];
          engine_work.slope_quotient  <= {engine_work.slope_quotient[13:0], 1'b0};
        end else begin
          engine_work.slope_remainder <= slope_less[22:0];
          engine_work.slope_quotient  <= {engine_work.slope_quotient[13:0], 1'b1};
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        busy  <= 1'b0;
        done  <= 1'b0;
      end else if (load) begin
        count <= '0;
        busy  <= !b_eop;
        done  <= b_eop;
      end else if (busy) begin
        count <= count + 4'd1;
        if (count == 4'(SLOPE_BITS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end else if (drain && drain_engine == 2'(engine)) begin
        done <= 1'b0;
      end
    end

    assign fixed[engine]       = engine_fixed;
    assign work[engine]        = engine_work;
    assign engine_done[engine] = done;
    assign engine_free[engine] = !busy && !done;
  end

  // Finish: signs, remainders and the slope exponent
  engine_fixed_t leaving_fixed;
  engine_work_t  leaving_work;
  logic [26:0]   step;
  logic [6:0]    step_left;
  logic [27:0]   offset;
  logic [6:0]    offset_left;
  logic [14:0]   slope;
  edge_t         finished;

  assign leaving_fixed = fixed[drain_engine];
  assign leaving_work  = work[drain_engine];
  assign step          = leaving_work.step_quotient[26:0];
  assign step_left     = leaving_work.step_remainder;
  assign offset        = leaving_work.next_quotient;
  assign offset_left   = leaving_work.next_remainder;
  assign slope         = leaving_work.slope_quotient;

  always_comb begin
    finished.eop   = leaving_fixed.eop;
    finished.ovf   = leaving_fixed.ovf;
    finished.rec   = leaving_fixed.rec;
    finished.dy    = leaving_fixed.dy;
    finished.s     = step;
    finished.q16   = {1'b0, step};
    finished.r16   = {1'b0, step_left};
    finished.xnext = leaving_fixed.rec.xtop + offset[23:0];
    finished.rnext = {1'b0, offset_left};
    if (leaving_fixed.negative) begin
      finished.q16   = ~{1'b0, step} + 28'(step_left == '0);
      finished.r16   = step_left == '0 ? 8'd0 : leaving_fixed.dy - {1'b0, step_left};
      finished.xnext = leaving_fixed.rec.xtop + ~offset[23:0];
      finished.rnext = leaving_fixed.dy - 8'd1 - {1'b0, offset_left};
    end

    // The quotient has 15 bits; a leading zero means the exponent is one more
    finished.gm = slope[14] ? slope[14:1] : slope[13:0];
    finished.ge = slope[14] ? leaving_fixed.ge_base : leaving_fixed.ge_base + 5'd1;
    if (leaving_fixed.zero) begin
      finished.gm = '0;
      finished.ge = '0;
    end
  end

  // Output register
  logic out_clk;

  assign drain = engine_done[drain_engine] && (!out_valid || out_ready);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (drain),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= finished;
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid      <= 1'b0;
      b_valid      <= 1'b0;
      b_done       <= 1'b0;
      fill_engine  <= '0;
      drain_engine <= '0;
      out_valid    <= 1'b0;
    end else begin
      if (advance) begin
        a_valid <= in_valid;
        b_valid <= a_valid;
        b_done  <= 1'b0;
      end else if (b_valid) begin
        b_done <= 1'b1;
      end

      if (handoff) begin
        fill_engine <= fill_engine + 2'd1;
      end

      if (drain) begin
        drain_engine <= drain_engine + 2'd1;
        out_valid    <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
