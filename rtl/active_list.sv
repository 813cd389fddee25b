// Active-edge list
//
// The list holds every edge that touches the current pixel row, as its piece in the row plus
// the remainder state that carries x to the next row boundary. The row handshake retires and
// steps the whole list in one cycle. Compaction and odd-even swap passes then restore xl order,
// and waiting edges are inserted at their place, one per cycle, until the head edge belongs to
// a later row or ends the path.
module active_list
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  edge_t                  in_data,

  output logic                   row_valid,
  input  logic                   row_ready,
  output piece_t [AEL_DEPTH-1:0] row_pieces,
  output logic [2:0]             row_index,
  output logic                   row_ovf
);

  // The entry keeps excess = remainder + r16 - dy rather than the remainder itself. The next step
  // then carries one exactly when excess is not negative, with no compare before the adder.
  typedef struct packed {
    logic signed [23:0] xl;
    logic signed [23:0] xr;
    logic [4:0]         h;
    logic signed [7:0]  excess;
  } entry_piece_t;

  // last_line is ybot - 1. Its upper bits give the edge's last row and its lower bits the
  // piece height in that row, less one.
  typedef struct packed {
    logic               up;
    logic               leftward;
    logic [6:0]         last_line;
    logic signed [23:0] xbot;
    logic [7:0]         r16;
    logic signed [7:0]  r16_minus_dy;
    logic [26:0]        s;
    logic [13:0]        gm;
    logic [4:0]         ge;
  } entry_edge_t;

  logic       ordering;
  logic [2:0] current_row;
  logic [2:0] next_row;
  logic       path_ovf;
  logic       step;

  assign next_row = current_row + 3'd1;

  // Incoming edge in its first row
  logic [2:0]         in_row;
  logic [6:0]         in_last_line;
  logic               in_single_row;
  logic               in_leftward;
  logic               in_exact_step;
  logic signed [23:0] in_x_below;
  logic [7:0]         in_y_below;
  logic [7:0]         in_r16_minus_dy;
  logic [7:0]         in_excess;
  entry_piece_t       in_piece;
  entry_edge_t        in_edge;

  assign in_row = in_data.rec.ytop[6:4];
  assign in_last_line = 7'(in_data.rec.ybot - 8'd1);
  assign in_single_row = in_last_line[6:4] == in_row;
  assign in_leftward = in_data.q16[27];
  assign in_x_below = in_single_row ? in_data.rec.xbot : in_data.xnext;
  assign in_y_below = in_single_row ? in_data.rec.ybot : {1'b0, in_row + 3'd1, 4'd0};
  assign in_r16_minus_dy = in_data.r16 - in_data.dy;
  assign in_excess = in_data.rnext + in_r16_minus_dy;

  // A leftward edge with r16 = 0 steps by exactly -s, the complement of s plus one. It loads
  // its excess and r16_minus_dy as zero, so its carry stays set while the edge is listed.
  assign in_exact_step = in_leftward & (in_data.r16 == 8'd0);

  always_comb begin
    in_piece.xl = in_leftward ? in_x_below : in_data.rec.xtop;
    in_piece.xr = in_leftward ? in_data.rec.xtop : in_x_below;
    in_piece.h = 5'(in_y_below - {1'b0, in_data.rec.ytop});
    in_piece.excess = in_exact_step ? 8'sd0 : in_excess;
  end

  always_comb begin
    in_edge.up = in_data.rec.up;
    in_edge.leftward = in_leftward;
    in_edge.last_line = in_last_line;
    in_edge.xbot = in_data.rec.xbot;
    in_edge.r16 = in_data.r16;
    in_edge.r16_minus_dy = in_exact_step ? 8'sd0 : in_r16_minus_dy;
    in_edge.s = in_data.s;
    in_edge.gm = in_data.gm;
    in_edge.ge = in_data.ge;
  end

  // Head register
  logic               head_valid;
  logic               head_eop;
  logic               head_ovf;
  logic [2:0]         head_row;
  entry_piece_t       head_piece;
  entry_edge_t        head_edge;
  logic signed [23:0] head_key;
  logic               head_load;
  logic               head_gclk;
  logic               head_here;
  logic               insert_try;

  assign head_here = head_valid & ~head_eop & (head_row <= current_row);
  assign insert_try = ~ordering & head_here;
  assign in_ready = ~head_valid | insert_try;
  assign head_load = in_valid & in_ready;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_gclk)
  );

  always_ff @(posedge head_gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_eop <= 1'b0;
      head_ovf <= 1'b0;
      head_row <= 3'd0;
    end else begin
      head_eop <= in_data.eop;
      head_ovf <= in_data.ovf;
      head_row <= in_row;
    end
  end

  // head_key repeats the head's xl. The comparators and the entry inputs each get a register
  // of their own to drive, which takes about one buffer level off the insert path.
  always_ff @(posedge head_gclk) begin
    head_piece <= in_piece;
    head_edge <= in_edge;
    head_key <= in_piece.xl;
  end

  // The eop beat waits in the head until row 7 has been handed over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (insert_try | (step & (current_row == 3'd7))) begin
      head_valid <= 1'b0;
    end
  end

  // Comparisons
  //
  // The entry arrays are packed because Icarus 13 stops on a field select from an
  // element of an unpacked array of structs.
  entry_piece_t [AEL_DEPTH-1:0] piece_reg;
  entry_edge_t  [AEL_DEPTH-1:0] edge_reg;
  logic [AEL_DEPTH-1:0] valid;
  logic [AEL_DEPTH-1:0] after_head;
  logic [AEL_DEPTH-1:0] gap;
  logic [AEL_DEPTH-2:0] hole;
  logic [AEL_DEPTH-2:0] out_of_order;

  for (genvar i = 0; i < AEL_DEPTH; i++) begin : g_compare
    assign after_head[i] = ~valid[i] | (piece_reg[i].xl > head_key);
    assign gap[i] = ~&valid[i:0];
  end

  for (genvar i = 0; i < AEL_DEPTH - 1; i++) begin : g_pair
    assign hole[i] = ~valid[i] & valid[i+1];
    assign out_of_order[i] = valid[i] & valid[i+1] & (piece_reg[i].xl > piece_reg[i+1].xl);
  end

  // Order restore
  logic                 has_hole;
  logic                 need_even;
  logic                 need_odd;
  logic                 in_order;
  logic                 compact;
  logic [AEL_DEPTH-2:0] swap;

  always_comb begin
    need_even = 1'b0;
    need_odd = 1'b0;
    for (int i = 0; i < AEL_DEPTH - 1; i++) begin
      if (i % 2 == 0) begin
        need_even = need_even | out_of_order[i];
      end else begin
        need_odd = need_odd | out_of_order[i];
      end
    end
  end

  assign has_hole = |hole;
  assign in_order = ~has_hole & ~need_even & ~need_odd;
  assign compact = ordering & has_hole;

  // An out-of-order even pair means an even pass, so only the odd pairs wait for the even
  // reduction. A pass leaves its own parity in order, so the parities alternate by themselves.
  for (genvar i = 0; i < AEL_DEPTH - 1; i++) begin : g_swap
    if (i % 2 == 0) begin : g_even
      assign swap[i] = ordering & ~has_hole & out_of_order[i];
    end else begin : g_odd
      assign swap[i] = ordering & ~has_hole & ~need_even & out_of_order[i];
    end
  end

  // Insert, drop and row hand-over
  logic insert;
  logic drop;

  assign insert = insert_try & ~valid[AEL_DEPTH-1];
  assign drop = insert_try & valid[AEL_DEPTH-1];
  assign row_valid = ~ordering & head_valid & (head_eop | (head_row > current_row));
  assign step = row_valid & row_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ordering <= 1'b0;
      current_row <= 3'd0;
      path_ovf <= 1'b0;
    end else begin
      if (step) begin
        ordering <= 1'b1;
        current_row <= next_row;
      end else if (ordering & in_order) begin
        ordering <= 1'b0;
      end

      if (drop) begin
        path_ovf <= 1'b1;
      end else if (step & (current_row == 3'd7)) begin
        path_ovf <= 1'b0;
      end
    end
  end

  // Entries
  for (genvar i = 0; i < AEL_DEPTH; i++) begin : g_entry
    entry_piece_t left_piece;
    entry_piece_t right_piece;
    entry_edge_t  left_edge;
    entry_edge_t  right_edge;
    logic         left_valid;
    logic         right_valid;
    logic         take_head;
    logic         take_left;
    logic         take_right;

    // Neighbours, with an empty entry past the right end
    if (i == 0) begin : g_first
      assign left_piece = piece_reg[i];
      assign left_edge = edge_reg[i];
      assign left_valid = 1'b0;
      assign take_head = insert & after_head[i];
      assign take_left = 1'b0;
    end else begin : g_inner
      assign left_piece = piece_reg[i-1];
      assign left_edge = edge_reg[i-1];
      assign left_valid = valid[i-1];
      assign take_head = insert & after_head[i] & ~after_head[i-1];
      assign take_left = (insert & after_head[i-1]) | swap[i-1];
    end

    if (i == AEL_DEPTH - 1) begin : g_last
      assign right_piece = piece_reg[i];
      assign right_edge = edge_reg[i];
      assign right_valid = 1'b0;
      assign take_right = compact & gap[i];
    end else begin : g_inner_right
      assign right_piece = piece_reg[i+1];
      assign right_edge = edge_reg[i+1];
      assign right_valid = valid[i+1];
      assign take_right = (compact & gap[i]) | swap[i];
    end

    // Step into the next row
    logic               retire;
    logic               enters_last;
    logic               carry;
    logic [23:0]        stride;
    logic [7:0]         excess_step;
    logic signed [23:0] x_boundary;
    logic signed [23:0] x_below;
    entry_piece_t       stepped;

    assign retire = edge_reg[i].last_line[6:4] <= current_row;
    assign enters_last = edge_reg[i].last_line[6:4] == next_row;
    assign carry = ~piece_reg[i].excess[7];
    assign stride = edge_reg[i].leftward ? ~edge_reg[i].s[23:0] : edge_reg[i].s[23:0];
    assign excess_step = carry ? edge_reg[i].r16_minus_dy : edge_reg[i].r16;

    // The lower end of this row's piece is the upper end of the next
    assign x_boundary = edge_reg[i].leftward ? piece_reg[i].xl : piece_reg[i].xr;
    assign x_below = enters_last ? edge_reg[i].xbot : x_boundary + stride + 24'(carry);

    always_comb begin
      stepped.xl = edge_reg[i].leftward ? x_below : piece_reg[i].xr;
      stepped.xr = edge_reg[i].leftward ? piece_reg[i].xl : x_below;
      stepped.h = enters_last ? 5'(edge_reg[i].last_line[3:0]) + 5'd1 : 5'd16;
      stepped.excess = piece_reg[i].excess + excess_step;
    end

    // Next contents. Only the left select waits for a comparator, so it drives the last
    // multiplexer. The step data stays selected while the list waits for the hand-over.
    logic         base_valid;
    logic         valid_next;
    entry_piece_t base_piece;
    entry_piece_t piece_next;
    entry_edge_t  base_edge;
    entry_edge_t  edge_next;

    always_comb begin
      if (ordering) begin
        base_valid = right_valid;
        base_piece = right_piece;
      end else if (insert) begin
        base_valid = 1'b1;
        base_piece = head_piece;
      end else begin
        base_valid = ~retire;
        base_piece = stepped;
      end
    end

    assign base_edge = insert ? head_edge : right_edge;
    assign valid_next = take_left ? left_valid : base_valid;
    assign piece_next = take_left ? left_piece : base_piece;
    assign edge_next = take_left ? left_edge : base_edge;

    // Clock gates
    //
    // The edge fields do not change on a step, so they get a gate of their own and need no
    // hold path. Moves between two empty entries and the step of an empty entry are not clocked.
    logic edge_enable;
    logic piece_enable;
    logic edge_gclk;
    logic piece_gclk;

    assign edge_enable = take_head | (take_left & left_valid) | (take_right & (valid[i] | right_valid));
    assign piece_enable = edge_enable | (step & valid[i]);

    clock_gate u_piece_gate (
      .clk         (clk),
      .enable      (piece_enable),
      .test_enable (scan_en),
      .gclk        (piece_gclk)
    );

    clock_gate u_edge_gate (
      .clk         (clk),
      .enable      (edge_enable),
      .test_enable (scan_en),
      .gclk        (edge_gclk)
    );

    // Entry registers
    logic         valid_q;
    entry_piece_t piece_q;
    entry_edge_t  edge_q;

    always_ff @(posedge piece_gclk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_next;
      end
    end

    always_ff @(posedge piece_gclk) begin
      piece_q <= piece_next;
    end

    always_ff @(posedge edge_gclk) begin
      edge_q <= edge_next;
    end

    assign valid[i] = valid_q;
    assign piece_reg[i] = piece_q;
    assign edge_reg[i] = edge_q;

    // Row output
    always_comb begin
      row_pieces[i].valid = valid[i];
      row_pieces[i].up = edge_reg[i].up;
      row_pieces[i].h = piece_reg[i].h;
      row_pieces[i].xl = piece_reg[i].xl;
      row_pieces[i].xr = piece_reg[i].xr;
      row_pieces[i].s = edge_reg[i].s;
      row_pieces[i].gm = edge_reg[i].gm;
      row_pieces[i].ge = edge_reg[i].ge;
    end
  end

  assign row_index = current_row;
  assign row_ovf = path_ovf | (head_valid & head_eop & head_ovf);

endmodule
