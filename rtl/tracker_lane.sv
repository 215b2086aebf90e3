module tracker_lane
  import hydra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] weight_disp,
  input  logic [7:0] weight_len,
  input  logic [7:0] weight_angle,
  input  logic [9:0] triple_disp,
  input  logic [9:0] triple_len,
  input  logic [9:0] triple_angle,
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

  // weighted cost: the products and the cost are reduced to a row of sums and a row of carries, which
  // are registered and then added, so that neither stage holds a whole multiplier
  localparam int SUM_W = 23;
  localparam int ROWS = 20;

  logic [ROWS-1:0][SUM_W-1:0] rows;
  logic [1:0][SUM_W-1:0] reduced;
  logic [1:0][SUM_W-1:0] reduced_q;
  logic [SUM_W-1:0] total;

  // one row for each base-4 digit of a distance, which picks none, one, two or three times its weight
  function automatic logic [SUM_W-1:0] multiple(input logic [1:0] digit, input logic [7:0] weight, input logic [9:0] triple);
    case (digit)
      2'd1: return SUM_W'(weight);
      2'd2: return SUM_W'(weight) << 1;
      2'd3: return SUM_W'(triple);
      default: return '0;
    endcase
  endfunction

  always_comb begin
    for (int k = 0; k < 7; k++)
      rows[k] = multiple(2'(disp >> 2*k), weight_disp, triple_disp) << 2*k;
    for (int k = 0; k < 6; k++) begin
      rows[7+k] = multiple(dlen[2*k+:2], weight_len, triple_len) << 2*k;
      rows[13+k] = multiple(dang[2*k+:2], weight_angle, triple_angle) << 2*k;
    end
    rows[19] = SUM_W'(hypothesis_cost);
  end

  // three rows to two at each level, 20 rows in seven levels; the sum stays below 2**23, so carries out of the top bit are dropped
  always_comb begin
    logic [ROWS-1:0][SUM_W-1:0] level;
    logic [ROWS-1:0][SUM_W-1:0] next;
    int count;
    int kept;
    level = rows;
    count = ROWS;
    for (int step = 0; step < 7; step++) begin
      next = '0;
      kept = 0;
      for (int group = 0; group < ROWS / 3; group++)
        if (3 * group + 2 < count) begin
          next[kept] = level[3*group] ^ level[3*group+1] ^ level[3*group+2];
          next[kept+1] = (level[3*group] & level[3*group+1] | level[3*group] & level[3*group+2] | level[3*group+1] & level[3*group+2]) << 1;
          kept = kept + 2;
        end
      for (int row = 0; row < ROWS; row++)
        if (row >= 3 * (count / 3) && row < count) begin
          next[kept] = level[row];
          kept = kept + 1;
        end
      level = next;
      count = kept;
    end
    reduced = {level[1], level[0]};
  end

  always_ff @(posedge clk)
    reduced_q <= reduced;

  assign total = reduced_q[0] + reduced_q[1];

  always_ff @(posedge clk)
    score <= total[SUM_W-1:16] != '0 ? 16'hFFFF : total[15:0];

endmodule
