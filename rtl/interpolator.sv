module interpolator #(
  parameter int WIDTH = 14,
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [7:0]       in_f,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_value,
  output logic [TAG_W-1:0] out_tag
);

  localparam logic signed [WIDTH+9:0] HALF = 128;

  logic                    diff_valid;
  logic signed [WIDTH:0]   diff;
  logic [WIDTH-1:0]        diff_a;
  logic [7:0]              diff_f;
  logic [TAG_W-1:0]        diff_tag;

  logic                    product_valid;
  logic signed [WIDTH+9:0] product;
  logic [WIDTH-1:0]        product_a;
  logic [TAG_W-1:0]        product_tag;

  // difference
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    diff <= $signed({1'b0, in_b}) - $signed({1'b0, in_a});
    diff_a <= in_a;
    diff_f <= in_f;
    diff_tag <= in_tag;
  end

  // product
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= diff_valid;
    end
  end

  always_ff @(posedge clk) begin
    product <= $signed({1'b0, diff_f}) * diff;
    product_a <= diff_a;
    product_tag <= diff_tag;
  end

  // rounded sum
  // a + ((f (b - a) + 128) >> 8) lies between a and b, so it needs no saturation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_value <= product_a + WIDTH'((product + HALF) >>> 8);
    out_tag <= product_tag;
  end

endmodule
