// Felting-RAST shared sizes and inter-unit records
package rast_pkg;

  // Active-edge list depth, set from the first synthesis count
  localparam int AEL_DEPTH = 16;

  // Stream opcodes in seg_data[63:62]
  localparam logic [1:0] OP_SEGMENT  = 2'd0;
  localparam logic [1:0] OP_END      = 2'd1;
  localparam logic [1:0] OP_CONFIG   = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // Stream input to edge setup: one segment, or the end of a path
  typedef struct packed {
    logic        eop;
    logic [14:0] x0;
    logic [14:0] y0;
    logic [14:0] x1;
    logic [14:0] y1;
    logic [10:0] origin_x;
    logic [10:0] origin_y;
  } setup_in_t;

  // Path descriptor, captured when the end-of-path packet is accepted
  typedef struct packed {
    logic       even_odd;
    logic [7:0] clip_x_min;
    logic [7:0] clip_x_max;
    logic [2:0] clip_y_min;
    logic [2:0] clip_y_max;
    logic       op_error;
  } desc_t;

  // Sort record, exactly as stored in the edge-sort buffer
  typedef struct packed {
    logic [6:0]         ytop;
    logic               up;
    logic [7:0]         ybot;
    logic signed [23:0] xtop;
    logic signed [23:0] xbot;
  } rec_t;

  // Edge setup to edge sort
  typedef struct packed {
    logic eop;
    rec_t rec;
  } rec_beat_t;

  // Edge sort to the active-edge list: a record with its stepping terms, or the end of a path
  typedef struct packed {
    logic               eop;
    logic               ovf;
    rec_t               rec;
    logic signed [23:0] xnext;
    logic [7:0]         rnext;
    logic signed [27:0] q16;
    logic [7:0]         r16;
    logic [7:0]         dy;
    logic [26:0]        s;
    logic [13:0]        gm;
    logic [4:0]         ge;
  } edge_t;

  // One edge's piece in the current pixel row, as the list hands it to the band walker
  typedef struct packed {
    logic               valid;
    logic               up;
    logic [4:0]         h;
    logic signed [23:0] xl;
    logic signed [23:0] xr;
    logic [26:0]        s;
    logic [13:0]        gm;
    logic [4:0]         ge;
  } piece_t;

  // A cutting piece as the lanes see it: left end, far end of its slope line, slope
  typedef struct packed {
    logic               valid;
    logic               up;
    logic [4:0]         h;
    logic signed [23:0] x0;
    logic signed [23:0] x1;
    logic [13:0]        gm;
    logic [4:0]         ge;
  } slot_t;

  // Tags that travel with a pass from the band walker to resolve
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       row_end;
    logic [2:0] row;
    logic [5:0] quad;
    logic       path_ovf;
  } pass_tag_t;

  // A pass tag less its valid, for pipelines that keep the valid in reset flops
  typedef struct packed {
    logic       first;
    logic       last;
    logic       row_end;
    logic [2:0] row;
    logic [5:0] quad;
    logic       path_ovf;
  } pass_label_t;

  // One lane pass: the quad's span term and up to two cutting pieces
  typedef struct packed {
    pass_tag_t   tag;
    logic [16:0] span;
    slot_t       slot0;
    slot_t       slot1;
  } pass_t;

endpackage
