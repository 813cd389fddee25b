// Band walker
//
// The walker issues each pixel row of pieces to the lanes as passes, quad by
// quad in ascending order. It outlines the row that the list presents before
// taking it (the list holds the row until row_ready), so the finder can list
// the row's quads while the previous row's passes are still leaving. The
// expander turns each listed quad into its passes and the span quads after it,
// and two stages later each pass picks its cutting pieces from the row copy.
module band_walker
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   row_valid,
  output logic                   row_ready,
  input  piece_t [AEL_DEPTH-1:0] row_pieces,
  input  logic [2:0]             row_index,
  input  logic                   row_ovf,

  input  logic                   release_valid,
  input  logic [2:0]             release_row,

  output pass_t                  pass_next
);

  localparam int QUEUE_DEPTH = 4;
  localparam int GROUP       = 8;
  localparam int GROUPS      = (AEL_DEPTH + GROUP - 1) / GROUP;
  localparam int COUNT_BITS  = $clog2(AEL_DEPTH + 1);
  localparam int PASS_BITS   = $clog2((AEL_DEPTH + 1) / 2);

  // What the finder needs of a piece. The piece cuts quads first_quad to
  // closed_quad - 1 and is closed from closed_quad on. Quad 64 stands for
  // anything right of the tile.
  typedef struct packed {
    logic              valid;
    logic [6:0]        first_quad;
    logic [6:0]        closed_quad;
    logic signed [5:0] height;
  } outline_t;

  // What a slot needs of a piece
  typedef struct packed {
    logic               up;
    logic [4:0]         h;
    logic signed [23:0] xl;
    logic [26:0]        s;
    logic [13:0]        gm;
    logic [4:0]         ge;
  } copy_t;

  typedef struct packed {
    logic [2:0]           row;
    logic                 ovf;
    logic [5:0]           quad;
    logic [6:0]           next_quad;
    logic [AEL_DEPTH-1:0] cut;
    logic [AEL_DEPTH-1:0] closed;
  } found_t;

  typedef struct packed {
    logic [2:0]             row;
    logic                   ovf;
    logic [5:0]             quad;
    logic [6:0]             next_quad;
    logic [AEL_DEPTH-1:0]   cut;
    logic [COUNT_BITS-1:0]  count;
    logic [GROUPS-1:0][8:0] span_part;
  } counted_t;

  typedef struct packed {
    logic [2:0]           row;
    logic                 ovf;
    logic                 row_last;
    logic [5:0]           quad;
    logic                 has_pass;
    logic [PASS_BITS-1:0] last_pass;
    logic                 has_gap;
    logic [5:0]           gap_last;
    logic [8:0]           span;
    logic [AEL_DEPTH-1:0] cut;
  } entry_t;

  typedef struct packed {
    pass_label_t          label;
    logic [8:0]           span;
    logic [AEL_DEPTH-1:0] cut;
  } issue_t;

  typedef struct packed {
    pass_label_t          label;
    logic [8:0]           span;
    logic [AEL_DEPTH-1:0] pick0;
    logic [AEL_DEPTH-1:0] pick1;
  } select_t;

  // A picked piece, with its far end still in carry-save form (1/16 units)
  typedef struct packed {
    logic               valid;
    logic               up;
    logic [4:0]         h;
    logic signed [23:0] xl;
    logic [13:0]        gm;
    logic [4:0]         ge;
    logic [27:0]        far_sum;
    logic [27:0]        far_carry;
  } gathered_t;

  typedef struct packed {
    pass_label_t label;
    logic [8:0] span;
    gathered_t  slot0;
    gathered_t  slot1;
  } gather_t;

  typedef enum logic {
    WALK_PASSES,
    WALK_GAP
  } walk_t;

  function automatic logic [6:0] clamp_quad(input logic signed [11:0] quad);
    if (quad < 12'sd0) begin
      return 7'd0;
    end else if (quad > 12'sd64) begin
      return 7'd64;
    end else begin
      return quad[6:0];
    end
  endfunction

  function automatic outline_t outline_of(input piece_t piece);
    outline_t result;
    result.valid       = piece.valid;
    result.first_quad  = clamp_quad(12'(piece.xl >>> 13));
    result.closed_quad = clamp_quad(12'(piece.xr >>> 13) + 12'(piece.xr[12:0] != 13'd0));
    result.height      = piece.up ? -$signed({1'b0, piece.h}) : $signed({1'b0, piece.h});
    return result;
  endfunction

  function automatic logic [1:0][27:0] carry_save(input logic [27:0] a, input logic [27:0] b,
                                                   input logic [27:0] c);
    logic [1:0][27:0] result;
    result[1] = a ^ b ^ c;
    result[0] = {(a[26:0] & b[26:0]) | (a[26:0] & c[26:0]) | (b[26:0] & c[26:0]), 1'b0};
    return result;
  endfunction

  // The far end x1 = xl + floor(h * s / 16) is summed in 1/16 pixel units.
  // The six rows go down to two here and the carry chain is left to the stage
  // into the lanes' pass registers, which keeps both stages short.
  function automatic gathered_t gathered(input logic valid, input copy_t piece);
    gathered_t        result;
    logic [5:0][27:0] rows;
    logic [1:0][27:0] first;
    logic [1:0][27:0] second;
    logic [1:0][27:0] third;
    logic [1:0][27:0] last;
    logic [4:0]       h;

    // Icarus 13 cannot select a bit of a struct field by a loop variable, so loops
    // in this module index copies of the fields
    h = piece.h;
    rows[5] = {piece.xl, 4'b0};
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      rows[bit_index] = {28{h[bit_index]}} & (28'(piece.s) << bit_index);
    end
    first  = carry_save(rows[0], rows[1], rows[2]);
    second = carry_save(rows[3], rows[4], rows[5]);
    third  = carry_save(first[1], first[0], second[1]);
    last   = carry_save(third[1], third[0], second[0]);

    result.valid     = valid;
    result.up        = piece.up;
    result.h         = piece.h;
    result.xl        = piece.xl;
    result.gm        = piece.gm;
    result.ge        = piece.ge;
    result.far_sum   = last[1];
    result.far_carry = last[0];
    return result;
  endfunction

  function automatic slot_t reach(input gathered_t piece);
    slot_t result;
    result.valid = piece.valid;
    result.up    = piece.up;
    result.h     = piece.h;
    result.x0    = piece.xl;
    result.x1    = 24'((piece.far_sum + piece.far_carry) >> 4);
    result.gm    = piece.gm;
    result.ge    = piece.ge;
    return result;
  endfunction

  // Written as an OR chain rather than x & -x, since synthesis balances OR chains
  // but tends to map an incrementer as a ripple carry
  function automatic logic [AEL_DEPTH-1:0] lowest_one(input logic [AEL_DEPTH-1:0] bits);
    logic [AEL_DEPTH-1:0] result;
    logic                 below;
    below = 1'b0;
    for (int i = 0; i < AEL_DEPTH; i++) begin
      result[i] = bits[i] && !below;
      below     = below || bits[i];
    end
    return result;
  endfunction

  logic peeked;
  logic taken;
  logic outline_valid;
  logic peek;
  logic take;

  // Row handshake
  //
  // A row is outlined as soon as the list presents it, but taken into the
  // copy only in the second cycle after the expander has issued the previous
  // row's last pass. That pass is then in the select stage, and the gather
  // reads the old copy for it in that same cycle.
  assign peek      = row_valid && !peeked && !outline_valid;
  assign row_ready = peeked && !taken;
  assign take      = row_valid && row_ready;

  // Row outline
  outline_t [AEL_DEPTH-1:0] outline_next;

  always_comb begin
    for (int i = 0; i < AEL_DEPTH; i++) begin
      outline_next[i] = outline_of(row_pieces[i]);
    end
  end

  logic                     outline_clk;
  outline_t [AEL_DEPTH-1:0] outline;
  logic [2:0]               outline_row;
  logic                     outline_ovf;

  clock_gate u_outline_gate (
    .clk         (clk),
    .enable      (peek),
    .test_enable (scan_en),
    .gclk        (outline_clk)
  );

  always_ff @(posedge outline_clk) begin
    outline     <= outline_next;
    outline_row <= row_index;
    outline_ovf <= row_ovf && row_index == 3'd7;
  end

  // Row copy
  //
  // Every entry gets a clock gate of its own, because the clock tree could not
  // balance one gate for all 1,216 flops. The fields are separate registers so
  // that the array can be placed by name (g_copy[i].xl and so on).
  copy_t [AEL_DEPTH-1:0] copy;

  for (genvar i = 0; i < AEL_DEPTH; i++) begin : g_copy
    logic               entry_clk;
    logic               up;
    logic [4:0]         h;
    logic signed [23:0] xl;
    logic [26:0]        s;
    logic [13:0]        gm;
    logic [4:0]         ge;

    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      up <= row_pieces[i].up;
      h  <= row_pieces[i].h;
      xl <= row_pieces[i].xl;
      s  <= row_pieces[i].s;
      gm <= row_pieces[i].gm;
      ge <= row_pieces[i].ge;
    end

    assign copy[i].up = up;
    assign copy[i].h  = h;
    assign copy[i].xl = xl;
    assign copy[i].s  = s;
    assign copy[i].gm = gm;
    assign copy[i].ge = ge;
  end

  // Finder
  logic [5:0]           find_quad;
  logic                 find_issue;
  logic [AEL_DEPTH-1:0] cut_now;
  logic [AEL_DEPTH-1:0] closed_now;
  logic [AEL_DEPTH-1:0] start_now;
  logic [AEL_DEPTH-1:0] first_start;
  logic [6:0]           start_quad;
  logic [6:0]           next_quad;
  logic [2:0]           outstanding;
  logic                 found_valid;
  logic                 counted_valid;
  logic [2:0]           queue_count;

  always_comb begin
    for (int i = 0; i < AEL_DEPTH; i++) begin
      cut_now[i]    = outline[i].valid && outline[i].first_quad <= 7'(find_quad)
                      && 7'(find_quad) < outline[i].closed_quad;
      closed_now[i] = outline[i].valid && outline[i].closed_quad <= 7'(find_quad);
      start_now[i]  = outline[i].valid && outline[i].first_quad > 7'(find_quad);
    end

    // Valid pieces come first and in xl order, so the pieces that start to
    // the right form one run and its first member starts nearest.
    first_start = start_now & ~{start_now[AEL_DEPTH-2:0], 1'b0};
    start_quad  = '0;
    for (int i = 0; i < AEL_DEPTH; i++) begin
      start_quad = start_quad | ({7{first_start[i]}} & outline[i].first_quad);
    end
    if (start_now == '0) begin
      start_quad = 7'd64;
    end

    next_quad = (cut_now != '0) ? 7'(find_quad) + 7'd1 : start_quad;
  end

  // Every entry in flight holds a queue place, so the queue never overflows
  assign outstanding = 3'(found_valid) + 3'(counted_valid) + queue_count;
  assign find_issue  = outline_valid && outstanding < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peeked        <= 1'b0;
      outline_valid <= 1'b0;
      find_quad     <= '0;
    end else begin
      if (peek) begin
        peeked <= 1'b1;
      end else if (take) begin
        peeked <= 1'b0;
      end

      if (peek) begin
        outline_valid <= 1'b1;
      end else if (find_issue && next_quad[6]) begin
        outline_valid <= 1'b0;
      end

      if (find_issue) begin
        find_quad <= next_quad[6] ? 6'd0 : next_quad[5:0];
      end
    end
  end

  // Found quad
  logic   found_clk;
  found_t found;

  clock_gate u_found_gate (
    .clk         (clk),
    .enable      (find_issue),
    .test_enable (scan_en),
    .gclk        (found_clk)
  );

  always_ff @(posedge found_clk) begin
    found.row       <= outline_row;
    found.ovf       <= outline_ovf;
    found.quad      <= find_quad;
    found.next_quad <= next_quad;
    found.cut       <= cut_now;
    found.closed    <= closed_now;
  end

  // Count and partial span
  //
  // The heights are read from the outline one cycle after the finder used it.
  // A new outline is written at the end of that cycle at the earliest, so the
  // heights still belong to this row.
  counted_t counted_next;

  always_comb begin
    logic [AEL_DEPTH-1:0]   cut;
    logic [AEL_DEPTH-1:0]   closed;
    logic [COUNT_BITS-1:0]  count;
    logic [GROUPS-1:0][8:0] span_part;

    cut    = found.cut;
    closed = found.closed;

    count = '0;
    for (int i = 0; i < AEL_DEPTH; i++) begin
      count = count + COUNT_BITS'(cut[i]);
    end

    for (int group = 0; group < GROUPS; group++) begin
      span_part[group] = '0;
      for (int member = 0; member < GROUP; member++) begin
        if (group * GROUP + member < AEL_DEPTH) begin
          span_part[group] = span_part[group]
            + ({9{closed[group * GROUP + member]}} & 9'(outline[group * GROUP + member].height));
        end
      end
    end

    counted_next.row       = found.row;
    counted_next.ovf       = found.ovf;
    counted_next.quad      = found.quad;
    counted_next.next_quad = found.next_quad;
    counted_next.cut       = cut;
    counted_next.count     = count;
    counted_next.span_part = span_part;
  end

  logic     counted_clk;
  counted_t counted;

  clock_gate u_counted_gate (
    .clk         (clk),
    .enable      (found_valid),
    .test_enable (scan_en),
    .gclk        (counted_clk)
  );

  always_ff @(posedge counted_clk) begin
    counted <= counted_next;
  end

  // Queue entry
  entry_t     entry_next;
  logic [8:0] span_sum;
  logic       span_some;
  logic       queue_push;

  // The span is the sum of the two group parts modulo 2^9. Whether it is 0
  // decides the queue push, so it is found without the sum's carries: a + b
  // is 0 modulo 2^n exactly when a ^ b equals (a | b) << 1 modulo 2^n, since
  // a + b = (a ^ b) + ((a & b) << 1). Any other number of groups tests the sum.

  always_comb begin
    logic [GROUPS-1:0][8:0] span_part;

    span_part = counted.span_part;
    span_sum  = '0;
    for (int group = 0; group < GROUPS; group++) begin
      span_sum = span_sum + span_part[group];
    end
    if (GROUPS == 2) begin
      span_some = (span_part[0] ^ span_part[1]) != 9'((span_part[0] | span_part[1]) << 1);
    end else begin
      span_some = span_sum != '0;
    end

    entry_next.row       = counted.row;
    entry_next.ovf       = counted.ovf;
    entry_next.row_last  = counted.next_quad[6];
    entry_next.quad      = counted.quad;
    entry_next.has_pass  = counted.count != '0 || span_some;
    entry_next.last_pass = (counted.count == '0) ? '0 : PASS_BITS'((counted.count - 1'b1) >> 1);
    entry_next.has_gap   = span_some && counted.next_quad > 7'(counted.quad) + 7'd1;
    entry_next.gap_last  = 6'(counted.next_quad - 7'd1);
    entry_next.span      = span_sum;
    entry_next.cut       = counted.cut;
  end

  // A quad with nothing to issue is dropped here unless it closes the row
  assign queue_push = counted_valid && (entry_next.has_pass || entry_next.row_last);

  // Entry queue
  entry_t     queue [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic       queue_pop;
  entry_t     head;

  for (genvar place = 0; place < QUEUE_DEPTH; place++) begin : g_queue
    logic   place_clk;
    entry_t stored;

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write == 2'(place)),
      .test_enable (scan_en),
      .gclk        (place_clk)
    );

    always_ff @(posedge place_clk) begin
      stored <= entry_next;
    end

    assign queue[place] = stored;
  end

  assign head = queue[queue_read];

  // Expander
  walk_t                walk;
  logic [PASS_BITS-1:0] pass_index;
  logic [5:0]           gap_quad;
  logic                 row_start;
  logic [7:0]           row_busy;
  logic                 head_valid;
  logic                 row_open;
  logic                 emit;
  logic                 marker;
  logic                 row_finish;
  logic                 final_pass;
  logic                 gap_end;
  logic                 finished;
  issue_t               issue_next;

  always_comb begin
    head_valid = queue_count != '0;

    // Interlock: a row starts once resolve has read the same row of the
    // previous path and the row is taken or is being taken now.
    row_open = !row_start || (!row_busy[head.row] && (taken || peeked));
    emit     = head_valid && row_open;

    marker     = walk == WALK_PASSES && !head.has_pass;
    final_pass = pass_index == head.last_pass;
    gap_end    = gap_quad == head.gap_last;

    // The row's last pass carries the row end, and a row without passes sends
    // it alone, so rows follow each other without a spare cycle.
    row_finish = marker
                 || (walk == WALK_PASSES && final_pass && !head.has_gap && head.row_last)
                 || (walk == WALK_GAP && gap_end && head.row_last);

    queue_pop = emit && (marker
                         || (walk == WALK_PASSES && final_pass && !head.has_gap)
                         || (walk == WALK_GAP && gap_end));

    issue_next.label.first    = !marker && (walk == WALK_GAP || pass_index == '0);
    issue_next.label.last     = !marker && (walk == WALK_GAP || final_pass);
    issue_next.label.row_end  = row_finish;
    issue_next.label.row      = head.row;
    issue_next.label.quad     = marker ? 6'd0 : (walk == WALK_GAP) ? gap_quad : head.quad;
    issue_next.label.path_ovf = row_finish && head.ovf;
    issue_next.span           = (walk == WALK_GAP || (!marker && pass_index == '0)) ? head.span : 9'd0;
    issue_next.cut            = marker ? '0 : (walk == WALK_GAP) ? '0 : head.cut;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk       <= WALK_PASSES;
      pass_index <= '0;
      gap_quad   <= '0;
      row_start  <= 1'b1;
      taken      <= 1'b0;
      finished   <= 1'b0;
    end else begin
      finished <= emit && row_finish;

      if (emit) begin
        row_start <= row_finish;
      end

      if (finished) begin
        taken <= 1'b0;
      end else if (take) begin
        taken <= 1'b1;
      end

      if (emit) begin
        if (row_finish) begin
          walk       <= WALK_PASSES;
          pass_index <= '0;
        end else if (walk == WALK_PASSES) begin
          if (!final_pass) begin
            pass_index <= pass_index + 1'b1;
          end else begin
            pass_index <= '0;
            if (head.has_gap) begin
              walk     <= WALK_GAP;
              gap_quad <= head.quad + 6'd1;
            end
          end
        end else begin
          if (!gap_end) begin
            gap_quad <= gap_quad + 6'd1;
          end else begin
            walk <= WALK_PASSES;
          end
        end
      end
    end
  end

  // Row interlock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_busy <= '0;
    end else begin
      for (int row = 0; row < 8; row++) begin
        if (emit && row_finish && head.row == 3'(row)) begin
          row_busy[row] <= 1'b1;
        end else if (release_valid && release_row == 3'(row)) begin
          row_busy[row] <= 1'b0;
        end
      end
    end
  end

  // Queue pointers and stage valids
  logic issue_valid;
  logic select_valid;
  logic gather_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write   <= '0;
      queue_read    <= '0;
      queue_count   <= '0;
      found_valid   <= 1'b0;
      counted_valid <= 1'b0;
      issue_valid   <= 1'b0;
      select_valid  <= 1'b0;
      gather_valid  <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count   <= queue_count + 3'(queue_push) - 3'(queue_pop);
      found_valid   <= find_issue;
      counted_valid <= found_valid;
      issue_valid   <= emit;
      select_valid  <= issue_valid;
      gather_valid  <= select_valid;
    end
  end

  // Issued pass or marker
  logic   issue_clk;
  issue_t issue;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue <= issue_next;
  end

  // Pick two cutting pieces per pass
  //
  // Passes of one quad leave the expander back to back, so each later pass
  // takes the lowest two pieces that the pass before it left over.
  logic [AEL_DEPTH-1:0] remaining;
  logic [AEL_DEPTH-1:0] source;
  logic [AEL_DEPTH-1:0] pick0;
  logic [AEL_DEPTH-1:0] rest;
  logic [AEL_DEPTH-1:0] pick1;

  always_comb begin
    source = (issue.label.first || (issue.label.row_end && !issue.label.last)) ? issue.cut : remaining;
    pick0  = lowest_one(source);
    rest   = source & ~pick0;
    pick1  = lowest_one(rest);
  end

  logic    select_clk;
  select_t select;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk) begin
    remaining    <= rest & ~pick1;
    select.label <= issue.label;
    select.span  <= issue.span;
    select.pick0 <= pick0;
    select.pick1 <= pick1;
  end

  // Gather the picked pieces from the copy
  gather_t gather_next;
  copy_t   picked0;
  copy_t   picked1;

  always_comb begin
    logic [AEL_DEPTH-1:0] one_hot0;
    logic [AEL_DEPTH-1:0] one_hot1;

    one_hot0 = select.pick0;
    one_hot1 = select.pick1;
    picked0  = '0;
    picked1  = '0;
    for (int i = 0; i < AEL_DEPTH; i++) begin
      picked0 = picked0 | ({$bits(copy_t){one_hot0[i]}} & copy[i]);
      picked1 = picked1 | ({$bits(copy_t){one_hot1[i]}} & copy[i]);
    end
    gather_next.label = select.label;
    gather_next.span  = select.span;
    gather_next.slot0 = gathered(select.pick0 != '0, picked0);
    gather_next.slot1 = gathered(select.pick1 != '0, picked1);
  end

  logic    gather_clk;
  gather_t gather;

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gclk        (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather <= gather_next;
  end

  // Far ends, out to the lanes
  //
  // The pass register sits in each lane, one copy per lane, so the walker hands
  // the lanes its next value. Its valid is also the load enable.
  always_comb begin
    pass_next.tag.valid    = gather_valid;
    pass_next.tag.first    = gather.label.first;
    pass_next.tag.last     = gather.label.last;
    pass_next.tag.row_end  = gather.label.row_end;
    pass_next.tag.row      = gather.label.row;
    pass_next.tag.quad     = gather.label.quad;
    pass_next.tag.path_ovf = gather.label.path_ovf;
    pass_next.span         = {gather.span, 8'd0};
    pass_next.slot0        = reach(gather.slot0);
    pass_next.slot1        = reach(gather.slot1);
  end

endmodule
