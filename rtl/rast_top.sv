// Felting-RAST analytic trapezoid coverage rasterizer
module rast_top
  import rast_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Edge stream
  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [63:0] seg_data,

  // Compositor link
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [47:0] pix_data,

  // Scan, stitched by the flow
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Stream input
  logic      setup_valid;
  logic      setup_ready;
  setup_in_t setup_data;
  logic      desc_valid;
  desc_t     desc_data;
  logic      desc_pop;

  seg_input u_seg_input (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .seg_valid  (seg_valid),
    .seg_ready  (seg_ready),
    .seg_data   (seg_data),
    .out_valid  (setup_valid),
    .out_ready  (setup_ready),
    .out_data   (setup_data),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_pop   (desc_pop)
  );

  // Edge setup
  logic      rec_valid;
  logic      rec_ready;
  rec_beat_t rec_data;

  edge_setup u_edge_setup (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .in_valid  (setup_valid),
    .in_ready  (setup_ready),
    .in_data   (setup_data),
    .out_valid (rec_valid),
    .out_ready (rec_ready),
    .out_data  (rec_data)
  );

  // Edge sort, with the edge-sort buffer inside
  logic  edge_valid;
  logic  edge_ready;
  edge_t edge_data;

  edge_sort u_edge_sort (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (rec_valid),
    .in_ready  (rec_ready),
    .in_data   (rec_data),
    .out_valid (edge_valid),
    .out_ready (edge_ready),
    .out_data  (edge_data)
  );

  // Active-edge list
  logic                      row_valid;
  logic                      row_ready;
  piece_t [AEL_DEPTH-1:0]    row_pieces;
  logic [2:0]                row_index;
  logic                      row_ovf;

  active_list u_active_list (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (edge_valid),
    .in_ready   (edge_ready),
    .in_data    (edge_data),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_pieces (row_pieces),
    .row_index  (row_index),
    .row_ovf    (row_ovf)
  );

  // Band walker
  logic       release_valid;
  logic [2:0] release_row;
  pass_t      pass_next;

  band_walker u_band_walker (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_pieces    (row_pieces),
    .row_index     (row_index),
    .row_ovf       (row_ovf),
    .release_valid (release_valid),
    .release_row   (release_row),
    .pass_next     (pass_next)
  );

  // Coverage lanes, lane k owns pixel 4q+k and registers each pass itself
  pass_tag_t         lane_tag [4];
  logic [3:0][16:0]  lane_value;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    coverage_lane #(.LANE(lane)) u_lane (
      .clk       (clk),
      .rst_n     (rst_sync_n),
      .scan_en   (scan_en),
      .in_next   (pass_next),
      .out_tag   (lane_tag[lane]),
      .out_value (lane_value[lane])
    );
  end

  // Accumulator
  logic             crb_wr_en;
  logic [7:0]       crb_wr_addr;
  logic [3:0]       crb_wr_mask;
  logic [3:0][31:0] crb_wr_data;
  logic             written_valid;
  logic [2:0]       written_row;
  logic [5:0]       written_quad;
  logic             row_done_valid;
  logic [2:0]       row_done_row;
  logic             row_done_ovf;

  accumulator u_accumulator (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .in_tag         (lane_tag[0]),
    .in_value       (lane_value),
    .crb_wr_en      (crb_wr_en),
    .crb_wr_addr    (crb_wr_addr),
    .crb_wr_mask    (crb_wr_mask),
    .crb_wr_data    (crb_wr_data),
    .written_valid  (written_valid),
    .written_row    (written_row),
    .written_quad   (written_quad),
    .row_done_valid (row_done_valid),
    .row_done_row   (row_done_row),
    .row_done_ovf   (row_done_ovf)
  );

  // Coverage row buffer, macro k holds pixels with x mod 4 = k
  logic             crb_rd_en;
  logic [7:0]       crb_rd_addr;
  logic [3:0][31:0] crb_rd_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_crb
    sram_256x32 u_crb (
      .clk     (clk),
      .wr_en   (crb_wr_en),
      .wr_mask (crb_wr_mask),
      .wr_addr (crb_wr_addr),
      .wr_data (crb_wr_data[bank]),
      .rd_en   (crb_rd_en),
      .rd_addr (crb_rd_addr),
      .rd_data (crb_rd_data[bank])
    );
  end

  // Resolve
  resolve u_resolve (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .written_valid  (written_valid),
    .written_row    (written_row),
    .written_quad   (written_quad),
    .row_done_valid (row_done_valid),
    .row_done_row   (row_done_row),
    .row_done_ovf   (row_done_ovf),
    .crb_rd_en      (crb_rd_en),
    .crb_rd_addr    (crb_rd_addr),
    .crb_rd_data    (crb_rd_data),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_pop       (desc_pop),
    .release_valid  (release_valid),
    .release_row    (release_row),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data)
  );

  // Scan outputs are driven once the flow stitches the chains
  assign scan_out = '0;

endmodule
