module length_angle
  import hydra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic signed [15:0] dx,
  input  logic signed [15:0] dy,
  input  logic [31:0] square,
  output logic done,
  output logic [LENGTH_W-1:0] length,
  output logic [ANGLE_W-1:0] angle
);

  localparam int STEPS = 16;
  localparam int ANGLE_STEPS = 11;

  logic busy;
  logic [3:0] step;

  // step counter
  always_ff @(posedge clk)
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 4'(STEPS - 1);
      if (start)
        busy <= 1'b1;
      else if (step == 4'(STEPS - 1))
        busy <= 1'b0;
    end

  always_ff @(posedge clk)
    if (start)
      step <= '0;
    else if (busy)
      step <= step + 4'd1;

  // square root, one result bit a step
  logic [31:0] radicand;
  logic [16:0] remainder;
  logic [18:0] remainder_shifted;
  logic [18:0] trial;
  logic [16:0] difference;

  assign remainder_shifted = {remainder, radicand[31:30]};
  assign trial = {1'b0, length, 2'b01};
  assign difference = 17'(remainder_shifted - trial);

  always_ff @(posedge clk)
    if (start) begin
      radicand <= square;
      remainder <= '0;
      length <= '0;
    end else if (busy) begin
      radicand <= {radicand[29:0], 2'b00};
      if (remainder_shifted >= trial) begin
        remainder <= difference;
        length <= {length[LENGTH_W-2:0], 1'b1};
      end else begin
        remainder <= remainder_shifted[16:0];
        length <= {length[LENGTH_W-2:0], 1'b0};
      end
    end

  // vectoring steps
  logic signed [17:0] vector_x;
  logic signed [17:0] vector_y;
  logic signed [17:0] shifted_x;
  logic signed [17:0] shifted_y;
  logic [ANGLE_W-1:0] step_angle;

  assign shifted_x = vector_x >>> step;
  assign shifted_y = vector_y >>> step;

  always_comb
    case (step)
      4'd0: step_angle = 12'd512;
      4'd1: step_angle = 12'd302;
      4'd2: step_angle = 12'd160;
      4'd3: step_angle = 12'd81;
      4'd4: step_angle = 12'd41;
      4'd5: step_angle = 12'd20;
      4'd6: step_angle = 12'd10;
      4'd7: step_angle = 12'd5;
      4'd8: step_angle = 12'd3;
      default: step_angle = 12'd1;
    endcase

  always_ff @(posedge clk)
    if (start) begin
      if (dx < 0) begin
        vector_x <= -18'(dx);
        vector_y <= -18'(dy);
        angle <= 12'd2048;
      end else begin
        vector_x <= 18'(dx);
        vector_y <= 18'(dy);
        angle <= 12'd0;
      end
    end else if (busy && step < 4'(ANGLE_STEPS)) begin
      if (!vector_y[17]) begin
        vector_x <= vector_x + shifted_y;
        vector_y <= vector_y - shifted_x;
        angle <= angle + step_angle;
      end else begin
        vector_x <= vector_x - shifted_y;
        vector_y <= vector_y + shifted_x;
        angle <= angle - step_angle;
      end
    end

endmodule
