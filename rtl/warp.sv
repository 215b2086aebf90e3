module warp
  import hydra_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  back_cfg_t     back_cfg,
  input  logic          warp_start,
  input  logic          load_flag,
  input  pair_t         warp_pair,
  // verilator lint_on UNUSEDSIGNAL

  output logic          ar_valid,
  output logic [31:4]   ar_addr,
  output logic          ar_len,
  input  logic          ar_ready,
  input  logic          r_valid,
  input  logic [127:0]  r_data,
  input  logic [1:0]    r_resp,
  input  logic          r_last,

  output logic          sample_valid,
  output logic [15:0]   sample_value,
  output logic          sample_load,
  output logic          ev_axi_rd_err
);

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    SETUP,
    RUN
  } state_t;

  // one pending read: row y0 or y1, whether its beat starts and ends the row, pixel x0's place and x1's step
  typedef struct packed {
    logic       row;
    logic       first;
    logic       last;
    logic [2:0] offset;
    logic       step;
    logic [7:0] fx;
    logic [7:0] fy;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);
  localparam int QUEUE_DEPTH = 4;

  state_t              state;
  logic                advance;
  logic [12:0]         pixel;
  logic                load;

  // axis from marker a to marker b
  logic signed [15:0]  delta_x;
  logic signed [15:0]  delta_y;
  logic                divide_start;
  logic                divide_done_x;
  logic                divide_done_y;
  logic                divide_done;
  logic signed [15:0]  quotient_x;
  logic signed [15:0]  quotient_y;

  assign delta_x = $signed({1'b0, warp_pair.b.x}) - $signed({1'b0, warp_pair.a.x});
  assign delta_y = $signed({1'b0, warp_pair.b.y}) - $signed({1'b0, warp_pair.a.y});
  assign divide_start = warp_start && state == IDLE;

  axis_divider u_divider_x (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .delta    (delta_x),
    .length   (warp_pair.length),
    .done     (divide_done_x),
    .quotient (quotient_x)
  );

  axis_divider u_divider_y (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .delta    (delta_y),
    .length   (warp_pair.length),
    .done     (divide_done_y),
    .quotient (quotient_y)
  );

  assign divide_done = divide_done_x && divide_done_y;

  // geometry sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (warp_start) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (divide_done) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= RUN;
        end
        RUN: begin
          if (advance && pixel == 13'h1fff) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      load <= load_flag;
    end
  end

  logic signed [15:0]  ux;
  logic signed [15:0]  uy;

  always_ff @(posedge clk) begin
    if (divide_done) begin
      ux <= warp_pair.length == '0 ? 16'sd16384 : quotient_x;
      uy <= warp_pair.length == '0 ? 16'sd0 : quotient_y;
    end
  end

  // start at a = -64, b = -32; a row step goes from a = 63 back to a = -64 and one b further
  logic [24:0]         centre_x;
  logic [24:0]         centre_y;
  logic signed [23:0]  wrap_x;
  logic signed [23:0]  wrap_y;

  assign centre_x = {{1'b0, warp_pair.a.x} + {1'b0, warp_pair.b.x}, 9'd0};
  assign centre_y = {{1'b0, warp_pair.a.y} + {1'b0, warp_pair.b.y}, 9'd0};

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      wrap_x <= 24'(ux) - 24'(uy) - (24'(ux) <<< 7);
      wrap_y <= 24'(ux) + 24'(uy) - (24'(uy) <<< 7);
    end
  end

  // source point of each output pixel, in raster order, before the shift by 6
  logic                pixel_valid;
  logic                pixel_enable;
  logic                pixel_clk;
  logic signed [27:0]  sum_x;
  logic signed [27:0]  sum_y;

  assign pixel_valid = state == RUN;
  assign pixel_enable = state == SETUP || (pixel_valid && advance);

  clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (pixel_enable),
    .scan_en   (scan_en),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    if (state == SETUP) begin
      sum_x <= $signed({3'd0, centre_x}) + 28'sd32 - (28'(ux) <<< 6) + (28'(uy) <<< 5);
      sum_y <= $signed({3'd0, centre_y}) + 28'sd32 - (28'(uy) <<< 6) - (28'(ux) <<< 5);
    end else if (pixel[6:0] == 7'h7f) begin
      sum_x <= sum_x + 28'(wrap_x);
      sum_y <= sum_y + 28'(wrap_y);
    end else begin
      sum_x <= sum_x + 28'(ux);
      sum_y <= sum_y + 28'(uy);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      pixel <= '0;
    end else if (pixel_valid && advance) begin
      pixel <= pixel + 13'd1;
    end
  end

  // the pipeline below moves as a whole when the read in front has been issued
  logic                pipe_clk;
  logic                clamp_valid;
  logic                split_valid;
  logic                offset_valid;
  logic                emit_valid;

  clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
      split_valid <= 1'b0;
      offset_valid <= 1'b0;
      emit_valid <= 1'b0;
    end else if (advance) begin
      clamp_valid <= pixel_valid;
      split_valid <= clamp_valid;
      offset_valid <= split_valid;
      emit_valid <= offset_valid;
    end
  end

  // clamp to the frame
  logic signed [21:0]  source_x;
  logic signed [21:0]  source_y;
  logic [18:0]         limit_x;
  logic [18:0]         limit_y;
  logic [18:0]         clamp_x;
  logic [18:0]         clamp_y;
  logic [10:0]         x0;
  logic [10:0]         y0;
  logic [7:0]          clamp_fx;
  logic [7:0]          clamp_fy;

  assign source_x = sum_x[27:6];
  assign source_y = sum_y[27:6];
  assign limit_x = {back_cfg.width[10:0] - 11'd1, 8'd0};
  assign limit_y = {back_cfg.height[10:0] - 11'd1, 8'd0};

  always_comb begin
    if (source_x < 0) begin
      clamp_x = '0;
    end else if (source_x > $signed({3'd0, limit_x})) begin
      clamp_x = limit_x;
    end else begin
      clamp_x = source_x[18:0];
    end
  end

  always_comb begin
    if (source_y < 0) begin
      clamp_y = '0;
    end else if (source_y > $signed({3'd0, limit_y})) begin
      clamp_y = limit_y;
    end else begin
      clamp_y = source_y[18:0];
    end
  end

  always_ff @(posedge pipe_clk) begin
    x0 <= clamp_x[18:8];
    y0 <= clamp_y[18:8];
    clamp_fx <= clamp_x[7:0];
    clamp_fy <= clamp_y[7:0];
  end

  // neighbours, beat and the two halves of y0 times the stride
  logic                split_step_x;
  logic                split_step_y;
  logic [2:0]          split_offset;
  logic [17:0]         product_low;
  logic [16:0]         product_high;
  logic [7:0]          split_beat;
  logic [7:0]          split_fx;
  logic [7:0]          split_fy;

  always_ff @(posedge pipe_clk) begin
    split_step_x <= x0 != limit_x[18:8];
    split_step_y <= y0 != limit_y[18:8];
    split_offset <= x0[2:0];
    product_low <= y0[5:0] * back_cfg.frame_stride;
    product_high <= y0[10:6] * back_cfg.frame_stride;
    split_beat <= x0[10:3];
    split_fx <= clamp_fx;
    split_fy <= clamp_fy;
  end

  logic [22:0]         row_offset;
  logic                offset_step_x;
  logic                offset_step_y;
  logic [2:0]          offset_offset;
  logic [7:0]          offset_beat;
  logic [7:0]          offset_fx;
  logic [7:0]          offset_fy;

  always_ff @(posedge pipe_clk) begin
    row_offset <= 23'(product_low) + {product_high, 6'd0};
    offset_step_x <= split_step_x;
    offset_step_y <= split_step_y;
    offset_offset <= split_offset;
    offset_beat <= split_beat;
    offset_fx <= split_fx;
    offset_fy <= split_fy;
  end

  // beat addresses of both rows, in 16-byte units
  logic [27:0]         addr_y0;
  logic [27:0]         addr_y1;
  logic                emit_step_x;
  logic [2:0]          emit_offset;
  logic [7:0]          emit_fx;
  logic [7:0]          emit_fy;

  always_ff @(posedge pipe_clk) begin
    addr_y0 <= back_cfg.frame_base + 28'(row_offset) + 28'(offset_beat);
    addr_y1 <= back_cfg.frame_base + 28'(row_offset) + 28'(offset_beat) + (offset_step_y ? 28'(back_cfg.frame_stride) : 28'd0);
    emit_step_x <= offset_step_x;
    emit_offset <= offset_offset;
    emit_fx <= offset_fx;
    emit_fy <= offset_fy;
  end

  // reads of one pixel: row y0, then row y1, each split in two where its second beat starts a 4 kB page
  logic [1:0]          phase;
  logic [27:0]         row_addr;
  logic                two_beats;
  logic                page_cross;
  logic                last_phase;
  logic [7:0]          pending;
  logic                can_issue;
  logic                fire;
  entry_t              request;

  assign row_addr = phase[1] ? addr_y1 : addr_y0;
  assign two_beats = emit_step_x && emit_offset == 3'd7;
  assign page_cross = two_beats && row_addr[7:0] == 8'hff;
  assign last_phase = phase[1] && (phase[0] || !page_cross);
  assign can_issue = (!ar_valid || ar_ready) && pending != 8'(FIFO_DEPTH);
  assign fire = emit_valid && can_issue;
  assign advance = !emit_valid || (fire && last_phase);

  always_comb begin
    request.row = phase[1];
    request.first = !phase[0];
    request.last = phase[0] || !page_cross;
    request.offset = emit_offset;
    request.step = emit_step_x;
    request.fx = emit_fx;
    request.fy = emit_fy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (fire) begin
      if (last_phase) begin
        phase <= '0;
      end else if (phase[0] || !page_cross) begin
        phase <= {1'b1, 1'b0};
      end else begin
        phase <= {phase[1], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (fire) begin
      ar_valid <= 1'b1;
    end else if (ar_ready) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      ar_addr <= phase[0] ? row_addr + 28'd1 : row_addr;
      ar_len <= two_beats && !page_cross;
    end
  end

  // pending reads: the macro holds them in order, and a queue of four in front of it has the next ones
  // ready before their data can arrive
  logic [6:0]          write_address;
  logic [6:0]          read_address;
  logic [7:0]          stored;
  logic                fetch;
  logic                fetched;
  logic [2:0]          queued;
  logic [1:0]          queue_write;
  logic [1:0]          queue_read;
  logic                pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      write_address <= '0;
      read_address <= '0;
      stored <= '0;
      fetched <= 1'b0;
      queued <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      pending <= pending + 8'(fire) - 8'(pop);
      write_address <= write_address + 7'(fire);
      read_address <= read_address + 7'(fetch);
      stored <= stored + 8'(fire) - 8'(fetch);
      fetched <= fetch;
      queued <= queued + 3'(fetched) - 3'(pop);
      queue_write <= queue_write + 2'(fetched);
      queue_read <= queue_read + 2'(pop);
    end
  end

  assign fetch = stored != '0 && 32'(queued) + 32'(fetched) < QUEUE_DEPTH + 32'(pop);

  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]         ram_data;
  // verilator lint_on UNUSEDSIGNAL

  fifo_ram u_fifo_ram (
    .wclk      (clk),
    .rclk      (clk),
    .scan_en   (scan_en),
    .wen_in    (fire),
    .ren_in    (fetch),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (64'(request)),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (ram_data)
  );

  entry_t                 queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] slot_clk;
  entry_t                 head;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    entry_t entry;

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (fetched && queue_write == 2'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      entry <= ram_data[ENTRY_W-1:0];
    end

    assign queue[slot] = entry;
  end

  assign head = queue[queue_read];
  assign pop = r_valid && r_last;

  // pixels x0 and x1 of each row from its one or two beats
  logic                mid_burst;
  logic                starts_row;
  logic [2:0]          p1_offset;
  logic [13:0]         p0;
  logic [13:0]         p1;
  logic                row_valid;
  logic                row_bottom;
  logic [7:0]          row_fx;
  logic [7:0]          row_fy;

  assign starts_row = head.first && !mid_burst;
  assign p1_offset = head.offset + 3'(head.step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_burst <= 1'b0;
      row_valid <= 1'b0;
      ev_axi_rd_err <= 1'b0;
    end else begin
      if (r_valid) begin
        mid_burst <= !r_last;
      end
      row_valid <= r_valid && r_last && head.last;
      ev_axi_rd_err <= r_valid && r_resp != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid && starts_row) begin
      p0 <= r_data[16 * head.offset +: 14];
      p1 <= r_data[16 * p1_offset +: 14];
    end else if (r_valid) begin
      p1 <= r_data[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid && r_last) begin
      row_bottom <= head.row;
      row_fx <= head.fx;
      row_fy <= head.fy;
    end
  end

  // horizontal, then vertical interpolation
  logic                h_valid;
  logic [13:0]         h_value;
  logic [8:0]          h_tag;
  logic [13:0]         h_top;
  logic [13:0]         s_value;

  interpolator #(
    .WIDTH (14),
    .TAG_W (9)
  ) u_horizontal (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (row_valid),
    .in_a      (p0),
    .in_b      (p1),
    .in_f      (row_fx),
    .in_tag    ({row_bottom, row_fy}),
    .out_valid (h_valid),
    .out_value (h_value),
    .out_tag   (h_tag)
  );

  always_ff @(posedge clk) begin
    if (h_valid && !h_tag[8]) begin
      h_top <= h_value;
    end
  end

  interpolator #(
    .WIDTH (14),
    .TAG_W (1)
  ) u_vertical (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (h_valid && h_tag[8]),
    .in_a      (h_top),
    .in_b      (h_value),
    .in_f      (h_tag[7:0]),
    .in_tag    (load),
    .out_valid (sample_valid),
    .out_value (s_value),
    .out_tag   (sample_load)
  );

  assign sample_value = {s_value, 2'b00};

  // checks, from the first reset on, since the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the quotients stay within 16384 only for a length that is at least the larger offset, as the tracker gives
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && divide_start) begin
      a_length: assert (warp_pair.length >= 16'(delta_x < 0 ? -delta_x : delta_x)
                        && warp_pair.length >= 16'(delta_y < 0 ? -delta_y : delta_y));
    end
  end

endmodule
