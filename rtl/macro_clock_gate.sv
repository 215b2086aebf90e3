module macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // drives one macro clock pin and nothing else, so it is sized for the pin's 25 fF
  ICGx8DC_ASAP7_75t_L u_icg (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
