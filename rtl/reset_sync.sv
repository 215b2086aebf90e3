module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic gate_n,
  output logic rst_n
);

  logic [1:0] clear_q;
  logic [1:0] domain_q;

  // port gate: clear at once, release on the clock
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      clear_q <= '0;
    end else begin
      clear_q <= {clear_q[0], 1'b1};
    end
  end

  // domain reset: both edges taken on the clock, so no register sees an assertion part-way through an update
  always_ff @(posedge clk) begin
    domain_q <= {domain_q[0], rst_in_n};
  end

  // test mode holds the port gate open, so the raw input reaches no logic but the two synchronizers
  assign gate_n = clear_q[1] | test_mode;
  assign rst_n = domain_q[1];

endmodule
