// Coverage lane
//
// Lane LANE adds what one pass contributes to pixel 4q+LANE: the span term and,
// for each cutting piece, w times its area right of the piece. The lane first
// registers the walker's pass for itself. The next stage picks the case and the
// multiplicand, then one squares it where needed, one forms gm times it in
// carry-save form and one adds that up and shifts it for rounding. The last stage
// sums modulo 2^17, five cycles after the pass register.
module coverage_lane
  import rast_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  pass_t       in_next,

  output pass_tag_t   out_tag,
  output logic [16:0] out_value
);

  // What is left to multiply once the case is known. A factor of zero means
  // the piece adds no rounded product.
  typedef struct packed {
    logic [23:0] operand;
    logic        square;
    logic [13:0] factor;
    logic [4:0]  shift;
    logic        negate;
  } request_t;

  // The full strip 256h counts with this sign, or not at all when it is zero
  typedef struct packed {
    request_t          request;
    logic signed [5:0] height;
  } cased_t;

  typedef struct packed {
    logic [23:0] multiplicand;
    logic [13:0] factor;
    logic [4:0]  shift;
    logic        negate;
  } squared_t;

  // The product gm' * M in carry-save form
  typedef struct packed {
    logic [37:0] sum;
    logic [37:0] carry;
    logic [4:0]  shift;
    logic        negate;
  } product_t;

  // Product shifted right by s - 1, so that its rounded value is (q + 1) / 2
  typedef struct packed {
    logic [16:0] quotient;
    logic        negate;
  } shifted_t;

  // Cases and what each one multiplies
  //
  //   1  x1 <= K                full strip
  //   2  x0 >= K + 2048         nothing
  //   3  both ends inside       64h * (2K + 4096 - x0 - x1), shift 0
  //   4  leaves on the right    gm * a^2 with a = K + 2048 - x0, shift ge
  //   5  enters on the left     full strip less gm * e^2 with e = x1 - K, shift ge
  //   6  crosses the pixel      gm * (K + 1024 - x0), shift ge - 12
  //
  // The shift counts from product bit 9, which is s - 1 = E + 10 for cases 4
  // and 5 and s - 1 = E - 2 for case 6. Case 3 folds its shift of 4 into the
  // factor of 64. Case 6 needs a slope below one, so E is at least 14 there.
  function automatic cased_t decide(input slot_t slot, input logic [7:0] pixel);
    cased_t             result;
    logic signed [24:0] near;
    logic signed [24:0] far;
    logic               full;
    logic               beyond;
    logic               starts_inside;
    logic               ends_inside;
    logic               contained;
    logic               enters;
    logic               leaves;
    logic               crosses;

    near = 25'(slot.x0) - $signed({6'd0, pixel, 11'd0});
    far  = 25'(slot.x1) - $signed({6'd0, pixel, 11'd0});

    full          = far <= 25'sd0;
    beyond        = near >= 25'sd2048;
    starts_inside = near >= 25'sd0;
    ends_inside   = far <= 25'sd2048;
    contained     = !full && !beyond && starts_inside && ends_inside;
    leaves        = !full && !beyond && starts_inside && !ends_inside;
    enters        = !full && !beyond && !starts_inside && ends_inside;
    crosses       = !full && !beyond && !starts_inside && !ends_inside;

    if (contained) begin
      result.request.operand = 24'(25'sd4096 - near - far);
    end else if (leaves) begin
      result.request.operand = 24'(25'sd2048 - near);
    end else if (enters) begin
      result.request.operand = 24'(far);
    end else begin
      result.request.operand = 24'(25'sd1024 - near);
    end

    result.request.square = leaves || enters;

    if (!slot.valid || full || beyond) begin
      result.request.factor = '0;
    end else if (contained) begin
      result.request.factor = {3'd0, slot.h, 6'd0};
    end else begin
      result.request.factor = slot.gm;
    end

    if (contained) begin
      result.request.shift = 5'd0;
    end else if (crosses) begin
      result.request.shift = slot.ge - 5'd12;
    end else begin
      result.request.shift = slot.ge;
    end

    result.request.negate = slot.valid && !full && !beyond && (slot.up ^ enters);

    if (slot.valid && (full || enters)) begin
      result.height = slot.up ? -$signed({1'b0, slot.h}) : $signed({1'b0, slot.h});
    end else begin
      result.height = '0;
    end

    return result;
  endfunction

  // Square with each cross term once: a_i 2^2i (1 + 4 (a >> (i + 1)))
  function automatic logic [23:0] square_of(input logic [11:0] value);
    logic [23:0] total;
    total = '0;
    for (int i = 0; i < 12; i++) begin
      total = total + ({24{value[i]}} & (24'({value >> (i + 1), 2'b01}) << (2 * i)));
    end
    return total;
  endfunction

  function automatic squared_t square_stage(input request_t request);
    squared_t result;
    result.multiplicand = request.square ? square_of(request.operand[11:0]) : request.operand;
    result.factor       = request.factor;
    result.shift        = request.shift;
    result.negate       = request.negate;
    return result;
  endfunction

  function automatic logic [1:0][37:0] carry_save(input logic [37:0] a, input logic [37:0] b,
                                                   input logic [37:0] c);
    logic [1:0][37:0] result;
    result[1] = a ^ b ^ c;
    result[0] = {(a[36:0] & b[36:0]) | (a[36:0] & c[36:0]) | (b[36:0] & c[36:0]), 1'b0};
    return result;
  endfunction

  // The 14 rows of gm' * M go down to two in six carry-save levels. The carry
  // chain stays out of this stage because it is the lane's longest.
  function automatic product_t product_stage(input squared_t squared);
    product_t          result;
    logic [13:0][37:0] rows;
    logic [7:0][37:0]  level1;
    logic [5:0][37:0]  level2;
    logic [3:0][37:0]  level3;
    logic [1:0][37:0]  level4;
    logic [1:0][37:0]  level5;
    logic [1:0][37:0]  level6;
    logic [13:0]       factor;

    // Icarus 13 cannot select a bit of a struct field by a loop variable
    factor = squared.factor;
    for (int row = 0; row < 14; row++) begin
      rows[row] = {38{factor[row]}} & (38'(squared.multiplicand) << row);
    end

    // 14 to 10
    level1[1:0] = carry_save(rows[0], rows[1], rows[2]);
    level1[3:2] = carry_save(rows[3], rows[4], rows[5]);
    level1[5:4] = carry_save(rows[6], rows[7], rows[8]);
    level1[7:6] = carry_save(rows[9], rows[10], rows[11]);

    // 10 to 7
    level2[1:0] = carry_save(level1[0], level1[1], level1[2]);
    level2[3:2] = carry_save(level1[3], level1[4], level1[5]);
    level2[5:4] = carry_save(level1[6], level1[7], rows[12]);

    // 7 to 5
    level3[1:0] = carry_save(level2[0], level2[1], level2[2]);
    level3[3:2] = carry_save(level2[3], level2[4], level2[5]);

    // 5 to 4, 4 to 3, 3 to 2
    level4 = carry_save(level3[0], level3[1], level3[2]);
    level5 = carry_save(level4[0], level4[1], level3[3]);
    level6 = carry_save(level5[0], level5[1], rows[13]);

    result.sum    = level6[1];
    result.carry  = level6[0];
    result.shift  = squared.shift;
    result.negate = squared.negate;
    return result;
  endfunction

  function automatic shifted_t shift_stage(input product_t product);
    shifted_t    result;
    logic [28:0] upper;
    upper = 29'((product.sum + product.carry) >> 9);
    result.quotient = 17'(upper >> product.shift);
    result.negate   = product.negate;
    return result;
  endfunction

  // w * round(P, s) = (q[16:1] + q[0]) with both parts inverted for w = -1
  function automatic logic [16:0] signed_area(input shifted_t shifted);
    return ({1'b0, shifted.quotient[16:1]} ^ {17{shifted.negate}})
           + 17'(shifted.quotient[0] ^ shifted.negate);
  endfunction

  // Stage valids
  //
  // The four lanes' pass_valid flops are equal, and synthesis would merge them into
  // one that drives every lane and its gates, so this flop carries keep.
  logic       pass_valid;
  logic [5:1] valid;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= in_next.tag.valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], pass_valid};
    end
  end

  logic [5:0] stage_clk;
  logic [5:0] stage_enable;

  assign stage_enable = {valid[4:1], pass_valid, in_next.tag.valid};

  for (genvar stage = 0; stage <= 5; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gclk        (stage_clk[stage])
    );
  end

  // Pass register, apart from the other lanes' copies by its own gate
  pass_label_t pass_label;
  logic [16:0] pass_span;
  slot_t       pass_slot0;
  slot_t       pass_slot1;

  always_ff @(posedge stage_clk[0]) begin
    pass_label.first    <= in_next.tag.first;
    pass_label.last     <= in_next.tag.last;
    pass_label.row_end  <= in_next.tag.row_end;
    pass_label.row      <= in_next.tag.row;
    pass_label.quad     <= in_next.tag.quad;
    pass_label.path_ovf <= in_next.tag.path_ovf;
    pass_span           <= in_next.span;
    pass_slot0          <= in_next.slot0;
    pass_slot1          <= in_next.slot1;
  end

  // Case
  logic [7:0]  pixel;
  pass_label_t label1;
  logic [16:0] span1;
  cased_t      cased0;
  cased_t      cased1;

  assign pixel = {pass_label.quad, 2'(LANE)};

  always_ff @(posedge stage_clk[1]) begin
    label1 <= pass_label;
    span1  <= pass_span;
    cased0 <= decide(pass_slot0, pixel);
    cased1 <= decide(pass_slot1, pixel);
  end

  // Square, and the span with the full strips
  pass_label_t label2;
  logic [16:0] base2;
  squared_t    squared0;
  squared_t    squared1;

  always_ff @(posedge stage_clk[2]) begin
    label2   <= label1;
    base2    <= span1 + {9'(cased0.height) + 9'(cased1.height), 8'd0};
    squared0 <= square_stage(cased0.request);
    squared1 <= square_stage(cased1.request);
  end

  // Product
  pass_label_t label3;
  logic [16:0] base3;
  product_t    product0;
  product_t    product1;

  always_ff @(posedge stage_clk[3]) begin
    label3   <= label2;
    base3    <= base2;
    product0 <= product_stage(squared0);
    product1 <= product_stage(squared1);
  end

  // Rounding shift
  pass_label_t label4;
  logic [16:0] base4;
  shifted_t    shifted0;
  shifted_t    shifted1;

  always_ff @(posedge stage_clk[4]) begin
    label4   <= label3;
    base4    <= base3;
    shifted0 <= shift_stage(product0);
    shifted1 <= shift_stage(product1);
  end

  // Lane value
  pass_label_t label5;

  always_ff @(posedge stage_clk[5]) begin
    label5    <= label4;
    out_value <= base4 + signed_area(shifted0) + signed_area(shifted1);
  end

  always_comb begin
    out_tag.valid    = valid[5];
    out_tag.first    = label5.first;
    out_tag.last     = label5.last;
    out_tag.row_end  = label5.row_end;
    out_tag.row      = label5.row;
    out_tag.quad     = label5.quad;
    out_tag.path_ovf = label5.path_ovf;
  end

endmodule
