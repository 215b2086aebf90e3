module hessian_scale
  import hydra_pkg::*;
#(
  parameter int TAG_W = 32,
  parameter int MULTIPLIERS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         window_valid,
  input  logic [4:0][4:0][PIXEL_W-1:0] window,
  input  logic [TAG_W-1:0]             window_tag,
  input  kernel_t                      kernel,
  input  logic [4:0]                   norm_shift,
  input  logic                         polarity,
  output logic                         result_valid,
  output logic [TAG_W-1:0]             result_tag,
  output logic [STRENGTH_W-1:0]        result_strength,
  output logic                         result_trace_negative,
  output logic                         result_trace_positive,
  output logic [17:0]                  result_weight_sum,
  output logic signed [16:0]           result_x_sum,
  output logic signed [16:0]           result_y_sum
);

  // pipeline stages
  // stage[k] is the k-th cycle after window_valid; every register is written at one fixed stage, and
  // windows come at least PHASES cycles apart, so two windows never meet in a register.
  localparam int PHASES = 16 / MULTIPLIERS;
  localparam int GROUP = PHASES / 4;
  localparam int SPLIT = 4 * GROUP + 3;
  localparam int LAST = 4 * GROUP + 6;

  logic [LAST:1] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
      result_valid <= 1'b0;
    end else begin
      stage <= {stage[LAST-1:1], window_valid};
      result_valid <= stage[LAST];
    end
  end

  function automatic logic [PIXEL_W-1:0] pixel(input int column, input int row);
    return window[column+2][row+2];
  endfunction

  // product slots
  // take Dxx and Dyy from T = Sxx + Syy and U = Sxx - Syy, which need 11 products instead of 18;
  // slots 0 to 3 sum to Sxy, 4 to 10 to T and 12 to 15 to U; slot 11 is empty.
  function automatic logic [3:0][PIXEL_W-1:0] slot_terms(input int slot);
    logic [3:0][PIXEL_W-1:0] terms;
    terms = '0;
    case (slot)
      0, 5: terms = {pixel(1, -1), pixel(-1, 1), pixel(-1, -1), pixel(1, 1)};
      1, 9, 14: terms = {pixel(2, -1), pixel(-2, 1), pixel(-2, -1), pixel(2, 1)};
      2, 10, 15: terms = {pixel(1, -2), pixel(-1, 2), pixel(-1, -2), pixel(1, 2)};
      3, 6: terms = {pixel(2, -2), pixel(-2, 2), pixel(-2, -2), pixel(2, 2)};
      4: terms[0] = pixel(0, 0);
      7, 12: terms = {pixel(0, -1), pixel(0, 1), pixel(-1, 0), pixel(1, 0)};
      8, 13: terms = {pixel(0, -2), pixel(0, 2), pixel(-2, 0), pixel(2, 0)};
      default: terms = '0;
    endcase
    return terms;
  endfunction

  function automatic logic slot_difference(input int slot);
    return (slot <= 3) || (slot == 12) || (slot == 13);
  endfunction

  function automatic logic signed [8:0] slot_coefficient(input int slot);
    case (slot)
      0: return 9'(kernel.m11);
      1: return 9'(kernel.m21);
      2: return 9'(kernel.m12);
      3: return 9'(kernel.m22);
      4: return 9'(kernel.k00) <<< 1;
      5: return 9'(kernel.k11) <<< 1;
      6: return 9'(kernel.k22) <<< 1;
      7: return 9'(kernel.k10) + 9'(kernel.k01);
      8: return 9'(kernel.k20) + 9'(kernel.k02);
      9, 10: return 9'(kernel.k21) + 9'(kernel.k12);
      12: return 9'(kernel.k10) - 9'(kernel.k01);
      13: return 9'(kernel.k20) - 9'(kernel.k02);
      14: return 9'(kernel.k21) - 9'(kernel.k12);
      15: return 9'(kernel.k12) - 9'(kernel.k21);
      default: return '0;
    endcase
  endfunction

  // phase of the fold stage
  logic [PHASES-1:0] phase;

  assign phase[0] = ~|stage[PHASES-1:1];
  assign phase[PHASES-1:1] = stage[PHASES-1:1];

  // folded sums and their coefficients
  logic [3:0][PIXEL_W-1:0] term [MULTIPLIERS];
  logic difference [MULTIPLIERS];
  logic signed [8:0] slot_factor [MULTIPLIERS];
  logic signed [17:0] fold [MULTIPLIERS];

  always_comb begin
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      term[unit] = '0;
      difference[unit] = 1'b0;
      slot_factor[unit] = '0;
      for (int index = 0; index < PHASES; index++) begin
        if (phase[index]) begin
          term[unit] = slot_terms(index * MULTIPLIERS + unit);
          difference[unit] = slot_difference(index * MULTIPLIERS + unit);
          slot_factor[unit] = slot_coefficient(index * MULTIPLIERS + unit);
        end
      end
      if (difference[unit]) begin
        fold[unit] = 18'(term[unit][0]) + 18'(term[unit][1]) - 18'(term[unit][2]) - 18'(term[unit][3]);
      end else begin
        fold[unit] = 18'(term[unit][0]) + 18'(term[unit][1]) + 18'(term[unit][2]) + 18'(term[unit][3]);
      end
    end
  end

  logic signed [17:0] operand [MULTIPLIERS];
  logic signed [8:0] coefficient [MULTIPLIERS];
  logic signed [26:0] product [MULTIPLIERS];

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      operand[unit] <= fold[unit];
      coefficient[unit] <= slot_factor[unit];
      product[unit] <= operand[unit] * coefficient[unit];
    end
  end

  // sxy, then t, then u
  // sxy starts at 64 and t at 128, so that the later shifts round.
  logic signed [27:0] accumulate_base;
  logic signed [27:0] accumulate_sum;
  logic signed [27:0] accumulator;
  logic signed [27:0] sum_t;
  logic signed [27:0] sum_u;
  logic signed [19:0] d_xx;
  logic signed [19:0] d_yy;
  logic signed [19:0] d_xy;

  always_comb begin
    if (stage[2]) begin
      accumulate_base = 28'sd64;
    end else if (stage[GROUP+2]) begin
      accumulate_base = 28'sd128;
    end else if (stage[3*GROUP+2]) begin
      accumulate_base = '0;
    end else begin
      accumulate_base = accumulator;
    end
    accumulate_sum = accumulate_base;
    for (int unit = 0; unit < MULTIPLIERS; unit++) begin
      accumulate_sum = accumulate_sum + 28'(product[unit]);
    end
  end

  always_ff @(posedge clk) begin
    accumulator <= accumulate_sum;
    if (stage[GROUP+1]) begin
      d_xy <= 20'(accumulate_sum >>> 7);
    end
    if (stage[3*GROUP+1]) begin
      sum_t <= accumulate_sum;
    end
    if (stage[4*GROUP+1]) begin
      sum_u <= accumulate_sum;
    end
    if (stage[4*GROUP+2]) begin
      d_xx <= 20'((sum_t + sum_u) >>> 8);
      d_yy <= 20'((sum_t - sum_u) >>> 8);
    end
  end

  // determinant
  // one 20 x 11 product a cycle, Dxy x Dxy at stages 5 and 6 and Dxx x Dyy at SPLIT and SPLIT + 1,
  // which are distinct modulo PHASES; the low half of the split factor is unsigned.
  logic use_xy;
  logic use_high;
  logic signed [19:0] factor;
  logic signed [19:0] split;
  logic signed [10:0] split_part;
  logic signed [30:0] det_product;
  logic signed [40:0] det_wide;
  logic signed [40:0] det_term;
  logic signed [40:0] det;

  assign use_xy = stage[5] | stage[6];
  assign use_high = stage[6] | stage[SPLIT+1];
  assign factor = use_xy ? d_xy : d_xx;
  assign split = use_xy ? d_xy : d_yy;
  assign split_part = use_high ? {split[19], split[19:10]} : {1'b0, split[9:0]};

  always_ff @(posedge clk) begin
    det_product <= factor * split_part;
  end

  assign det_wide = 41'(det_product);
  assign det_term = (stage[7] | stage[SPLIT+2]) ? (det_wide <<< 10) : det_wide;

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      det <= -det_term;
    end else if (stage[7]) begin
      det <= det - det_term;
    end else if (stage[SPLIT+1] | stage[SPLIT+2]) begin
      det <= det + det_term;
    end
  end

  // trace sign
  logic signed [20:0] trace;
  logic trace_negative;
  logic trace_positive;

  assign trace = 21'(d_xx) + 21'(d_yy);

  always_ff @(posedge clk) begin
    if (stage[SPLIT]) begin
      trace_negative <= trace < 0;
      trace_positive <= trace > 0;
    end
  end

  // normalized strength
  logic signed [40:0] det_shifted;
  logic [STRENGTH_W-1:0] strength;

  assign det_shifted = det >>> norm_shift;

  always_comb begin
    if (det[40]) begin
      strength = '0;
    end else if (|det_shifted[40:STRENGTH_W]) begin
      strength = '1;
    end else begin
      strength = det_shifted[STRENGTH_W-1:0];
    end
  end

  // background, the lowest border pixel for bright markers and the highest for dark ones
  function automatic logic [PIXEL_W-1:0] pick(input logic [PIXEL_W-1:0] first, input logic [PIXEL_W-1:0] second);
    if ((second < first) ^ polarity) begin
      return second;
    end
    return first;
  endfunction

  logic [PIXEL_W-1:0] border [16];
  logic [PIXEL_W-1:0] border_half [8];
  logic [PIXEL_W-1:0] border_best [4];
  logic [PIXEL_W-1:0] border_pair [2];
  logic [PIXEL_W-1:0] background;

  always_comb begin
    for (int row = -2; row <= 2; row++) begin
      border[row+2] = pixel(-2, row);
      border[row+7] = pixel(2, row);
    end
    for (int column = -1; column <= 1; column++) begin
      border[column+11] = pixel(column, -2);
      border[column+14] = pixel(column, 2);
    end
    for (int index = 0; index < 8; index++) begin
      border_half[index] = pick(border[2*index], border[2*index+1]);
    end
    for (int index = 0; index < 2; index++) begin
      border_pair[index] = pick(border_best[2*index], border_best[2*index+1]);
    end
  end

  logic border_clk;
  logic background_clk;

  clock_gate u_border_gate (
    .clk       (clk),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (border_clk)
  );

  always_ff @(posedge border_clk) begin
    for (int index = 0; index < 4; index++) begin
      border_best[index] <= pick(border_half[2*index], border_half[2*index+1]);
    end
  end

  clock_gate u_background_gate (
    .clk       (clk),
    .enable    (stage[1]),
    .scan_en   (scan_en),
    .gated_clk (background_clk)
  );

  always_ff @(posedge background_clk) begin
    background <= pick(border_pair[0], border_pair[1]);
  end

  // centroid weights of the inner 3 x 3, indexed 3 (i + 1) + (j + 1)
  logic weight_clk;
  logic [PIXEL_W-1:0] weight [9];
  logic [PIXEL_W:0] contrast [9];

  always_comb begin
    for (int column = -1; column <= 1; column++) begin
      for (int row = -1; row <= 1; row++) begin
        if (polarity) begin
          contrast[3*column+row+4] = {1'b0, background} - {1'b0, pixel(column, row)};
        end else begin
          contrast[3*column+row+4] = {1'b0, pixel(column, row)} - {1'b0, background};
        end
      end
    end
  end

  clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (stage[2]),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int index = 0; index < 9; index++) begin
      weight[index] <= contrast[index][PIXEL_W] ? '0 : contrast[index][PIXEL_W-1:0];
    end
  end

  logic sum_clk;
  logic [17:0] weight_sum;
  logic signed [16:0] x_sum;
  logic signed [16:0] y_sum;

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (stage[4*GROUP+2]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    weight_sum <= 18'(weight[0]) + 18'(weight[1]) + 18'(weight[2]) + 18'(weight[3]) + 18'(weight[4])
                + 18'(weight[5]) + 18'(weight[6]) + 18'(weight[7]) + 18'(weight[8]);
    x_sum <= 17'(weight[6]) + 17'(weight[7]) + 17'(weight[8]) - 17'(weight[0]) - 17'(weight[1]) - 17'(weight[2]);
    y_sum <= 17'(weight[2]) + 17'(weight[5]) + 17'(weight[8]) - 17'(weight[0]) - 17'(weight[3]) - 17'(weight[6]);
  end

  // position and flags, carried to the result
  logic tag_first_clk;
  logic tag_second_clk;
  logic [TAG_W-1:0] tag_first;
  logic [TAG_W-1:0] tag_second;

  clock_gate u_tag_first_gate (
    .clk       (clk),
    .enable    (stage[3]),
    .scan_en   (scan_en),
    .gated_clk (tag_first_clk)
  );

  always_ff @(posedge tag_first_clk) begin
    tag_first <= window_tag;
  end

  clock_gate u_tag_second_gate (
    .clk       (clk),
    .enable    (stage[SPLIT]),
    .scan_en   (scan_en),
    .gated_clk (tag_second_clk)
  );

  always_ff @(posedge tag_second_clk) begin
    tag_second <= tag_first;
  end

  // result
  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (stage[LAST]),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_tag <= tag_second;
    result_strength <= strength;
    result_trace_negative <= trace_negative;
    result_trace_positive <= trace_positive;
    result_weight_sum <= weight_sum;
    result_x_sum <= x_sum;
    result_y_sum <= y_sum;
  end

endmodule
