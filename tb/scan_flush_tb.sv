`timescale 1ns / 1ps

// Scan flush of the rast_top netlist through all eight chains in shift mode
module scan_flush_tb;

  localparam int  CHAINS     = 8;
  localparam real PERIOD     = 40.0;
  localparam int  MARGIN     = 64;
  localparam int  MAX_CYCLES = 32768;
  localparam int  PHASE_STEP = 4096;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        seg_ready;
  logic        pix_valid;
  logic [47:0] pix_data;

`ifdef USE_POWER_PINS
  supply1 vpwr;
  supply0 vgnd;
`endif

  rast_top dut (
`ifdef USE_POWER_PINS
    .VPWR      (vpwr),
    .VGND      (vgnd),
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .seg_valid (1'b0),
    .seg_ready (seg_ready),
    .seg_data  (64'h0),
    .pix_valid (pix_valid),
    .pix_ready (1'b0),
    .pix_data  (pix_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Chain lengths from the chain report
  int length [CHAINS];
  int longest;
  int flush_cycles;
  int compare_cycles;
  int total_cycles;
  bit setup_error;

  initial begin
    int value;

    setup_error = 1'b0;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("ERROR: no +length%0d given", k);
        setup_error = 1'b1;
      end else if (value < 1) begin
        $display("ERROR: chain %0d has length %0d", k, value);
        setup_error = 1'b1;
      end
      length[k] = value;
      if (length[k] > longest) longest = length[k];
    end
    flush_cycles = longest + MARGIN;
    compare_cycles = longest + MARGIN;
    total_cycles = flush_cycles + compare_cycles;
    if (total_cycles > MAX_CYCLES) begin
      $display("ERROR: %0d cycles needed, the bench holds %0d", total_cycles, MAX_CYCLES);
      setup_error = 1'b1;
    end
  end

  // Patterns
  // Every chain gets runs of 1 to 32 equal bits, with the run lengths drawn
  // from its own phase of one PRBS-15 sequence, so that two chains whose ends
  // are crossed also fail. Runs rather than a bit-by-bit random pattern keep
  // most of the functional logic still between edges, which makes the
  // simulation several times faster.
  logic [14:0]       lfsr [CHAINS];
  logic [CHAINS-1:0] level;
  int                run_left [CHAINS];
  logic [CHAINS-1:0] driven   [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];

  function automatic logic [14:0] prbs_step(logic [14:0] state);
    return {state[13:0], state[14] ^ state[13]};
  endfunction

  task automatic next_bit(int k);
    if (run_left[k] == 0) begin
      level[k] = ~level[k];
      run_left[k] = 1 + lfsr[k][4:0];
      for (int step = 0; step < 5; step++) lfsr[k] = prbs_step(lfsr[k]);
    end
    run_left[k]--;
  endtask

  // Diagnosis of a failing chain
  task automatic diagnose(int k);
    int  errors;
    int  unknown;
    int  ones;
    int  source;
    bit  found;

    unknown = 0;
    ones = 0;
    for (int cycle = flush_cycles + 1; cycle <= total_cycles; cycle++) begin
      if (observed[cycle][k] !== 1'b0 && observed[cycle][k] !== 1'b1) unknown++;
      if (observed[cycle][k] === 1'b1) ones++;
    end
    if (unknown > 0) begin
      $display("  chain %0d: scan_out[%0d] was X or Z in %0d cycles (broken or undriven)", k, k, unknown);
      return;
    end
    if (ones == 0 || ones == compare_cycles) begin
      $display("  chain %0d: scan_out[%0d] stuck at %0d", k, k, ones ? 1 : 0);
      return;
    end

    // Look for the scan input, delay and polarity that the output does follow,
    // starting with its own input
    found = 1'b0;
    for (int offset = 0; offset < CHAINS && !found; offset++) begin
      source = (k + offset) % CHAINS;
      for (int delay = 1; delay <= flush_cycles && !found; delay++) begin
        for (int invert = 0; invert < 2 && !found; invert++) begin
          errors = 0;
          for (int cycle = flush_cycles + 1; cycle <= total_cycles && errors == 0; cycle++) begin
            if (observed[cycle][k] !== (driven[cycle - delay][source] ^ invert[0])) errors++;
          end
          if (errors == 0) begin
            found = 1'b1;
            if (invert) begin
              $display("  chain %0d: scan_out[%0d] repeats scan_in[%0d] inverted after %0d cycles, against %0d expected",
                       k, k, source, delay, length[k]);
            end else begin
              $display("  chain %0d: scan_out[%0d] repeats scan_in[%0d] after %0d cycles, against %0d expected",
                       k, k, source, delay, length[k]);
            end
          end
        end
      end
    end
    if (!found) begin
      $display("  chain %0d: scan_out[%0d] repeats no scan input at any delay up to %0d cycles",
               k, k, flush_cycles);
    end
  endtask

  // Shift
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  int failed;

  initial begin
    logic expected;

    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    #1;
    if (setup_error) begin
      $display("SCAN FLUSH FAIL");
      $finish;
    end

    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 15'h7fff;
      for (int step = 0; step < k * PHASE_STEP; step++) lfsr[k] = prbs_step(lfsr[k]);
      level[k] = k[0];
      run_left[k] = 0;
      mismatches[k] = 0;
      first_bad[k] = 0;
    end

    // Inputs change at the falling edge, and scan_out is read there too,
    // half a period after the rising edge that moved it.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) next_bit(k);
      driven[cycle] = level;
      scan_in = driven[cycle];
      @(posedge clk);
      @(negedge clk);
      observed[cycle + 1] = scan_out;

      // After rising edge cycle + 1, the last flop of a chain of length L holds
      // the bit driven L edges earlier.
      if (cycle + 1 > flush_cycles) begin
        for (int k = 0; k < CHAINS; k++) begin
          expected = driven[cycle + 1 - length[k]][k];
          if (scan_out[k] !== expected) begin
            if (mismatches[k] == 0) first_bad[k] = cycle + 1;
            mismatches[k]++;
          end
        end
      end
    end

    // Results
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0) begin
        $display("chain %0d: %0d flops expected, %0d cycles compared, 0 mismatches",
                 k, length[k], compare_cycles);
      end else begin
        $display("chain %0d: %0d flops expected, %0d cycles compared, %0d mismatches, the first at shift cycle %0d",
                 k, length[k], compare_cycles, mismatches[k], first_bad[k]);
        failed++;
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] > 0) diagnose(k);
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN FLUSH FAIL");
    end
    $finish;
  end

endmodule

// Empty SRAM models, since the macros are on no chain and the kit models need a patched copy for Icarus
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
  assign dout0 = '0;
  assign dout1 = '0;
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);
  assign dout0 = '0;
  assign dout1 = '0;
endmodule
