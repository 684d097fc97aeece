package srlr_pkg;

  // pixel and intermediate widths
  localparam int PIXEL_BITS = 10;
  localparam int HSUM_BITS  = 15;
  localparam int TILE_EDGES = 7;

  // fixed pipeline latencies, in clk cycles from a unit's registered input to its registered output
  localparam int UPSCALE_LATENCY  = 4;
  localparam int WIENER_V_LATENCY = 4;
  localparam int SGR_LATENCY      = 19;

  // one plane bank of the frame configuration
  typedef struct packed {
    logic [12:0] src_width;
    logic [12:0] dst_width;
    logic [12:0] plane_h;
    logic [14:0] step;
    logic [14:0] init_pos;
    logic [3:0]  unit_size;
    logic [6:0]  stripe_height;
    logic [6:0]  stripe_offset;
    logic [2:0]  tile_count;
    logic [TILE_EDGES-1:0][12:0] tile_edge;
  } plane_cfg_t;

  // the whole configuration, as committed over AHB and taken by the core at a frame start
  typedef struct packed {
    logic       bits10;
    plane_cfg_t luma;
    plane_cfg_t chroma;
  } frame_cfg_t;

  // status carried from the core back to the register file
  typedef struct packed {
    logic        busy;
    logic [15:0] slice_count;
    logic        stream_error;
    logic        param_error;
    logic        order_error;
  } core_status_t;

endpackage
