module centroid_divider (
  input  logic        clk,
  input  logic        load,
  input  logic        advance,
  input  logic [24:0] numerator,
  input  logic [18:0] denominator,
  output logic [6:0]  quotient
);

  // restoring division, one quotient bit a cycle from bit 6 down
  logic [24:0] remainder;
  logic [24:0] divisor;
  logic [25:0] difference;

  assign difference = {1'b0, remainder} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= numerator;
      divisor <= {denominator, 6'b000000};
      quotient <= '0;
    end else if (advance) begin
      if (!difference[25]) begin
        remainder <= difference[24:0];
      end
      divisor <= divisor >> 1;
      quotient <= {quotient[5:0], ~difference[25]};
    end
  end

endmodule
