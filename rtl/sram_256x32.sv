// Coverage row buffer macro: writes on the read-write port, reads on the read port
module sram_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [3:0]  wr_mask,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  // Read data leaves the macro after the falling edge, so it is captured here
  // and reaches the logic two cycles after the request.
  always_ff @(posedge clk) begin
    rd_data <= macro_dout;
  end

endmodule
