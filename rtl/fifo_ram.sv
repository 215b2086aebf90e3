module fifo_ram (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        scan_en,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  // each port's clock pin toggles only in the cycles that select that port
  logic macro_wclk;
  logic macro_rclk;

  macro_clock_gate u_write_clock_gate (
    .clk       (wclk),
    .enable    (wen_in),
    .scan_en   (scan_en),
    .gated_clk (macro_wclk)
  );

  macro_clock_gate u_read_clock_gate (
    .clk       (rclk),
    .enable    (ren_in),
    .scan_en   (scan_en),
    .gated_clk (macro_rclk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_wclk),
    .rclk      (macro_rclk),
    .wen_in    (wen_in),
    .ren_in    (ren_in),
    .waddr_in  (waddr_in),
    .raddr_in  (raddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .rdata_out (rdata_out)
  );

endmodule
