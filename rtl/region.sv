module region
  import hydra_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  back_cfg_t     back_cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          sample_valid,
  input  logic [15:0]   sample_value,
  input  logic          sample_load,

  output logic          aw_valid,
  output logic [31:8]   aw_addr,
  input  logic          aw_ready,
  output logic          w_valid,
  output logic [127:0]  w_data,
  output logic          w_last,
  input  logic          w_ready,
  input  logic          b_valid,
  input  logic [1:0]    b_resp,

  output logic          region_done,
  output logic          ev_axi_wr_err
);

  logic          acc_read;
  logic          acc_write;
  logic [8:0]    written;
  logic          read_done;
  logic          read_for_writeback;
  logic [127:0]  read_data;
  logic [255:0]  new_words;
  logic [6:0]    rows_done;

  // each sample updates the next pixel in raster order; the old pixels of its half word wait in old_words
  logic [12:0]   pixel;
  logic [12:0]   next_pixel;
  logic [127:0]  old_words;
  logic          old_enable;
  logic          old_clk;
  logic          update_valid;
  logic [15:0]   update_value;
  logic          update_last;

  assign next_pixel = pixel + 13'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel <= '0;
    end else if (sample_valid) begin
      pixel <= next_pixel;
    end
  end

  interpolator #(
    .WIDTH (16),
    .TAG_W (1)
  ) u_update (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sample_valid),
    .in_a      (sample_load ? sample_value : old_words[15:0]),
    .in_b      (sample_value),
    .in_f      (back_cfg.avg_weight),
    .in_tag    (pixel[3:0] == 4'hf),
    .out_valid (update_valid),
    .out_value (update_value),
    .out_tag   (update_last)
  );

  // the next half word is read when the last pixel of this one is taken
  assign acc_read = sample_valid && pixel[2:0] == 3'd7;
  assign old_enable = sample_valid || (read_done && !read_for_writeback);

  clock_gate u_old_gate (
    .clk       (clk),
    .enable    (old_enable),
    .scan_en   (scan_en),
    .gated_clk (old_clk)
  );

  always_ff @(posedge old_clk) begin
    if (sample_valid) begin
      old_words <= {16'd0, old_words[127:16]};
    end else begin
      old_words <= read_data;
    end
  end

  // updated pixels collect in new_words, and a full word goes to the macro in the next cycle
  logic          new_clk;

  clock_gate u_new_gate (
    .clk       (clk),
    .enable    (update_valid),
    .scan_en   (scan_en),
    .gated_clk (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_words <= {update_value, new_words[255:16]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_write <= 1'b0;
      written <= '0;
    end else begin
      acc_write <= update_valid && update_last;
      if (acc_write) begin
        written <= written + 9'd1;
      end
    end
  end

  // write-back reads take the cycles that the update leaves free
  logic [6:0]    writeback_row;
  logic [3:0]    writeback_beat;
  logic          writeback_macro;
  logic [7:0]    writeback_addr;
  logic          writeback_read;

  assign writeback_macro = writeback_row[5];
  assign writeback_addr = {writeback_row[4:0], writeback_beat[3:1]};
  assign writeback_read = writeback_row < rows_done
                          && !(read_done && read_for_writeback)
                          && (!w_valid || w_ready)
                          && !acc_read
                          && !acc_write;

  // macro ports
  logic [1:0]    ce;
  logic [1:0]    we;
  logic [7:0]    addr [2];
  logic [255:0]  rd_out [2];

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      ce[macro] = 1'b0;
      we[macro] = 1'b0;
      addr[macro] = writeback_addr;
      if (acc_write && written[8] == 1'(macro)) begin
        ce[macro] = 1'b1;
        we[macro] = 1'b1;
        addr[macro] = written[7:0];
      end else if (acc_read && next_pixel[12] == 1'(macro)) begin
        ce[macro] = 1'b1;
        addr[macro] = {next_pixel[11:7], next_pixel[6:4]};
      end else if (writeback_read && writeback_macro == 1'(macro)) begin
        ce[macro] = 1'b1;
      end
    end
  end

  region_ram u_acc_ram_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (ce[0]),
    .we_in   (we[0]),
    .addr_in (addr[0]),
    .wd_in   (new_words),
    .rd_out  (rd_out[0])
  );

  region_ram u_acc_ram_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (ce[1]),
    .we_in   (we[1]),
    .addr_in (addr[1]),
    .wd_in   (new_words),
    .rd_out  (rd_out[1])
  );

  // one read a cycle at most, so both readers share the half-word select in front of their registers
  logic          read_macro;
  logic          read_half;
  logic [255:0]  read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= acc_read || writeback_read;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_read) begin
      read_for_writeback <= 1'b0;
      read_macro <= next_pixel[12];
      read_half <= next_pixel[3];
    end else if (writeback_read) begin
      read_for_writeback <= 1'b1;
      read_macro <= writeback_macro;
      read_half <= writeback_beat[0];
    end
  end

  assign read_word = read_macro ? rd_out[1] : rd_out[0];
  assign read_data = read_half ? read_word[255:128] : read_word[127:0];

  // rows finished in the macros, and their write-back
  always_ff @(posedge clk) begin
    if (!rst_n || region_done) begin
      rows_done <= '0;
      writeback_row <= '0;
      writeback_beat <= '0;
    end else begin
      if (acc_write && written[2:0] == 3'd7) begin
        rows_done <= rows_done + 7'd1;
      end
      if (writeback_read) begin
        writeback_beat <= writeback_beat + 4'd1;
        if (writeback_beat == 4'hf) begin
          writeback_row <= writeback_row + 7'd1;
        end
      end
    end
  end

  logic          writeback_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (read_done && read_for_writeback) begin
      w_valid <= 1'b1;
    end else if (w_ready) begin
      w_valid <= 1'b0;
    end
  end

  clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (read_done && read_for_writeback),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    w_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (writeback_read) begin
      w_last <= writeback_beat == 4'hf;
    end
  end

  // one write address a finished row
  logic [6:0]    aw_row;
  logic          aw_next;

  assign aw_next = aw_row < rows_done && (!aw_valid || aw_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || region_done) begin
      aw_row <= '0;
    end else if (aw_next) begin
      aw_row <= aw_row + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
    end else if (aw_next) begin
      aw_valid <= 1'b1;
    end else if (aw_ready) begin
      aw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_next) begin
      aw_addr <= back_cfg.region_base + 24'(aw_row[5:0]);
    end
  end

  // write responses
  logic [6:0]    b_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_count <= '0;
      region_done <= 1'b0;
      ev_axi_wr_err <= 1'b0;
    end else begin
      region_done <= b_valid && b_count == 7'd63;
      ev_axi_wr_err <= b_valid && b_resp != 2'b00;
      if (region_done) begin
        b_count <= '0;
      end else if (b_valid) begin
        b_count <= b_count + 7'd1;
      end
    end
  end

  // checks, from the first reset on, since the state before it is arbitrary
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      a_one_access: assert (!(acc_write && acc_read));
    end
  end

endmodule
