module line_buffer
  import hydra_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    pix_valid,
  input  logic [PIXEL_W-1:0]      pix_data,
  input  logic                    pix_first,
  input  frame_cfg_t              frame_cfg,
  input  logic                    peaks_busy,
  output logic                    frame_end,
  output logic                    frame_processed,
  output logic                    ev_abort,
  output logic                    full_column_valid,
  output logic [4:0][PIXEL_W-1:0] full_column,
  output logic [DIM_W-1:0]        full_column_x,
  output logic [DIM_W-1:0]        full_column_y,
  output logic                    full_column_first,
  output logic                    half_column_valid,
  output logic [4:0][PIXEL_W-1:0] half_column,
  output logic [DIM_W-1:0]        half_column_x,
  output logic [DIM_W-1:0]        half_column_y,
  output logic                    half_column_last
);

  // pixel position
  logic start;
  logic advance;
  logic beat;
  logic open;
  logic [DIM_W-1:0] x;
  logic [DIM_W-1:0] y;
  logic x_end;
  logic y_end;
  logic [DIM_W-1:0] next_x;
  logic [DIM_W-1:0] next_y;
  logic next_x_end;
  logic next_y_end;
  logic next_last;

  assign start = pix_valid & pix_first;
  assign advance = pix_valid & ~pix_first & open;
  assign beat = start | advance;

  always_comb begin
    next_x = x + 1'b1;
    next_y = y;
    next_x_end = (x == frame_cfg.width - DIM_W'(2));
    next_y_end = y_end;
    if (x_end) begin
      next_x = '0;
      next_y = y + 1'b1;
      next_x_end = 1'b0;
      next_y_end = (y == frame_cfg.height - DIM_W'(2));
    end
    if (pix_first) begin
      next_x = '0;
      next_y = '0;
      next_x_end = 1'b0;
      next_y_end = 1'b0;
    end
  end

  assign next_last = next_x_end & next_y_end;

  // input stage, one cycle after the pins
  logic s0_valid;
  logic s0_first;
  logic s0_last;
  logic [PIXEL_W-1:0] s0_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      s0_valid <= 1'b0;
      ev_abort <= 1'b0;
    end else begin
      if (beat) begin
        open <= ~next_last;
      end
      s0_valid <= beat;
      ev_abort <= start & open;
    end
  end

  always_ff @(posedge clk) begin
    if (beat) begin
      x <= next_x;
      y <= next_y;
      x_end <= next_x_end;
      y_end <= next_y_end;
      s0_first <= pix_first;
      s0_last <= next_last;
      s0_data <= pix_data;
    end
  end

  // frame events
  // sample enable and peaks_busy in the input stage, the first cycle in which the shadow copy taken
  // with the tuser beat is visible.
  logic enabled;
  logic processed;
  logic s0_processed;
  logic s0_go;

  assign s0_processed = s0_first ? (frame_cfg.enable & ~peaks_busy) : processed;
  assign s0_go = s0_valid & s0_processed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      processed <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      if (s0_valid & s0_first) begin
        enabled <= frame_cfg.enable;
        processed <= frame_cfg.enable & ~peaks_busy;
      end
      frame_end <= s0_valid & s0_last & enabled;
    end
  end

  assign frame_processed = processed;

  logic [3:1] go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go <= '0;
    end else begin
      go <= {go[2:1], s0_go};
    end
  end

  // full-resolution line memories
  // row y lives in memory y mod 4; a word of eight pixels is read at the group's first pixel, before
  // the group's last pixel overwrites row y - 4 in the same word.
  logic read_full;
  logic write_full;
  logic [3:0] full_ce;
  logic [3:0] full_we;
  logic [7:0] full_addr;
  logic full_read;
  logic full_capture;

  assign read_full = (start | (advance & processed)) & (next_x[2:0] == 3'd0);
  assign write_full = s0_go & (x[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_ce <= '0;
      full_we <= '0;
      full_read <= 1'b0;
      full_capture <= 1'b0;
    end else begin
      full_ce <= {4{read_full}} | ({3'b000, write_full} << y[1:0]);
      full_we <= {3'b000, write_full} << y[1:0];
      full_read <= read_full;
      full_capture <= full_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_full) begin
      full_addr <= next_x[10:3];
    end else if (write_full) begin
      full_addr <= x[10:3];
    end
  end

  logic [6:0][PIXEL_W-1:0] full_word;
  logic [127:0] full_write_data;

  for (genvar slot = 0; slot < 7; slot++) begin : g_full_word
    logic word_clk;

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (s0_go & (x[2:0] == 3'(slot))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    logic [PIXEL_W-1:0] word;

    always_ff @(posedge word_clk) begin
      word <= s0_data;
    end

    assign full_word[slot] = word;
  end

  always_comb begin
    full_write_data = '0;
    for (int slot = 0; slot < 7; slot++) begin
      full_write_data[16*slot +: PIXEL_W] = full_word[slot];
    end
    full_write_data[16*7 +: PIXEL_W] = s0_data;
  end

  logic [3:0][127:0] full_read_data;

  lb_ram u_full_ram_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (full_ce[0]),
    .we_in   (full_we[0]),
    .addr_in (full_addr),
    .wd_in   (full_write_data),
    .rd_out  (full_read_data[0])
  );

  lb_ram u_full_ram_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (full_ce[1]),
    .we_in   (full_we[1]),
    .addr_in (full_addr),
    .wd_in   (full_write_data),
    .rd_out  (full_read_data[1])
  );

  lb_ram u_full_ram_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (full_ce[2]),
    .we_in   (full_we[2]),
    .addr_in (full_addr),
    .wd_in   (full_write_data),
    .rd_out  (full_read_data[2])
  );

  lb_ram u_full_ram_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (full_ce[3]),
    .we_in   (full_we[3]),
    .addr_in (full_addr),
    .wd_in   (full_write_data),
    .rd_out  (full_read_data[3])
  );

  // rows above, registered from the memories
  logic full_capture_clk;
  logic [3:0][7:0][PIXEL_W-1:0] full_above;

  clock_gate u_full_capture_gate (
    .clk       (clk),
    .enable    (full_capture),
    .scan_en   (scan_en),
    .gated_clk (full_capture_clk)
  );

  always_ff @(posedge full_capture_clk) begin
    for (int memory = 0; memory < 4; memory++) begin
      for (int slot = 0; slot < 8; slot++) begin
        full_above[memory][slot] <= full_read_data[memory][16*slot +: PIXEL_W];
      end
    end
  end

  // full-resolution column, two cycles after the input stage
  always_comb begin
    for (int row = 1; row <= 4; row++) begin
      full_column[4-row] = full_above[2'(y[1:0] - 2'(row))][x[2:0]];
    end
    full_column[4] = s0_data;
  end

  assign full_column_valid = go[2];
  assign full_column_x = x;
  assign full_column_y = y;
  assign full_column_first = s0_first;

  // half-resolution pixel, at odd columns of odd rows
  logic left_clk;
  logic [PIXEL_W-1:0] left_above;
  logic [PIXEL_W-1:0] left_current;
  logic average_clk;
  logic [PIXEL_W+1:0] block_sum;
  logic [PIXEL_W-1:0] block_average;
  logic [PIXEL_W-1:0] average;

  clock_gate u_left_gate (
    .clk       (clk),
    .enable    (go[2]),
    .scan_en   (scan_en),
    .gated_clk (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_above <= full_column[3];
    left_current <= full_column[4];
  end

  assign block_sum = (PIXEL_W+2)'(left_above) + (PIXEL_W+2)'(left_current) + (PIXEL_W+2)'(full_column[3])
                   + (PIXEL_W+2)'(full_column[4]) + (PIXEL_W+2)'(2);

  clock_gate u_average_gate (
    .clk       (clk),
    .enable    (go[2] & x[0] & y[0]),
    .scan_en   (scan_en),
    .gated_clk (average_clk)
  );

  assign block_average = PIXEL_W'(block_sum >> 2);

  always_ff @(posedge average_clk) begin
    average <= block_average;
  end

  // half-resolution line memories
  // half row Y lives in memory Y[1] at address bit 7 = Y[0]; both halves of both memories are read
  // at the first half pixel of a group of eight, one half a cycle.
  logic half_pixel;
  logic read_half;
  logic read_half_second;
  logic write_half;
  logic [1:0] half_ce;
  logic [1:0] half_we;
  logic [7:0] half_addr;
  logic half_capture_first;
  logic half_capture_second;

  assign half_pixel = go[3] & x[0] & y[0];
  assign read_half = advance & processed & (next_x[3:0] == 4'd1) & next_y[0];
  assign write_half = half_pixel & (x[3:1] == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_ce <= '0;
      half_we <= '0;
      read_half_second <= 1'b0;
      half_capture_first <= 1'b0;
      half_capture_second <= 1'b0;
    end else begin
      half_ce <= {2{read_half | read_half_second}} | ({1'b0, write_half} << y[2]);
      half_we <= {1'b0, write_half} << y[2];
      read_half_second <= read_half;
      half_capture_first <= read_half_second;
      half_capture_second <= half_capture_first;
    end
  end

  always_ff @(posedge clk) begin
    if (read_half) begin
      half_addr <= {1'b0, next_x[10:4]};
    end else if (read_half_second) begin
      half_addr <= {1'b1, x[10:4]};
    end else if (write_half) begin
      half_addr <= {y[1], x[10:4]};
    end
  end

  logic [6:0][PIXEL_W-1:0] half_word;
  logic [127:0] half_write_data;

  for (genvar slot = 0; slot < 7; slot++) begin : g_half_word
    logic word_clk;

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (half_pixel & (x[3:1] == 3'(slot))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    logic [PIXEL_W-1:0] word;

    always_ff @(posedge word_clk) begin
      word <= average;
    end

    assign half_word[slot] = word;
  end

  always_comb begin
    half_write_data = '0;
    for (int slot = 0; slot < 7; slot++) begin
      half_write_data[16*slot +: PIXEL_W] = half_word[slot];
    end
    half_write_data[16*7 +: PIXEL_W] = average;
  end

  logic [1:0][127:0] half_read_data;

  lb_ram u_half_ram_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (half_ce[0]),
    .we_in   (half_we[0]),
    .addr_in (half_addr),
    .wd_in   (half_write_data),
    .rd_out  (half_read_data[0])
  );

  lb_ram u_half_ram_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (half_ce[1]),
    .we_in   (half_we[1]),
    .addr_in (half_addr),
    .wd_in   (half_write_data),
    .rd_out  (half_read_data[1])
  );

  // half rows above, indexed by half row mod 4
  logic half_first_clk;
  logic half_second_clk;
  logic [1:0][7:0][PIXEL_W-1:0] half_above_first;
  logic [1:0][7:0][PIXEL_W-1:0] half_above_second;
  logic [3:0][7:0][PIXEL_W-1:0] half_above;

  clock_gate u_half_first_gate (
    .clk       (clk),
    .enable    (half_capture_first),
    .scan_en   (scan_en),
    .gated_clk (half_first_clk)
  );

  clock_gate u_half_second_gate (
    .clk       (clk),
    .enable    (half_capture_second),
    .scan_en   (scan_en),
    .gated_clk (half_second_clk)
  );

  always_ff @(posedge half_first_clk) begin
    for (int memory = 0; memory < 2; memory++) begin
      for (int slot = 0; slot < 8; slot++) begin
        half_above_first[memory][slot] <= half_read_data[memory][16*slot +: PIXEL_W];
      end
    end
  end

  always_ff @(posedge half_second_clk) begin
    for (int memory = 0; memory < 2; memory++) begin
      for (int slot = 0; slot < 8; slot++) begin
        half_above_second[memory][slot] <= half_read_data[memory][16*slot +: PIXEL_W];
      end
    end
  end

  assign half_above = {half_above_second[1], half_above_first[1], half_above_second[0], half_above_first[0]};

  // half-resolution column, three cycles after the input stage
  always_comb begin
    for (int row = 1; row <= 4; row++) begin
      half_column[4-row] = half_above[2'(y[2:1] - 2'(row))][x[3:1]];
    end
    half_column[4] = average;
  end

  assign half_column_valid = half_pixel;
  assign half_column_x = {1'b0, x[DIM_W-1:1]};
  assign half_column_y = {1'b0, y[DIM_W-1:1]};
  assign half_column_last = s0_last;

endmodule
