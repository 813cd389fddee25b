`timescale 1ns / 1ps

// Four-state check that no control output of rast_top is unknown after reset
module rast_x_tb;

  localparam int PACKETS     = 9;
  localparam int IDLE_CYCLES = 100;
  localparam int END_BEATS   = 3;
  localparam int WAIT_CYCLES = 4000;

  logic        clk;
  logic        rst_n;
  logic        seg_valid;
  logic        seg_ready;
  logic [63:0] seg_data;
  logic        pix_valid;
  logic        pix_ready;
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

  initial begin
    clk = 1'b0;
    forever #5.68 clk = ~clk;
  end

  // Tile, clip, a triangle, an empty path, and a path holding a reserved opcode
  logic [63:0] packets [PACKETS];

  initial begin
    packets[0] = 64'h8000000000000000;
    packets[1] = 64'ha0000000ff000700;
    packets[2] = 64'h0004000200a00060;
    packets[3] = 64'h0028001800280078;
    packets[4] = 64'h000a001e00100008;
    packets[5] = 64'h4000000000000000;
    packets[6] = 64'h4000000000000000;
    packets[7] = 64'hc000000000000000;
    packets[8] = 64'h4000000000000000;
  end

  // Checks on both edges from the first rising edge of reset on
  logic checking;
  bit   chains_stitched = $test$plusargs("chains");
  int   unknown_count;
  int   end_beats;
  int   checked_edges;

  always @(clk) begin
    if (checking) begin
      checked_edges++;
      // A reduction XOR is X when any bit is X or Z. Icarus 13 gives a wrong
      // $isunknown on a concatenation, so it is avoided here.
      // Once the chains are stitched, scan_out carries the last register of each
      // chain, which need not be reset, so netlists with chains leave it out.
      if (^{seg_ready, pix_valid, chains_stitched ? 8'h00 : scan_out} === 1'bx) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("unknown at %0t: seg_ready %b pix_valid %b scan_out %b", $time, seg_ready, pix_valid, scan_out);
        end
      end
      if (pix_valid === 1'b1 && ^pix_data === 1'bx) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("unknown at %0t: pix_data %h on a valid beat", $time, pix_data);
        end
      end
    end
  end

  // Inputs change on falling edges and handshakes are sampled 1 ns later.
  // Cell models in a netlist update within the time step of the rising edge,
  // so sampling there would race with them.
  always @(negedge clk) begin
    #1;
    if (checking && pix_valid === 1'b1 && pix_ready === 1'b1 && pix_data[41] === 1'b1) begin
      end_beats++;
    end
  end

  // Stimulus
  initial begin
    int waited;

    checking = 1'b0;
    unknown_count = 0;
    end_beats = 0;
    checked_edges = 0;
    rst_n = 1'b1;
    seg_valid = 1'b0;
    seg_data = '0;
    pix_ready = 1'b1;

    #2 rst_n = 1'b0;
    @(posedge clk);
    checking = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    for (int i = 0; i < PACKETS; i++) begin
      seg_valid = 1'b1;
      seg_data = packets[i];
      #1;
      waited = 0;
      while (seg_ready !== 1'b1 && waited < WAIT_CYCLES) begin
        @(negedge clk);
        #1;
        waited++;
      end
      @(negedge clk);
    end
    seg_valid = 1'b0;

    // Drain with pix_ready low two cycles in sixteen
    waited = 0;
    while (end_beats < END_BEATS && waited < WAIT_CYCLES) begin
      pix_ready = (waited % 16) > 1;
      @(negedge clk);
      waited++;
    end
    pix_ready = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("checked %0d clock edges, %0d of %0d end beats seen, %0d unknown values",
             checked_edges, end_beats, END_BEATS, unknown_count);
    if (unknown_count == 0 && end_beats == END_BEATS) begin
      $display("X CHECK PASS");
    end else begin
      $display("X CHECK FAIL");
    end
    $finish;
  end

endmodule
