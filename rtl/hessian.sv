module hessian
  import hydra_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  frame_cfg_t                   frame_cfg,
  input  logic                         full_window_valid,
  input  logic [4:0][4:0][PIXEL_W-1:0] full_window,
  input  point_t                       full_centre,
  input  logic                         full_candidate,
  input  logic                         full_first,
  input  logic                         half_window_valid,
  input  logic [4:0][4:0][PIXEL_W-1:0] half_window,
  input  point_t                       half_centre,
  input  logic                         half_candidate,
  input  logic                         half_last,
  output logic                         candidate_valid,
  output logic                         candidate_clear,
  output logic                         candidate_last,
  output logic                         candidate_scale,
  output point_t                       candidate_point,
  output logic [STRENGTH_W-1:0]        candidate_strength,
  output logic                         candidate_trace_negative,
  output logic                         candidate_trace_positive,
  output logic [17:0]                  candidate_weight_sum,
  output logic signed [16:0]           candidate_x_sum,
  output logic signed [16:0]           candidate_y_sum
);

  localparam int TAG_W = 2 * COORD_W + 2;

  // frame settings
  // take them with the first window of a processed frame, because the last windows of a frame are
  // still in the filters when the next frame's tuser replaces the shadow registers.
  logic settings_clk;
  kernel_t kernel_full;
  kernel_t kernel_half;
  logic [4:0] norm_shift_full;
  logic [4:0] norm_shift_half;
  logic polarity;

  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (full_window_valid & full_first),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    kernel_full <= frame_cfg.kernel_full;
    kernel_half <= frame_cfg.kernel_half;
    norm_shift_full <= frame_cfg.norm_shift_full;
    norm_shift_half <= frame_cfg.norm_shift_half;
    polarity <= frame_cfg.polarity;
  end

  // the two scales
  logic full_valid;
  logic [TAG_W-1:0] full_tag;
  logic [STRENGTH_W-1:0] full_strength;
  logic full_trace_negative;
  logic full_trace_positive;
  logic [17:0] full_weight_sum;
  logic signed [16:0] full_x_sum;
  logic signed [16:0] full_y_sum;

  hessian_scale #(
    .TAG_W       (TAG_W),
    .MULTIPLIERS (4)
  ) u_full (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .window_valid          (full_window_valid),
    .window                (full_window),
    .window_tag            ({full_first, full_candidate, full_centre}),
    .kernel                (kernel_full),
    .norm_shift            (norm_shift_full),
    .polarity              (polarity),
    .result_valid          (full_valid),
    .result_tag            (full_tag),
    .result_strength       (full_strength),
    .result_trace_negative (full_trace_negative),
    .result_trace_positive (full_trace_positive),
    .result_weight_sum     (full_weight_sum),
    .result_x_sum          (full_x_sum),
    .result_y_sum          (full_y_sum)
  );

  logic half_valid;
  logic [TAG_W-1:0] half_tag;
  logic [STRENGTH_W-1:0] half_strength;
  logic half_trace_negative;
  logic half_trace_positive;
  logic [17:0] half_weight_sum;
  logic signed [16:0] half_x_sum;
  logic signed [16:0] half_y_sum;

  hessian_scale #(
    .TAG_W       (TAG_W),
    .MULTIPLIERS (2)
  ) u_half (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .window_valid          (half_window_valid),
    .window                (half_window),
    .window_tag            ({half_last, half_candidate, half_centre}),
    .kernel                (kernel_half),
    .norm_shift            (norm_shift_half),
    .polarity              (polarity),
    .result_valid          (half_valid),
    .result_tag            (half_tag),
    .result_strength       (half_strength),
    .result_trace_negative (half_trace_negative),
    .result_trace_positive (half_trace_positive),
    .result_weight_sum     (half_weight_sum),
    .result_x_sum          (half_x_sum),
    .result_y_sum          (half_y_sum)
  );

  // merge in pixel order
  // the full-resolution result is taken three cycles late, two cycles before the half-resolution
  // result of its pixel, so that every candidate gets two cycles of the peak list.
  logic [3:1] full_delay;
  logic full_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_delay <= '0;
    end else begin
      full_delay <= {full_delay[2:1], full_valid};
    end
  end

  assign full_turn = full_delay[3];

  always_comb begin
    if (full_turn) begin
      candidate_valid = full_tag[TAG_W-2];
      candidate_clear = full_tag[TAG_W-1];
      candidate_last = 1'b0;
      candidate_scale = 1'b0;
      candidate_point = full_tag[2*COORD_W-1:0];
      candidate_strength = full_strength;
      candidate_trace_negative = full_trace_negative;
      candidate_trace_positive = full_trace_positive;
      candidate_weight_sum = full_weight_sum;
      candidate_x_sum = full_x_sum;
      candidate_y_sum = full_y_sum;
    end else begin
      candidate_valid = half_valid & half_tag[TAG_W-2];
      candidate_clear = 1'b0;
      candidate_last = half_valid & half_tag[TAG_W-1];
      candidate_scale = 1'b1;
      candidate_point = half_tag[2*COORD_W-1:0];
      candidate_strength = half_strength;
      candidate_trace_negative = half_trace_negative;
      candidate_trace_positive = half_trace_positive;
      candidate_weight_sum = half_weight_sum;
      candidate_x_sum = half_x_sum;
      candidate_y_sum = half_y_sum;
    end
  end

  // checks, from the first reset on, since the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_slots_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(full_turn && half_valid));

endmodule
