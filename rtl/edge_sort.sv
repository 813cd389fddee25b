// Edge sort. A path's records are written into one bank in arrival order, then
// merge passes with runs of 1, 2, 4 and more records read one bank and write
// the other until the pass that leaves one run, which streams to edge_prep
// instead. Two readers hold the heads of the two runs being merged, and the
// compare takes one record a cycle. The next path loads into the free bank
// while the last pass streams, and its merge starts once that pass has ended.
module edge_sort
  import rast_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,

  input  logic      in_valid,
  output logic      in_ready,
  input  rec_beat_t in_data,

  output logic      out_valid,
  input  logic      out_ready,
  output edge_t     out_data
);

  localparam logic [9:0] PATH_RECORDS = 10'd512;

  typedef enum logic [1:0] {
    MERGE_IDLE,
    MERGE_PASS,
    MERGE_END
  } merge_state_t;

  merge_state_t state;
  logic         last_pass;
  logic         source;
  logic [3:0]   pass_shift;
  logic [9:0]   pass_run;
  logic [9:0]   pass_mask;
  logic [9:0]   path_total;
  logic         path_ovf;

  // Loader
  logic       load_bank;
  logic [9:0] load_count;
  logic       load_ovf;
  logic       loaded;
  logic       accept;
  logic       load_write;
  logic       take_path;

  assign in_ready   = !loaded && !(state == MERGE_PASS && !last_pass);
  assign accept     = in_valid && in_ready;
  assign load_write = accept && !in_data.eop && load_count != PATH_RECORDS;
  assign take_path  = state == MERGE_IDLE && loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= '0;
      load_ovf   <= 1'b0;
      loaded     <= 1'b0;
    end else if (take_path) begin
      load_count <= '0;
      load_ovf   <= 1'b0;
      loaded     <= 1'b0;
    end else if (accept) begin
      if (in_data.eop) begin
        loaded <= 1'b1;
      end else if (load_count == PATH_RECORDS) begin
        load_ovf <= 1'b1;
      end else begin
        load_count <= load_count + 10'd1;
      end
    end
  end

  // Pass sequencing
  logic        pair_empty;
  logic [10:0] pair_base;
  logic        pass_done;
  logic        begin_pass;
  logic        begin_source;
  logic [3:0]  begin_shift;
  logic [9:0]  begin_run;
  logic        begin_last;
  logic        emit_end;

  assign pass_done = state == MERGE_PASS && pair_empty && pair_base >= 11'(path_total);

  always_comb begin
    begin_pass   = 1'b0;
    begin_source = !source;
    begin_shift  = pass_shift + 4'd1;
    if (take_path) begin
      begin_pass   = load_count != 10'd0;
      begin_source = load_bank;
      begin_shift  = 4'd0;
    end else if (pass_done && !last_pass) begin
      begin_pass = 1'b1;
    end
  end

  // The run length and the mask of the bits below it are decoded as the pass
  // begins and registered with its shift, so that the readers' addresses and
  // the pair counts take them from registers, not through a shifter.
  assign begin_run = 10'd1 << begin_shift;

  // The pass whose runs are at least half the path is the last
  assign begin_last = (11'd2 << begin_shift) >= 11'(take_path ? load_count : path_total);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= MERGE_IDLE;
      last_pass  <= 1'b0;
      source     <= 1'b0;
      pass_shift <= '0;
      pass_run   <= 10'd1;
      pass_mask  <= '0;
      path_total <= '0;
      path_ovf   <= 1'b0;
      load_bank  <= 1'b0;
    end else begin
      if (take_path) begin
        path_total <= load_count;
        path_ovf   <= load_ovf;
      end

      if (begin_pass) begin
        state      <= MERGE_PASS;
        source     <= begin_source;
        pass_shift <= begin_shift;
        pass_run   <= begin_run;
        pass_mask  <= begin_run - 10'd1;
        last_pass  <= begin_last;
        if (begin_last) begin
          load_bank <= !begin_source;
        end
      end else if (take_path || (pass_done && last_pass)) begin
        state <= MERGE_END;
      end else if (state == MERGE_END && emit_end) begin
        state <= MERGE_IDLE;
      end
    end
  end

  // Read port and arrivals
  logic       want   [2];
  logic [1:0] held   [2];
  logic [8:0] read_address [2];
  logic       grant  [2];
  logic [1:0] arrive_valid;
  logic [1:0] arrive_side;
  logic       bank_read;
  rec_t       bank_rdata [2];
  rec_t       arrive_data;

  assign grant[0]  = state == MERGE_PASS && want[0] && (!want[1] || held[0] <= held[1]);
  assign grant[1]  = state == MERGE_PASS && want[1] && !grant[0];
  assign bank_read = grant[0] || grant[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= '0;
      arrive_side  <= '0;
    end else begin
      arrive_valid <= {arrive_valid[0], bank_read};
      arrive_side  <= {arrive_side[0], grant[1]};
    end
  end

  assign arrive_data = bank_rdata[source];

  // Merge inputs
  logic head_valid [2];
  rec_t head       [2];
  logic take       [2];

  for (genvar side = 0; side < 2; side++) begin : g_reader
    edge_sort_reader u_reader (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .start       (begin_pass),
      .run         (pass_run),
      .mask        (pass_mask),
      .side        (1'(side)),
      .total       (path_total),
      .want        (want[side]),
      .held        (held[side]),
      .address     (read_address[side]),
      .grant       (grant[side]),
      .arrive      (arrive_valid[1] && arrive_side[1] == 1'(side)),
      .arrive_data (arrive_data),
      .head_valid  (head_valid[side]),
      .head        (head[side]),
      .take        (take[side])
    );
  end

  // Records left in the current pair of runs
  logic [8:0] left_first;
  logic [8:0] left_second;
  logic [9:0] run_length;
  logic [9:0] room_first;
  logic [9:0] room_second;
  logic [8:0] next_first;
  logic [8:0] next_second;
  logic       last_of_pair;
  logic [8:0] left_first_less;
  logic [8:0] left_second_less;

  assign run_length       = pass_run;
  assign room_first       = 11'(path_total) > pair_base ? path_total - pair_base[9:0] : 10'd0;
  assign room_second      = room_first > run_length ? room_first - run_length : 10'd0;
  assign next_first       = room_first > run_length ? run_length[8:0] : room_first[8:0];
  assign next_second      = room_second > run_length ? run_length[8:0] : room_second[8:0];
  assign pair_empty       = left_first == '0 && left_second == '0;
  assign last_of_pair     = (left_first == 9'd1 && left_second == '0) || (left_first == '0 && left_second == 9'd1);
  assign left_first_less  = left_first - 9'd1;
  assign left_second_less = left_second - 9'd1;

  // Compare and advance. This loop decides in one cycle which head leaves;
  // everything it needs besides the compare comes straight from registers.
  // The compare's result keeps its name, since the flow holds the slack of the
  // paths through it for a later change of the sort order.
  logic m_valid;
  logic m_write;
  logic prep_ready;
  logic room;
  logic decide;
  (* keep *) logic first_wins;
  logic pick_first;

  edge_sort_compare u_compare (
    .first      (head[0]),
    .second     (head[1]),
    .take_first (first_wins)
  );

  // The output register may still hold the previous path's end beat when a
  // write pass starts, so every pass waits for it to drain.
  assign room       = state == MERGE_PASS && (!m_valid || m_write || prep_ready);
  assign decide     = room && !pair_empty
                   && (left_first == '0 || head_valid[0])
                   && (left_second == '0 || head_valid[1]);
  assign pick_first = left_first != '0 && (left_second == '0 || first_wins);
  assign take[0]    = decide && pick_first;
  assign take[1]    = decide && !pick_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_first  <= '0;
      left_second <= '0;
      pair_base   <= '0;
    end else if (begin_pass) begin
      left_first  <= '0;
      left_second <= '0;
      pair_base   <= '0;
    end else if (state == MERGE_PASS && (pair_empty || (decide && last_of_pair))) begin
      left_first  <= next_first;
      left_second <= next_second;
      pair_base   <= pair_base + {run_length, 1'b0};
    end else if (take[0]) begin
      left_first <= left_first_less;
    end else if (take[1]) begin
      left_second <= left_second_less;
    end
  end

  // Merge output register: written back to the other bank, or offered to edge_prep
  logic       m_eop;
  logic       m_ovf;
  rec_t       m_rec;
  logic [8:0] m_address;
  logic [8:0] write_address;
  logic       m_load;
  logic       m_clk;
  logic       m_drain;

  assign emit_end = state == MERGE_END && (!m_valid || prep_ready);
  assign m_load   = decide || emit_end;
  assign m_drain  = m_valid && (m_write || prep_ready);

  clock_gate u_m_gate (
    .clk         (clk),
    .enable      (m_load),
    .test_enable (scan_en),
    .gclk        (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_eop     <= emit_end;
    m_ovf     <= emit_end && path_ovf;
    m_rec     <= pick_first ? head[0] : head[1];
    m_address <= write_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid       <= 1'b0;
      m_write       <= 1'b0;
      write_address <= '0;
    end else begin
      if (m_load) begin
        m_valid <= 1'b1;
        m_write <= decide && !last_pass;
      end else if (m_drain) begin
        m_valid <= 1'b0;
      end

      if (begin_pass) begin
        write_address <= '0;
      end else if (decide) begin
        write_address <= write_address + 9'd1;
      end
    end
  end

  // Stepping terms
  edge_prep u_prep (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (m_valid && !m_write),
    .in_ready  (prep_ready),
    .in_eop    (m_eop),
    .in_ovf    (m_ovf),
    .in_rec    (m_rec),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // Banks A and B, each a low and a high word macro. A bank takes one read or
  // one write a cycle: merge reads from the source, merge writes to the other
  // bank, and the loader writes to the bank that no pass is using.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        read;
    logic        merge_write;
    logic        loader_write;
    logic        enable;
    logic [8:0]  address;
    logic [63:0] wdata;
    logic [63:0] rdata;

    assign read         = bank_read && source == 1'(bank);
    assign merge_write  = m_valid && m_write && source != 1'(bank);
    assign loader_write = load_write && load_bank == 1'(bank);
    assign enable       = read || merge_write || loader_write;

    always_comb begin
      if (read) begin
        address = grant[0] ? read_address[0] : read_address[1];
      end else if (merge_write) begin
        address = m_address;
      end else begin
        address = load_count[8:0];
      end
    end

    assign wdata            = merge_write ? m_rec : in_data.rec;
    assign bank_rdata[bank] = rdata;

    sram_512x32 u_low (
      .clk   (clk),
      .en    (enable),
      .we    (merge_write || loader_write),
      .addr  (address),
      .wdata (wdata[31:0]),
      .rdata (rdata[31:0])
    );

    sram_512x32 u_high (
      .clk   (clk),
      .en    (enable),
      .we    (merge_write || loader_write),
      .addr  (address),
      .wdata (wdata[63:32]),
      .rdata (rdata[63:32])
    );
  end

endmodule
