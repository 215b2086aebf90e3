package hydra_pkg;

  localparam int PIXEL_W = 14;
  localparam int DIM_W = 12;
  localparam int COORD_W = 15;
  localparam int STRENGTH_W = 24;
  localparam int COST_W = 16;
  localparam int LENGTH_W = 16;
  localparam int ANGLE_W = 12;
  localparam int PEAKS = 32;
  localparam int PAIRS = 32;
  localparam int REGION_COLS = 128;
  localparam int REGION_ROWS = 64;
  localparam int FIFO_DEPTH = 128;

  // one kernel set, raw signed q1.7 bytes
  typedef struct packed {
    logic signed [7:0] k00;
    logic signed [7:0] k10;
    logic signed [7:0] k20;
    logic signed [7:0] k01;
    logic signed [7:0] k11;
    logic signed [7:0] k21;
    logic signed [7:0] k02;
    logic signed [7:0] k12;
    logic signed [7:0] k22;
    logic signed [7:0] m11;
    logic signed [7:0] m21;
    logic signed [7:0] m12;
    logic signed [7:0] m22;
  } kernel_t;

  // settings copied at a frame's tuser
  typedef struct packed {
    logic enable;
    logic polarity;
    logic [DIM_W-1:0] width;
    logic [DIM_W-1:0] height;
    logic [STRENGTH_W-1:0] threshold;
    logic [7:0] nms_radius;
    logic [4:0] norm_shift_full;
    logic [4:0] norm_shift_half;
    kernel_t kernel_full;
    kernel_t kernel_half;
  } frame_cfg_t;

  // settings copied when the back end starts
  typedef struct packed {
    logic first_of_plane;
    logic [7:0] excl_radius;
    logic [DIM_W-1:0] spacing_min;
    logic [DIM_W-1:0] spacing_max;
    logic [7:0] weight_disp;
    logic [7:0] weight_len;
    logic [7:0] weight_angle;
    logic [COST_W-1:0] miss_cost;
    logic [7:0] avg_weight;
    logic [19:0] upstream_timeout;
    logic [31:4] frame_base;
    logic [15:4] frame_stride;
    logic [31:8] region_base;
    logic [DIM_W-1:0] width;
    logic [DIM_W-1:0] height;
  } back_cfg_t;

  typedef struct packed {
    logic [COORD_W-1:0] x;
    logic [COORD_W-1:0] y;
  } point_t;

  // one row of the pair table, and the tracker's best pair
  typedef struct packed {
    point_t a;
    point_t b;
    logic [LENGTH_W-1:0] length;
    logic [ANGLE_W-1:0] angle;
  } pair_t;

endpackage
