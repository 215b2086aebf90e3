module fakeram_256x128 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [7:0]     addr_in,
  input  logic [127:0]   wd_in,
  output logic [127:0]   rd_out
);

  logic [127:0] memory [256];

  // power-up contents are undefined, so start from random data
  initial begin
    for (int word = 0; word < 256; word++) begin
      for (int part = 0; part < 4; part++) begin
        memory[word][32*part +: 32] = $urandom;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
