module tracker_lane
  import hydra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] weight_disp,
  input  logic [7:0] weight_len,
  input  logic [7:0] weight_angle,
  input  pair_t pair,
  input  logic load_pair,
  input  logic load_shift,
  input  logic load_cost,
  input  logic invalidate,
  input  logic [COST_W-1:0] cost_in,
  input  logic shift_valid,
  input  pair_t shift_hypothesis,
  input  logic [COST_W-1:0] shift_cost,
  output logic hypothesis_valid,
  output pair_t hypothesis,
  output logic [COST_W-1:0] hypothesis_cost,
  output logic [COST_W-1:0] score
);

  // hypothesis
  logic hypothesis_clk;
  logic cost_clk;

  always_ff @(posedge clk)
    if (!rst_n)
      hypothesis_valid <= 1'b0;
    else if (invalidate)
      hypothesis_valid <= 1'b0;
    else if (load_pair)
      hypothesis_valid <= 1'b1;
    else if (load_shift)
      hypothesis_valid <= shift_valid;

  clock_gate u_hypothesis_gate (
    .clk(clk),
    .enable(load_pair || load_shift),
    .scan_en(scan_en),
    .gated_clk(hypothesis_clk)
  );

  clock_gate u_cost_gate (
    .clk(clk),
    .enable(load_pair || load_shift || load_cost),
    .scan_en(scan_en),
    .gated_clk(cost_clk)
  );

  always_ff @(posedge hypothesis_clk)
    if (load_shift)
      hypothesis <= shift_hypothesis;
    else
      hypothesis <= pair;

  always_ff @(posedge cost_clk)
    if (load_shift)
      hypothesis_cost <= shift_cost;
    else
      hypothesis_cost <= cost_in;

  // distances; a magnitude is the ones' complement of a negative difference plus its sign, added in the sum
  function automatic logic [COORD_W:0] difference(input logic [COORD_W-1:0] left, input logic [COORD_W-1:0] right);
    return {1'b0, left} - {1'b0, right};
  endfunction

  logic [3:0][COORD_W:0] marker_difference;
  logic [COORD_W+1:0] distance_sum;
  logic [LENGTH_W-1:0] length_difference;
  logic [ANGLE_W-1:0] angle_difference;

  assign marker_difference[0] = difference(pair.a.x, hypothesis.a.x);
  assign marker_difference[1] = difference(pair.a.y, hypothesis.a.y);
  assign marker_difference[2] = difference(pair.b.x, hypothesis.b.x);
  assign marker_difference[3] = difference(pair.b.y, hypothesis.b.y);
  assign length_difference = pair.length >= hypothesis.length ? pair.length - hypothesis.length : hypothesis.length - pair.length;
  assign angle_difference = pair.angle - hypothesis.angle;

  always_comb begin
    distance_sum = '0;
    for (int term = 0; term < 4; term++) begin
      distance_sum = distance_sum + (COORD_W+2)'(marker_difference[term][COORD_W-1:0] ^ {COORD_W{marker_difference[term][COORD_W]}});
      distance_sum = distance_sum + (COORD_W+2)'(marker_difference[term][COORD_W]);
    end
  end

  logic [12:0] disp;
  logic [11:0] dlen;
  logic [11:0] dang;

  always_ff @(posedge clk) begin
    disp <= 13'(distance_sum >> 4);
    dlen <= 12'(length_difference >> 4);
    if (angle_difference[ANGLE_W-1])
      dang <= 12'd0 - angle_difference;
    else
      dang <= angle_difference;
  end

  // weighted cost in two stages; a part of 65536 or more keeps only that fact in its top bit, which is enough to saturate the sum
  logic [20:0] product_disp;
  logic [19:0] product_length;
  logic [19:0] product_angle;
  logic [21:0] part_disp;
  logic [20:0] part_rest;
  logic [16:0] held_disp;
  logic [16:0] held_rest;
  logic [17:0] total;

  assign product_disp = weight_disp * disp;
  assign product_length = weight_len * dlen;
  assign product_angle = weight_angle * dang;
  assign part_disp = 22'(hypothesis_cost) + 22'(product_disp);
  assign part_rest = 21'(product_length) + 21'(product_angle);

  always_ff @(posedge clk) begin
    held_disp <= {part_disp[21:16] != 6'd0, part_disp[15:0]};
    held_rest <= {part_rest[20:16] != 5'd0, part_rest[15:0]};
  end

  assign total = 18'(held_disp) + 18'(held_rest);

  always_ff @(posedge clk)
    score <= total[17:16] != 2'd0 ? 16'hFFFF : total[15:0];

endmodule
