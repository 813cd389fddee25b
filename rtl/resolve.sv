// Resolve reads each finished row of a path from the coverage row buffer and
// sends the quads with non-zero alpha to the compositor, then one end beat per
// path. A touched map of one bit per quad tells which words to read, and a row
// goes back to the band walker as soon as its words are read. Reads are issued
// against credits for a four-word queue, which absorbs the buffer's fixed read
// latency when the compositor stalls.
module resolve
  import rast_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // From the accumulator
  input  logic             written_valid,
  input  logic [2:0]       written_row,
  input  logic [5:0]       written_quad,
  input  logic             row_done_valid,
  input  logic [2:0]       row_done_row,
  input  logic             row_done_ovf,

  // Coverage row buffer, port 1
  output logic             crb_rd_en,
  output logic [7:0]       crb_rd_addr,
  input  logic [3:0][31:0] crb_rd_data,

  // Path descriptor queue head
  input  logic             desc_valid,
  input  desc_t            desc_data,
  output logic             desc_pop,

  // Row interlock to the band walker
  output logic             release_valid,
  output logic [2:0]       release_row,

  // Compositor link
  output logic             pix_valid,
  input  logic             pix_ready,
  output logic [47:0]      pix_data
);

  // Words between the read request and the output buffer
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic        last;
    logic        overflow;
    logic [1:0]  sent;
    logic [2:0]  row;
    logic [4:0]  word;
    logic [63:0] alpha;
  } entry_t;

  // ---------------------------------------------------------------------------
  // Touched map

  logic [7:0][63:0] touched;
  logic [63:0]      written_onehot;

  always_comb begin
    written_onehot = '0;
    written_onehot[written_quad] = 1'b1;
  end

  // A row is cleared with its registered release pulse rather than with the
  // scan decision, to keep that decision off the 512 map flops. A set and a
  // clear never meet on one row, because the walker writes a row again only
  // after it has seen the release.
  for (genvar row = 0; row < 8; row++) begin : g_touched
    logic        row_set;
    logic        row_clear;
    logic        row_clk;
    logic [63:0] row_bits;

    assign row_set   = written_valid & (written_row == 3'(row));
    assign row_clear = release_valid & (release_row == 3'(row));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_set | row_clear),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_bits <= '0;
      end else if (row_clear) begin
        row_bits <= '0;
      end else begin
        row_bits <= row_bits | written_onehot;
      end
    end

    assign touched[row] = row_bits;
  end

  // ---------------------------------------------------------------------------
  // Row scan and read issue

  logic        row_loaded;
  logic        row_finish;
  logic        row_load;
  logic [2:0]  scan_row;
  logic [2:0]  load_row;
  logic        end_due;
  logic [63:0] row_quads;
  logic [3:0]  group_left;
  logic [7:0]  row_ready;
  logic        row7_overflow;
  logic        end_overflow;
  logic [2:0]  credits;
  logic        credit_ok;
  logic        issue_word;
  logic        issue_end;
  logic        queue_take;

  // Lowest word with a touched quad, in two steps of at most eight words to
  // keep the search shallow. Each group searches its own words in parallel and
  // the lowest group with a word left wins.
  logic [3:0]  group_before;
  logic [3:0]  group_first;
  logic [3:0]  group_done;
  logic [31:0] word_pick;
  logic [1:0]  group_index;
  logic [2:0]  word_offset;
  logic [1:0]  word_quads;
  logic [63:0] quad_clear;

  always_comb begin
    group_before = group_left << 1;
    group_before = group_before | (group_before << 1);
    group_before = group_before | (group_before << 2);
  end

  assign group_first = group_left & ~group_before;

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [7:0] words;
    logic [7:0] below;

    for (genvar word = 0; word < 8; word++) begin : g_word
      assign words[word] = row_quads[16 * group + 2 * word] | row_quads[16 * group + 2 * word + 1];
    end

    always_comb begin
      below = words << 1;
      below = below | (below << 1);
      below = below | (below << 2);
      below = below | (below << 4);
    end

    assign group_done[group]         = ~|(words & below);
    assign word_pick[8 * group +: 8] = {8{group_first[group]}} & words & ~below;
  end

  always_comb begin
    group_index = '0;
    word_offset = '0;
    word_quads  = '0;
    for (int word = 0; word < 32; word++) begin
      quad_clear[2 * word]     = word_pick[word];
      quad_clear[2 * word + 1] = word_pick[word];
      if (word_pick[word]) begin
        group_index = group_index | 2'(word / 8);
        word_offset = word_offset | 3'(word % 8);
        word_quads  = word_quads | row_quads[2 * word +: 2];
      end
    end
  end

  // Issue decisions
  // A word is held back while the descriptor is being popped, because its
  // clip is looked up in the next cycle. The end beat also waits for the
  // descriptor, since a path with no touched quad reads none before it.
  assign credit_ok  = credits != 3'd0;
  assign issue_end  = end_due & credit_ok & desc_valid;
  assign issue_word = row_loaded & ~end_due & (|group_left) & credit_ok & desc_valid & ~desc_pop;
  assign row_finish = row_loaded & ~end_due & ~(|group_left);
  assign row_load   = (~row_loaded | row_finish) & row_ready[load_row];

  // Scan state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_loaded    <= 1'b0;
      end_due       <= 1'b0;
      scan_row      <= '0;
      load_row      <= '0;
      row_ready     <= '0;
      row7_overflow <= 1'b0;
      end_overflow  <= 1'b0;
    end else begin
      if (row_load) begin
        row_loaded <= 1'b1;
      end else if (row_finish) begin
        row_loaded <= 1'b0;
      end

      if (row_finish && scan_row == 3'd7) begin
        end_due <= 1'b1;
      end else if (issue_end) begin
        end_due <= 1'b0;
      end

      // The next row to load is scan_row + 1 while a row is loaded, else
      // scan_row. Keeping it in flops takes the sum off the row mux select.
      if (row_finish) begin
        scan_row <= scan_row + 3'd1;
      end
      if (row_load) begin
        load_row <= load_row + 3'd1;
      end

      for (int row = 0; row < 8; row++) begin
        if (row_done_valid && row_done_row == 3'(row)) begin
          row_ready[row] <= 1'b1;
        end else if (row_load && load_row == 3'(row)) begin
          row_ready[row] <= 1'b0;
        end
      end

      // Copy the row 7 flag when the row is loaded. The next path can finish
      // its own row 7 while this path's end beat still waits for a credit.
      if (row_done_valid && row_done_row == 3'd7) begin
        row7_overflow <= row_done_ovf;
      end
      if (row_load && load_row == 3'd7) begin
        end_overflow <= row7_overflow;
      end
    end
  end

  // Row copy with one flag per group of eight words, cleared as reads issue
  logic [63:0] load_quads;
  logic [3:0]  load_groups;
  logic        row_quads_clk;

  assign load_quads = touched[load_row];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      load_groups[group] = |load_quads[16 * group +: 16];
    end
  end

  clock_gate u_row_quads_gate (
    .clk         (clk),
    .enable      (row_load | issue_word),
    .test_enable (scan_en),
    .gclk        (row_quads_clk)
  );

  always_ff @(posedge row_quads_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_quads  <= '0;
      group_left <= '0;
    end else if (row_load) begin
      row_quads  <= load_quads;
      group_left <= load_groups;
    end else begin
      row_quads  <= row_quads & ~quad_clear;
      group_left <= group_left & ~(group_first & group_done);
    end
  end

  // Credits, one per queue entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'(QUEUE_DEPTH);
    end else begin
      credits <= credits - 3'(issue_word | issue_end) + 3'(queue_take);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: read request, clip lookup

  logic [1:0] stage1_quads;
  logic       stage1_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crb_rd_en     <= 1'b0;
      desc_pop      <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      crb_rd_en     <= issue_word;
      desc_pop      <= issue_end;
      release_valid <= row_finish;
    end
  end

  // The end beat carries row 0 and quad 0, which the zero address provides
  always_ff @(posedge clk) begin
    crb_rd_addr     <= issue_word ? {scan_row, group_index, word_offset} : 8'd0;
    stage1_quads    <= word_quads;
    stage1_overflow <= end_overflow;
    release_row     <= scan_row;
  end

  // Clip, comparing the word once and the pixel within it as a constant
  logic [7:0] stage1_visible;
  logic       row_visible;
  logic       word_after_min;
  logic       word_at_min;
  logic       word_before_max;
  logic       word_at_max;
  logic [7:0] right_of_min;
  logic [7:0] left_of_max;

  assign row_visible     = crb_rd_addr[7:5] >= desc_data.clip_y_min && crb_rd_addr[7:5] <= desc_data.clip_y_max;
  assign word_after_min  = crb_rd_addr[4:0] > desc_data.clip_x_min[7:3];
  assign word_at_min     = crb_rd_addr[4:0] == desc_data.clip_x_min[7:3];
  assign word_before_max = crb_rd_addr[4:0] < desc_data.clip_x_max[7:3];
  assign word_at_max     = crb_rd_addr[4:0] == desc_data.clip_x_max[7:3];

  assign right_of_min   = {8{word_after_min}} | ({8{word_at_min}} & (8'hff << desc_data.clip_x_min[2:0]));
  assign left_of_max    = {8{word_before_max}} | ({8{word_at_max}} & (8'hff >> ~desc_data.clip_x_max[2:0]));
  assign stage1_visible = {{4{stage1_quads[1]}}, {4{stage1_quads[0]}}} & {8{row_visible}} & right_of_min & left_of_max;

  // ---------------------------------------------------------------------------
  // Stages 2 and 3: wait for read data

  logic       stage2_valid;
  logic       stage2_last;
  logic       stage2_overflow;
  logic       stage2_even_odd;
  logic [7:0] stage2_address;
  logic [7:0] stage2_visible;

  logic       stage3_valid;
  logic       stage3_last;
  logic       stage3_overflow;
  logic       stage3_even_odd;
  logic [7:0] stage3_address;
  logic [7:0] stage3_visible;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= crb_rd_en | desc_pop;
      stage3_valid <= stage2_valid;
    end
  end

  // Only a read keeps its visible mask, because the next path's row 0 can
  // already be loaded when the end beat issues.
  always_ff @(posedge clk) begin
    stage2_last     <= desc_pop;
    stage2_overflow <= desc_pop & (stage1_overflow | desc_data.op_error);
    stage2_even_odd <= desc_data.even_odd;
    stage2_address  <= crb_rd_addr;
    stage2_visible  <= crb_rd_en ? stage1_visible : 8'd0;

    stage3_last     <= stage2_last;
    stage3_overflow <= stage2_overflow;
    stage3_even_odd <= stage2_even_odd;
    stage3_address  <= stage2_address;
    stage3_visible  <= stage2_visible;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: fill rule

  // Non-zero clamps |v| at one pixel and even-odd folds v modulo two pixels.
  // Even-odd needs no absolute value because the fold is symmetric. A negation
  // leaves its +1 in fold_carry for the next stage's adder, to keep the
  // increment off the path from the buffer.
  logic [7:0][12:0] folded;
  logic [7:0]       fold_carry;

  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_fold
    logic [15:0] value;

    assign value = crb_rd_data[pixel % 4][16 * (pixel / 4) +: 16];

    always_comb begin
      if (stage3_even_odd ? value[12:0] <= 13'd4096 : value[15:12] == 4'b0000) begin
        folded[pixel]     = value[12:0];
        fold_carry[pixel] = 1'b0;
      end else if (stage3_even_odd || value[15:12] == 4'b1111) begin
        folded[pixel]     = ~value[12:0];
        fold_carry[pixel] = 1'b1;
      end else begin
        folded[pixel]     = 13'd4096;
        fold_carry[pixel] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: scale to alpha, clip
  // alpha = (255 * (folded + carry) + 2048) / 4096, rounded down

  logic             stage4_valid;
  logic             stage4_last;
  logic             stage4_overflow;
  logic [7:0]       stage4_address;
  logic [7:0]       stage4_visible;
  logic [7:0][12:0] stage4_folded;
  logic [7:0]       stage4_carry;
  logic             stage4_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gclk        (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_last     <= stage3_last;
    stage4_overflow <= stage3_overflow;
    stage4_address  <= stage3_address;
    stage4_visible  <= stage3_visible;
    stage4_folded   <= folded;
    stage4_carry    <= fold_carry;
  end

  entry_t      incoming;
  logic [63:0] alpha;
  logic [7:0]  nonzero;

  logic [63:0] clipped_alpha;

  // Alpha is non-zero exactly when folded + carry is at least 9, which is
  // tested beside the adder rather than after it.
  for (genvar pixel = 0; pixel < 8; pixel++) begin : g_alpha
    logic [12:0] fold;
    logic        carry;
    logic [7:0]  level;

    assign fold  = stage4_folded[pixel];
    assign carry = stage4_carry[pixel];
    assign level = 8'(({fold, 8'd0} - 21'(fold) + (carry ? 21'd2303 : 21'd2048)) >> 12);

    assign nonzero[pixel]        = stage4_visible[pixel] & (fold > 13'd8 | (fold == 13'd8 & carry));
    assign alpha[8 * pixel +: 8] = stage4_visible[pixel] ? level : 8'd0;
  end

  // Clipped alpha
  // Each bit passes a kit buffer, so that the word queue's slot multiplexers read the
  // clipped alpha and cannot absorb the visible select. The threshold change after
  // netlist freeze then puts its compare and masks on these nets alone. A keep
  // attribute would also hold the net, but synthesis ends the delay-mapped cone of the
  // queue entries at a kept net and maps the alpha adders for area.
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_clipped
    sky130_fd_sc_hd__buf_2 u_buffer (
      .A (alpha[bit_index]),
      .X (clipped_alpha[bit_index])
    );
  end

  assign incoming.last     = stage4_last;
  assign incoming.overflow = stage4_overflow;
  assign incoming.sent     = {|nonzero[7:4], stage4_last | (|nonzero[3:0])};
  assign incoming.row      = stage4_address[7:5];
  assign incoming.word     = stage4_address[4:0];
  assign incoming.alpha    = clipped_alpha;

  // ---------------------------------------------------------------------------
  // Word queue, entry 0 is the alpha register

  entry_t     queue [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic [2:0] fill_slot;

  assign fill_slot = queue_take ? queue_count - 3'd1 : queue_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(stage4_valid) - 3'(queue_take);
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic   shift;
    logic   fill;
    logic   slot_clk;
    entry_t next;
    entry_t slot_entry;

    assign fill = stage4_valid & (fill_slot == 3'(slot));

    if (slot < QUEUE_DEPTH - 1) begin : g_shift
      assign shift = queue_take & (queue_count > 3'(slot + 1));
      assign next  = shift ? queue[slot + 1] : incoming;
    end else begin : g_tail
      assign shift = 1'b0;
      assign next  = incoming;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift | fill),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= next;
    end

    assign queue[slot] = slot_entry;
  end

  // ---------------------------------------------------------------------------
  // Final stage: drop empty quads, fill the output buffer

  entry_t      head;
  logic [42:0] low_beat;
  logic [42:0] high_beat;
  logic [42:0] first_beat;
  logic        low_sent;
  logic        high_sent;
  logic        one_beat;
  logic        two_beats;
  logic [2:0]  out_valid;

  assign head       = queue[0];
  assign queue_take = queue_count != 3'd0 & ~out_valid[1];

  assign low_beat   = {head.overflow, head.last, head.row, head.word, 1'b0, head.alpha[31:0]};
  assign high_beat  = {2'b00, head.row, head.word, 1'b1, head.alpha[63:32]};
  assign low_sent   = head.sent[0];
  assign high_sent  = head.sent[1];
  assign first_beat = low_sent ? low_beat : high_beat;
  assign one_beat   = queue_take & (low_sent | high_sent);
  assign two_beats  = queue_take & low_sent & high_sent;

  // ---------------------------------------------------------------------------
  // Output register and two-entry skid buffer
  // Every register here is a two-way choice on pix_ready and nothing else sees
  // the port. A head word is taken only while at most one beat is held, which
  // leaves room for both of its beats.

  logic [2:0][42:0] out_beat;
  logic [2:0][42:0] hold_beat;
  logic [1:0][42:0] pop_beat;
  logic [2:0]       hold_valid;
  logic [2:0]       pop_valid;

  always_comb begin
    hold_beat[0] = out_valid[0] ? out_beat[0] : first_beat;
    hold_beat[1] = out_valid[1] ? out_beat[1] : out_valid[0] ? first_beat : high_beat;
    hold_beat[2] = out_valid[1] ? out_beat[2] : high_beat;
    pop_beat[0]  = out_valid[1] ? out_beat[1] : first_beat;
    pop_beat[1]  = out_valid[2] ? out_beat[2] : high_beat;
  end

  // Occupancy is a thermometer code, out_valid[0] being pix_valid
  assign hold_valid[0] = out_valid[0] | one_beat;
  assign hold_valid[1] = out_valid[1] | (out_valid[0] & one_beat) | two_beats;
  assign hold_valid[2] = out_valid[2] | (out_valid[0] & two_beats);
  assign pop_valid     = out_valid[0] ? {1'b0, hold_valid[2:1]} : hold_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else if (pix_ready) begin
      out_valid <= pop_valid;
    end else begin
      out_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_beat[0] <= pix_ready ? pop_beat[0] : hold_beat[0];
    out_beat[1] <= pix_ready ? pop_beat[1] : hold_beat[1];
    out_beat[2] <= hold_beat[2];
  end

  assign pix_valid = out_valid[0];
  assign pix_data  = {5'd0, out_beat[0]};

endmodule
