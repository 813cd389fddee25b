// One merge input: reads every other run of a pass in address order and keeps
// up to three records prefetched. A read is issued while fewer than three
// records are held or in flight, and a record that arrives while its slots are
// empty is offered straight from the bank, so a run can be taken every cycle.
module edge_sort_reader
  import rast_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Pass set-up: run length 2^shift as a one-hot word, the mask of the bits
  // below it, this reader's run parity, path length
  input  logic       start,
  input  logic [9:0] run,
  input  logic [9:0] mask,
  input  logic       side,
  input  logic [9:0] total,

  // Read port arbitration
  output logic       want,
  output logic [1:0] held,
  output logic [8:0] address,
  input  logic       grant,

  // Record arriving from the bank, two cycles after its grant
  input  logic       arrive,
  input  rec_t       arrive_data,

  // Head of the run
  output logic       head_valid,
  output rec_t       head,
  input  logic       take
);

  // Address: the read count with this reader's run parity put in at bit shift
  logic [8:0] read_count;
  logic [9:0] full_address;

  assign full_address = ({1'b0, read_count} & mask)
                      | (({1'b0, read_count} & ~mask) << 1)
                      | ({10{side}} & run);
  assign address      = full_address[8:0];

  // Occupancy counts slots in use and reads in flight
  logic [1:0] occupancy;
  logic [1:0] stored;

  assign held = occupancy;
  assign want = full_address < total && occupancy != 2'd3;

  // Prefetch slots, with one-hot pointers
  rec_t       slot [3];
  logic [2:0] write_slot;
  logic [2:0] read_slot;

  for (genvar index = 0; index < 3; index++) begin : g_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (arrive && write_slot[index]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    rec_t record;

    always_ff @(posedge slot_clk) begin
      record <= arrive_data;
    end

    assign slot[index] = record;
  end

  always_comb begin
    head = arrive_data;
    for (int index = 0; index < 3; index++) begin
      if (stored != 2'd0 && read_slot[index]) begin
        head = slot[index];
      end
    end
  end

  assign head_valid = stored != 2'd0 || arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      occupancy  <= '0;
      stored     <= '0;
      write_slot <= 3'b001;
      read_slot  <= 3'b001;
    end else if (start) begin
      read_count <= '0;
      occupancy  <= '0;
      stored     <= '0;
      write_slot <= 3'b001;
      read_slot  <= 3'b001;
    end else begin
      if (grant) begin
        read_count <= read_count + 9'd1;
      end
      occupancy <= occupancy + 2'(grant) - 2'(take);
      stored    <= stored + 2'(arrive) - 2'(take);
      if (arrive) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
      if (take) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
    end
  end

endmodule
