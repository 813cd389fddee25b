// Edge stream input. Packets land in a port register and a skid register, so
// that seg_ready comes from a flop and the port sees only a load enable. The
// head packet is decoded in order: segments and end-of-path beats go to edge
// setup with the tile origin in force, configuration packets update the
// registers, and every end-of-path pushes the path's descriptor.
module seg_input
  import rast_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [63:0] seg_data,

  output logic        out_valid,
  input  logic        out_ready,
  output setup_in_t   out_data,

  output logic        desc_valid,
  output desc_t       desc_data,
  input  logic        desc_pop
);

  localparam int DESC_DEPTH = 4;

  // Port and skid registers
  logic        port_valid;
  logic [63:0] port_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        port_clk;
  logic        skid_clk;

  logic        head_valid;
  logic [63:0] head;
  logic        consume;
  logic        skid_load;
  logic        skid_valid_next;

  assign head_valid = skid_valid || port_valid;
  assign head       = skid_valid ? skid_data : port_data;

  // The skid register takes the port packet whenever the head does not leave
  // and the skid is free, or when the skid packet leaves and the port holds one.
  assign skid_load       = port_valid && (skid_valid ? consume : !consume);
  assign skid_valid_next = skid_valid ? (!consume || port_valid) : (port_valid && !consume);

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (seg_ready),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= seg_data;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= port_data;
  end

  // Decode
  logic [1:0] opcode;
  logic       is_segment;
  logic       is_end;
  logic       is_config;
  logic       is_reserved;
  logic       out_free;
  logic       desc_full;
  logic       load_out;
  logic       load_tile;
  logic       load_clip;
  logic       push_desc;

  assign opcode      = head[63:62];
  assign is_segment  = head_valid && opcode == OP_SEGMENT;
  assign is_end      = head_valid && opcode == OP_END;
  assign is_config   = head_valid && opcode == OP_CONFIG;
  assign is_reserved = head_valid && opcode == OP_RESERVED;

  assign out_free = !out_valid || out_ready;

  assign consume = (is_segment && out_free)
                || (is_end && out_free && !desc_full)
                || is_config
                || is_reserved;

  assign load_out  = consume && (is_segment || is_end);
  assign load_tile = is_config && !head[61];
  assign load_clip = is_config && head[61];
  assign push_desc = consume && is_end;

  // Configuration, with the reset values of an empty tile at the origin
  logic [10:0] origin_x;
  logic [10:0] origin_y;
  logic        even_odd;
  logic [7:0]  clip_x_min;
  logic [7:0]  clip_x_max;
  logic [2:0]  clip_y_min;
  logic [2:0]  clip_y_max;
  logic        tile_clk;
  logic        clip_clk;

  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (load_tile),
    .test_enable (scan_en),
    .gclk        (tile_clk)
  );

  always_ff @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_x <= '0;
      origin_y <= '0;
      even_odd <= 1'b0;
    end else begin
      origin_x <= head[60:50];
      origin_y <= head[49:39];
      even_odd <= head[38];
    end
  end

  clock_gate u_clip_gate (
    .clk         (clk),
    .enable      (load_clip),
    .test_enable (scan_en),
    .gclk        (clip_clk)
  );

  always_ff @(posedge clip_clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_x_min <= 8'd0;
      clip_x_max <= 8'd255;
      clip_y_min <= 3'd0;
      clip_y_max <= 3'd7;
    end else begin
      clip_x_min <= head[39:32];
      clip_x_max <= head[31:24];
      clip_y_min <= head[18:16];
      clip_y_max <= head[10:8];
    end
  end

  // Output register
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data.eop      <= opcode == OP_END;
    out_data.x0       <= head[59:45];
    out_data.y0       <= head[44:30];
    out_data.x1       <= head[29:15];
    out_data.y1       <= head[14:0];
    out_data.origin_x <= origin_x;
    out_data.origin_y <= origin_y;
  end

  // Descriptor queue
  desc_t      desc_entry [DESC_DEPTH];
  logic [1:0] desc_wr_ptr;
  logic [1:0] desc_rd_ptr;
  logic [2:0] desc_count;
  logic [2:0] desc_count_next;
  logic       pop_desc;
  logic       op_error;

  assign desc_full  = desc_count == 3'(DESC_DEPTH);
  assign desc_valid = desc_count != 3'd0;
  assign desc_data  = desc_entry[desc_rd_ptr];
  assign pop_desc   = desc_pop && desc_valid;

  assign desc_count_next = desc_count + 3'(push_desc) - 3'(pop_desc);

  for (genvar entry = 0; entry < DESC_DEPTH; entry++) begin : g_desc
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_desc && desc_wr_ptr == 2'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    desc_t descriptor;

    always_ff @(posedge entry_clk) begin
      descriptor.even_odd   <= even_odd;
      descriptor.clip_x_min <= clip_x_min;
      descriptor.clip_x_max <= clip_x_max;
      descriptor.clip_y_min <= clip_y_min;
      descriptor.clip_y_max <= clip_y_max;
      descriptor.op_error   <= op_error;
    end

    assign desc_entry[entry] = descriptor;
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_ready   <= 1'b0;
      port_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      out_valid   <= 1'b0;
      op_error    <= 1'b0;
      desc_wr_ptr <= '0;
      desc_rd_ptr <= '0;
      desc_count  <= '0;
    end else begin
      // Ready drops while the skid is full or no descriptor place is left
      seg_ready  <= !skid_valid_next && desc_count_next != 3'(DESC_DEPTH);
      skid_valid <= skid_valid_next;

      // A port packet under a low ready either waits behind the skid or leaves
      if (seg_ready) begin
        port_valid <= seg_valid;
      end else begin
        port_valid <= port_valid && skid_valid && !consume;
      end

      if (load_out) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end

      if (push_desc) begin
        op_error <= 1'b0;
      end else if (consume && is_reserved) begin
        op_error <= 1'b1;
      end

      desc_count <= desc_count_next;
      if (push_desc) begin
        desc_wr_ptr <= desc_wr_ptr + 2'd1;
      end
      if (pop_desc) begin
        desc_rd_ptr <= desc_rd_ptr + 2'd1;
      end
    end
  end

endmodule
