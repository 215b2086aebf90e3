module axis_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [15:0] delta,
  input  logic [15:0]        length,
  output logic               done,
  output logic signed [15:0] quotient
);

  logic signed [31:0] numerator;
  logic [30:0]        magnitude;
  logic               busy;
  logic [3:0]         step;
  logic               negative;
  logic [15:0]        length_copy;
  logic [16:0]        remainder;
  logic [14:0]        bits;
  logic [17:0]        trial;
  logic               fits;

  // floor((2 delta 16384 + length) / (2 length)); a negative numerator divides as its complement
  assign numerator = $signed({delta, 15'd0}) + $signed({16'd0, length});
  assign magnitude = numerator[31] ? ~numerator[30:0] : numerator[30:0];

  assign trial = {remainder, bits[14]};
  assign fits = trial >= {1'b0, length_copy, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'd14) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // one quotient bit a cycle, shifted in where the dividend bits leave
  always_ff @(posedge clk) begin
    if (start) begin
      negative <= numerator[31];
      length_copy <= length;
      remainder <= {1'b0, magnitude[30:15]};
      bits <= magnitude[14:0];
    end else if (busy) begin
      remainder <= fits ? 17'(trial - {1'b0, length_copy, 1'b0}) : trial[16:0];
      bits <= {bits[13:0], fits};
    end
  end

  assign quotient = negative ? ~$signed({1'b0, bits}) : $signed({1'b0, bits});

endmodule
