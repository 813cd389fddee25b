// Felting-RAST top-level testbench, checked against the reference model's case files
module rast_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Kept here rather than imported, for netlist runs without the RTL package
  localparam logic [1:0] OP_END = 2'd1;

  localparam int IN_WORDS     = 16384;
  localparam int OUT_WORDS    = 65536;
  localparam int SORT_WORDS   = 1024;
  localparam int RESET_EDGES  = 4;
  localparam int SYNC_EDGES   = 2;
  localparam longint WATCHDOG = 20000;
  localparam int DRAIN_CYCLES = 300;
  localparam int TRIGGER_WAIT = 10000;
  localparam int RESET_RUNS   = 8;
  localparam longint RUN_LIMIT = 4000000;

  typedef enum logic [1:0] {READY_HIGH, READY_SWEEP, READY_LIGHT, READY_HEAVY} ready_mode_t;
  typedef enum logic [1:0] {GAPS_NONE, GAPS_LIGHT, GAPS_HEAVY} gap_mode_t;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        seg_valid = 1'b0;
  logic        seg_ready;
  logic [63:0] seg_data = '0;
  logic        pix_valid;
  logic        pix_ready = 1'b1;
  logic [47:0] pix_data;
  logic [7:0]  scan_out;

  rast_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .seg_valid (seg_valid),
    .seg_ready (seg_ready),
    .seg_data  (seg_data),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // Clock
  real period_ns = 11.36;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 11.36;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Run settings
  string       test_name = "";
  string       case_dir = "tests/cases";
  int          seed = 1;
  bit          stall = 1'b0;
  ready_mode_t ready_mode = READY_HIGH;
  gap_mode_t   gap_mode = GAPS_NONE;
  bit          force_ready_low = 1'b0;
  bit          checking = 1'b1;

  // A failure ends the run with $fatal, so that Verilator and Icarus both exit
  // with a non-zero status. Only the first failure is printed.
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, reason);
      $display("BENCH FAIL");
    end
    $fatal(1);
  endtask

  // Each process draws from its own xorshift generator. A run then repeats
  // exactly for a given +seed, whatever order the simulator picks.
  localparam int SOURCE_STREAM   = 0;
  localparam int READY_STREAM    = 1;
  localparam int SEQUENCE_STREAM = 2;

  logic [63:0] rng_state [3];

  function automatic int unsigned random_below(input int stream, input int unsigned range);
    logic [63:0] state;

    state = rng_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    rng_state[stream] = state;
    return state[63:32] % range;
  endfunction

  // Case files
  logic [63:0] case_in   [IN_WORDS];
  logic [47:0] case_out  [OUT_WORDS];
  logic [63:0] noise_in  [IN_WORDS];
  logic [47:0] case_sort [SORT_WORDS];
  int          path_first [IN_WORDS];
  int          case_packets = 0;
  int          case_beats = 0;
  int          case_paths = 0;
  int          case_timed = 0;
  int          noise_packets = 0;

  task automatic load_case(input string name);
    string base;
    int    paths_in;
    int    paths_out;

    base = {case_dir, "/", name};
    for (int i = 0; i < IN_WORDS; i++) begin
      case_in[i] = '1;
    end
    for (int i = 0; i < OUT_WORDS; i++) begin
      case_out[i] = '1;
    end
    for (int i = 0; i < SORT_WORDS; i++) begin
      case_sort[i] = '1;
    end
    $readmemh({base, ".in.hex"}, case_in);
    $readmemh({base, ".out.hex"}, case_out);
    $readmemh({base, ".sort.hex"}, case_sort);

    if (case_in[0] == '1 || case_in[0] == 0 || case_in[0] >= 64'(IN_WORDS)) begin
      fail($sformatf("%s.in.hex is missing, empty or too large", base));
      return;
    end
    if (case_out[0] == '1 || case_out[0] == 0 || case_out[0] >= 48'(OUT_WORDS)) begin
      fail($sformatf("%s.out.hex is missing, empty or too large", base));
      return;
    end
    case_packets = int'(case_in[0]);
    case_beats = int'(case_out[0]);
    if (case_packets + 1 < IN_WORDS && case_in[case_packets + 1] != '1) begin
      fail($sformatf("%s.in.hex holds more packets than its count", base));
      return;
    end
    if (case_beats + 1 < OUT_WORDS && case_out[case_beats + 1] != '1) begin
      fail($sformatf("%s.out.hex holds more beats than its count", base));
      return;
    end

    paths_in = 0;
    path_first[0] = 1;
    for (int i = 1; i <= case_packets; i++) begin
      if (case_in[i][63:62] == OP_END) begin
        paths_in++;
        path_first[paths_in] = i + 1;
      end
    end
    paths_out = 0;
    for (int i = 1; i <= case_beats; i++) begin
      if (case_out[i][47:43] != 0) begin
        fail($sformatf("%s.out.hex beat %0d is short or has reserved bits set", base, i));
        return;
      end
      if (case_out[i][41]) begin
        paths_out++;
      end
    end
    if (paths_in != paths_out) begin
      fail($sformatf("%s: %0d end-of-path packets but %0d end beats", base, paths_in, paths_out));
      return;
    end
    case_paths = paths_in;

    if (case_sort[0] == '1 || case_sort[0] >= 48'(SORT_WORDS)) begin
      fail($sformatf("%s.sort.hex is missing or too large", base));
      return;
    end
    case_timed = int'(case_sort[0]);
    if (case_timed + 1 < SORT_WORDS && case_sort[case_timed + 1] != '1) begin
      fail($sformatf("%s.sort.hex holds more paths than its count", base));
      return;
    end

    // Each timed path needs an untimed path right after it
    for (int i = 1; i <= case_timed; i++) begin
      if (int'(case_sort[i][47:32]) + 1 >= case_paths
          || (i > 1 && int'(case_sort[i][47:32]) <= int'(case_sort[i - 1][47:32]) + 1)) begin
        fail($sformatf("%s.sort.hex entry %0d names path %0d, which cannot be timed", base, i, case_sort[i][47:32]));
        return;
      end
    end
    $display("case %s: %0d packets, %0d beats, %0d paths, %0d of them timed", name, case_packets, case_beats,
             case_paths, case_timed);
  endtask

  task automatic load_noise(input string name);
    string base;

    base = {case_dir, "/", name};
    noise_in[0] = '1;
    $readmemh({base, ".in.hex"}, noise_in);
    if (noise_in[0] == '1 || noise_in[0] == 0 || noise_in[0] >= 64'(IN_WORDS)) begin
      fail($sformatf("%s.in.hex is missing, empty or too large", base));
      return;
    end
    noise_packets = int'(noise_in[0]);
  endtask

  // Sort time. In a run without gaps or stalls, each timed path goes into an
  // empty block and the next path follows it at once. Those records wait in
  // edge setup while the merge passes hold both banks, so the stream stops for
  // the sort time plus a fixed number of cycles. The bench cannot see when the
  // sorter takes a path, so it takes that number from the first timed path.
  bit     sort_timing = 1'b0;
  int     timed_index = 1;
  int     paths_sent = 0;
  int     paths_ended = 0;
  bit     window_open = 1'b0;
  int     window_stall = 0;
  int     first_timed = -1;
  int     first_stall = 0;
  int     first_expected = 0;
  int     timed_checked = 0;

  function automatic int timed_path();
    return timed_index <= case_timed ? int'(case_sort[timed_index][47:32]) : -1;
  endfunction

  task automatic sort_path_end();
    int path;
    int records;
    int expected;
    int measured;

    if (window_open) begin
      window_open = 1'b0;
      path = timed_path();
      records = int'(case_sort[timed_index][31:16]);
      expected = int'(case_sort[timed_index][15:0]);
      if (window_stall == 0) begin
        fail($sformatf("the stream did not stop behind path %0d, so its sort time was not measured", path));
      end
      if (first_timed < 0) begin
        first_timed = path;
        first_stall = window_stall;
        first_expected = expected;
      end
      measured = window_stall - first_stall + first_expected;
      $display("sort time of path %0d, %0d records: %0d cycles", path, records, measured);
      if (measured != expected) begin
        fail($sformatf("path %0d of %0d records took %0d sort cycles, %0d expected (stream stopped %0d cycles, %0d behind path %0d of %0d)",
                       path, records, measured, expected, window_stall, first_stall, first_timed, first_expected));
      end
      timed_checked++;
      timed_index++;
    end
    if (paths_sent == timed_path()) begin
      window_open = 1'b1;
      window_stall = 0;
    end
    paths_sent++;
  endtask

  // Edge stream source. A reset restarts it on the checked case with
  // seg_valid already high, which makes the first cycle after reset an access.
  int     source_index = 1;
  bit     source_noise = 1'b0;
  int     gap_left = 0;
  int     packets_accepted = 0;
  longint first_accept_cycle = -1;
  int     noise_requests = 0;
  int     noise_taken = 0;
  int     noise_start = 1;

  function automatic int new_gap();
    int unsigned draw;

    case (gap_mode)
      GAPS_LIGHT: begin
        if (random_below(SOURCE_STREAM, 8) == 0) begin
          return 1 + int'(random_below(SOURCE_STREAM, 4));
        end
      end
      GAPS_HEAVY: begin
        draw = random_below(SOURCE_STREAM, 256);
        if (draw == 0) begin
          return 100 + int'(random_below(SOURCE_STREAM, 500));
        end
        if (draw < 64) begin
          return 1 + int'(random_below(SOURCE_STREAM, 12));
        end
      end
      default: ;
    endcase
    return 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      source_noise = 1'b0;
      source_index = 1;
      gap_left = 0;
      packets_accepted = 0;
      first_accept_cycle = -1;
      noise_taken = noise_requests;
      timed_index = 1;
      paths_sent = 0;
      paths_ended = 0;
      window_open = 1'b0;
      seg_valid <= 1'b1;
      seg_data <= case_in[1];
    end else begin
      if (pix_valid && pix_ready && pix_data[41]) begin
        paths_ended++;
      end
      if (window_open && seg_valid && !seg_ready) begin
        window_stall++;
      end

      if (seg_valid && seg_ready) begin
        if (!source_noise) begin
          packets_accepted++;
          if (first_accept_cycle < 0) begin
            first_accept_cycle = cycle;
          end
          if (sort_timing && case_in[source_index][63:62] == OP_END) begin
            sort_path_end();
          end
        end
        source_index++;
        if (source_noise && source_index > noise_packets) begin
          source_index = 1;
        end
        gap_left = new_gap();
      end else if (!seg_valid && gap_left > 0) begin
        gap_left--;
      end

      if (noise_taken != noise_requests && !(seg_valid && !seg_ready)) begin
        source_noise = 1'b1;
        source_index = noise_start;
        noise_taken = noise_requests;
      end

      if (seg_valid && !seg_ready) begin
        seg_valid <= 1'b1;
      end else if (sort_timing && timed_index <= case_timed && source_index == path_first[timed_path()]
                   && paths_ended < timed_path()) begin
        seg_valid <= 1'b0;
      end else if (gap_left == 0 && source_noise) begin
        seg_valid <= 1'b1;
        seg_data <= noise_in[source_index];
      end else if (gap_left == 0 && source_index <= case_packets) begin
        seg_valid <= 1'b1;
        seg_data <= case_in[source_index];
      end else begin
        seg_valid <= 1'b0;
        if (gap_mode != GAPS_NONE) begin
          seg_data <= {random_below(SOURCE_STREAM, 32'hffffffff), random_below(SOURCE_STREAM, 32'hffffffff)};
        end
      end
    end
  end

  // Compositor ready. The sweep counts only cycles with pix_valid high, which
  // makes every drop land on a waiting beat. It holds pix_ready low for one to
  // three such cycles and high for one to eight, stepping through all 24 pairs.
  int sweep_low = 1;
  int sweep_high = 1;
  int sweep_position = 0;
  int ready_hold = 0;
  int unsigned ready_draw;

  always @(posedge clk) begin
    if (force_ready_low) begin
      pix_ready <= 1'b0;
    end else begin
      case (ready_mode)
        READY_SWEEP: begin
          if (pix_valid) begin
            sweep_position++;
          end
          if (sweep_position == sweep_low + sweep_high) begin
            sweep_position = 0;
            sweep_high++;
            if (sweep_high > 8) begin
              sweep_high = 1;
              sweep_low = sweep_low == 3 ? 1 : sweep_low + 1;
            end
          end
          pix_ready <= sweep_position >= sweep_low;
        end
        READY_LIGHT: begin
          pix_ready <= random_below(READY_STREAM, 8) != 0;
        end
        READY_HEAVY: begin
          if (ready_hold == 0) begin
            ready_draw = random_below(READY_STREAM, 4096);
            if (ready_draw < 2) begin
              ready_hold = 500 + int'(random_below(READY_STREAM, 2000));
            end else if (ready_draw < 256) begin
              ready_hold = 1 + int'(random_below(READY_STREAM, 30));
            end
          end
          if (ready_hold > 0) begin
            ready_hold--;
            pix_ready <= 1'b0;
          end else begin
            pix_ready <= random_below(READY_STREAM, 3) != 0;
          end
        end
        default: begin
          pix_ready <= 1'b1;
        end
      endcase
    end
  end

  // Output checks
  int          expect_index = 1;
  int          paths_seen = 0;
  int          sync_left = 0;
  bit          reset_seen = 1'b0;
  bit          stalled = 1'b0;
  logic [47:0] stalled_data = '0;
  longint      last_progress = 0;
  longint      release_cycle = 0;
  longint      last_beat_cycle = 0;
  longint      covered_pixels = 0;
  longint      pixel_beats = 0;
  longint      beats_total = 0;
  longint      paths_total = 0;
  longint      held_cycles = 0;

  function automatic string describe(input logic [47:0] beat);
    return $sformatf("row %0d quad %0d last %0b overflow %0b alpha %08h reserved %02h",
                     beat[40:38], beat[37:32], beat[41], beat[42], beat[31:0], beat[47:43]);
  endfunction

  task automatic check_beat(input logic [47:0] beat);
    logic [47:0] expected;

    if (expect_index > case_beats) begin
      fail($sformatf("extra beat after all %0d expected beats: %s", case_beats, describe(beat)));
      return;
    end
    expected = case_out[expect_index];
    if (beat !== expected) begin
      fail($sformatf("beat %0d of path %0d (counted from 0) is wrong\n  expected %012h %s\n  received %012h %s",
                     expect_index, paths_seen, expected, describe(expected), beat, describe(beat)));
    end
    expect_index++;
    beats_total++;
    last_beat_cycle = cycle;
    if (beat[41]) begin
      paths_seen++;
      paths_total++;
    end else begin
      pixel_beats++;
      for (int k = 0; k < 4; k++) begin
        if (beat[8*k +: 8] != 0) begin
          covered_pixels++;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      if (seg_ready !== 1'b0 || pix_valid !== 1'b0) begin
        fail($sformatf("seg_ready %b, pix_valid %b while rst_n is low", seg_ready, pix_valid));
      end
      reset_seen = 1'b1;
      sync_left = SYNC_EDGES;
      expect_index = 1;
      paths_seen = 0;
      stalled = 1'b0;
      covered_pixels = 0;
      pixel_beats = 0;
      release_cycle = cycle;
      last_progress = cycle;
    end else if (reset_seen) begin
      if (sync_left > 0) begin
        if (seg_ready !== 1'b0 || pix_valid !== 1'b0) begin
          fail($sformatf("seg_ready %b, pix_valid %b before the reset synchronizer released", seg_ready, pix_valid));
        end
        sync_left--;
      end
      // A reduction XOR is X when any bit is X or Z. Icarus 13 gives a wrong
      // $isunknown on a concatenation, so the bench avoids it.
      if (^{seg_ready, pix_valid} === 1'bx) begin
        fail($sformatf("seg_ready %b, pix_valid %b after reset", seg_ready, pix_valid));
      end

      // Link protocol
      if (stalled && !pix_valid) begin
        fail($sformatf("pix_valid dropped while beat %012h waited for pix_ready", stalled_data));
      end
      if (stalled && pix_data !== stalled_data) begin
        fail($sformatf("pix_data changed from %012h to %012h while pix_ready was low", stalled_data, pix_data));
      end
      if (pix_valid && ^pix_data === 1'bx) begin
        fail($sformatf("unknown bits in pix_data %012h", pix_data));
      end
      if (pix_valid && pix_data[47:43] != 0) begin
        fail($sformatf("reserved bits set: %s", describe(pix_data)));
      end
      stalled = pix_valid && !pix_ready;
      stalled_data = pix_data;
      if (stalled) begin
        held_cycles++;
      end

      // Beats in order
      if (pix_valid && pix_ready) begin
        last_progress = cycle;
        if (checking) begin
          check_beat(pix_data);
        end
      end

      // Watchdog
      if (seg_valid && seg_ready) begin
        last_progress = cycle;
      end
      if (cycle - last_progress > WATCHDOG) begin
        fail($sformatf("no transfer on either link for %0d cycles (%0d of %0d packets sent, %0d of %0d beats received)",
                       WATCHDOG, packets_accepted, case_packets, expect_index - 1, case_beats));
      end
      if (cycle > RUN_LIMIT) begin
        fail($sformatf("run still busy after %0d cycles", RUN_LIMIT));
      end
    end
  end

  // Sequencing. Every change made here falls mid-cycle, away from the
  // rising edge, to keep clear of races with the clocked processes.
  task automatic pulse_reset();
    rst_n = 1'b0;
    checking = 1'b1;
    force_ready_low = 1'b0;
    #(period_ns / 50.0);
    if (seg_ready !== 1'b0 || pix_valid !== 1'b0) begin
      fail($sformatf("seg_ready %b, pix_valid %b just after rst_n fell", seg_ready, pix_valid));
    end
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic finish_case();
    while (packets_accepted < case_packets || expect_index <= case_beats) begin
      @(negedge clk);
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  string kind_names [6] = '{
    "traffic, at a random point of a cycle",
    "an input transfer",
    "a stalled output beat",
    "an output transfer",
    "input back-pressure",
    "traffic, then again just after release"
  };

  // Reset in mid-traffic
  task automatic reset_in_traffic(input int kind);
    int unsigned span;
    int          waited;
    int          blocked;

    checking = 1'b0;
    noise_start = 1 + int'(random_below(SEQUENCE_STREAM, noise_packets));
    noise_requests++;
    span = random_below(SEQUENCE_STREAM, 3000);
    repeat (span) @(negedge clk);

    waited = 0;
    blocked = 0;
    case (kind)
      1: begin
        while (!(seg_valid && seg_ready) && waited < TRIGGER_WAIT) begin
          @(negedge clk);
          waited++;
        end
      end
      2: begin
        force_ready_low = 1'b1;
        @(negedge clk);
        while (!(pix_valid && !pix_ready) && waited < TRIGGER_WAIT) begin
          @(negedge clk);
          waited++;
        end
      end
      3: begin
        while (!(pix_valid && pix_ready) && waited < TRIGGER_WAIT) begin
          @(negedge clk);
          waited++;
        end
      end
      4: begin
        force_ready_low = 1'b1;
        while (blocked < 8 && waited < TRIGGER_WAIT) begin
          @(negedge clk);
          blocked = seg_valid && !seg_ready ? blocked + 1 : 0;
          waited++;
        end
      end
      default: begin
        @(posedge clk);
        #(period_ns * (0.05 + 0.1 * real'(random_below(SEQUENCE_STREAM, 10))));
      end
    endcase
    if (waited >= TRIGGER_WAIT) begin
      fail($sformatf("reset kind %0d: the reset point was not reached in %0d cycles", kind, TRIGGER_WAIT));
    end

    $display("reset during %s at cycle %0d", kind_names[kind], cycle);
    pulse_reset();
    if (kind == 5) begin
      repeat (1 + random_below(SEQUENCE_STREAM, 8)) @(posedge clk);
      #(period_ns * 0.3);
      pulse_reset();
    end
  endtask

  initial begin
    int runs;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    stall = $test$plusargs("stall");
    rng_state[SOURCE_STREAM] = (64'(seed) * 64'h9e3779b97f4a7c15) ^ 64'h1234_5678_9abc_def1;
    rng_state[READY_STREAM] = (64'(seed) * 64'hbf58476d1ce4e5b9) ^ 64'h0fed_cba9_8765_4321;
    rng_state[SEQUENCE_STREAM] = (64'(seed) * 64'h94d049bb133111eb) ^ 64'h5555_aaaa_3333_cccc;

    if (test_name == "directed") begin
      load_case("directed");
      ready_mode = stall ? READY_SWEEP : READY_HIGH;
      gap_mode = stall ? GAPS_HEAVY : GAPS_NONE;
    end else if (test_name == "random_a" || test_name == "random_b") begin
      load_case(test_name);
      ready_mode = stall ? READY_HEAVY : READY_LIGHT;
      gap_mode = stall ? GAPS_HEAVY : GAPS_LIGHT;
    end else if (test_name == "overflow" || test_name == "workload") begin
      load_case(test_name);
      ready_mode = stall ? READY_HEAVY : READY_HIGH;
      gap_mode = stall ? GAPS_HEAVY : GAPS_NONE;
    end else if (test_name == "reset") begin
      load_case("random_a");
      if (!failed) begin
        load_noise("random_b");
      end
      ready_mode = READY_LIGHT;
      gap_mode = GAPS_LIGHT;
    end else begin
      fail($sformatf("unknown test '%s'", test_name));
    end
    sort_timing = gap_mode == GAPS_NONE && ready_mode == READY_HIGH;

    // Power-on reset
    #(period_ns / 4.0);
    pulse_reset();
    finish_case();

    runs = 1;
    if (test_name == "reset") begin
      for (int run = 0; run < RESET_RUNS; run++) begin
        reset_in_traffic(run % 6);
        finish_case();
        runs++;
      end
    end

    $display("%s: %0d paths and %0d beats checked in %0d case runs, %0d cycles, %0d of them with a beat held by pix_ready",
             test_name, paths_total, beats_total, runs, cycle, held_cycles);
    if (sort_timing && timed_checked != case_timed) begin
      fail($sformatf("%0d of %0d timed paths were measured", timed_checked, case_timed));
    end
    if (timed_checked > 0) begin
      $display("sort time of %0d paths checked, the stream stopping %0d cycles longer than the sorter",
               timed_checked, first_stall - first_expected);
    end
    if (test_name == "workload") begin
      $display("FIGURE coverage_pixels_per_cycle %0.4f",
               real'(covered_pixels) / real'(last_beat_cycle - first_accept_cycle + 1));
      $display("FIGURE output_pixels_per_cycle %0.4f",
               real'(4 * pixel_beats) / real'(last_beat_cycle - release_cycle));
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
