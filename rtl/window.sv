module window
  import hydra_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         full_column_valid,
  input  logic [4:0][PIXEL_W-1:0]      full_column,
  input  logic [DIM_W-1:0]             full_column_x,
  input  logic [DIM_W-1:0]             full_column_y,
  input  logic                         full_column_first,
  input  logic                         half_column_valid,
  input  logic [4:0][PIXEL_W-1:0]      half_column,
  input  logic [DIM_W-1:0]             half_column_x,
  input  logic [DIM_W-1:0]             half_column_y,
  input  logic                         half_column_last,
  output logic                         full_window_valid,
  output logic [4:0][4:0][PIXEL_W-1:0] full_window,
  output point_t                       full_centre,
  output logic                         full_candidate,
  output logic                         full_first,
  output logic                         half_window_valid,
  output logic [4:0][4:0][PIXEL_W-1:0] half_window,
  output point_t                       half_centre,
  output logic                         half_candidate,
  output logic                         half_last
);

  // windows are indexed [column][row], column 4 holding the newest pixels and row 4 the current row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_window_valid <= 1'b0;
      half_window_valid <= 1'b0;
    end else begin
      full_window_valid <= full_column_valid;
      half_window_valid <= half_column_valid;
    end
  end

  // full resolution
  logic full_clk;
  logic [10:0] full_centre_x;
  logic [10:0] full_centre_y;

  assign full_centre_x = 11'(full_column_x - DIM_W'(2));
  assign full_centre_y = 11'(full_column_y - DIM_W'(2));

  clock_gate u_full_gate (
    .clk       (clk),
    .enable    (full_column_valid),
    .scan_en   (scan_en),
    .gated_clk (full_clk)
  );

  always_ff @(posedge full_clk) begin
    for (int column = 0; column < 4; column++) begin
      full_window[column] <= full_window[column+1];
    end
    full_window[4] <= full_column;
    full_centre.x <= {full_centre_x, 4'b0000};
    full_centre.y <= {full_centre_y, 4'b0000};
    full_candidate <= (full_column_x >= DIM_W'(4)) & (full_column_y >= DIM_W'(4));
    full_first <= full_column_first;
  end

  // half resolution, centres at the middle of the averaged 2 x 2 block
  logic half_clk;
  logic [9:0] half_centre_x;
  logic [9:0] half_centre_y;

  assign half_centre_x = 10'(half_column_x - DIM_W'(2));
  assign half_centre_y = 10'(half_column_y - DIM_W'(2));

  clock_gate u_half_gate (
    .clk       (clk),
    .enable    (half_column_valid),
    .scan_en   (scan_en),
    .gated_clk (half_clk)
  );

  always_ff @(posedge half_clk) begin
    for (int column = 0; column < 4; column++) begin
      half_window[column] <= half_window[column+1];
    end
    half_window[4] <= half_column;
    half_centre.x <= {half_centre_x, 5'b01000};
    half_centre.y <= {half_centre_y, 5'b01000};
    half_candidate <= (half_column_x >= DIM_W'(4)) & (half_column_y >= DIM_W'(4));
    half_last <= half_column_last;
  end

endmodule
