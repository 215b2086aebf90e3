module peak_list
  import hydra_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  frame_cfg_t                       frame_cfg,
  input  logic                             candidate_valid,
  input  logic                             candidate_clear,
  input  logic                             candidate_last,
  input  logic                             candidate_scale,
  input  point_t                           candidate_point,
  input  logic [STRENGTH_W-1:0]            candidate_strength,
  input  logic                             candidate_trace_negative,
  input  logic                             candidate_trace_positive,
  input  logic [17:0]                      candidate_weight_sum,
  input  logic signed [16:0]               candidate_x_sum,
  input  logic signed [16:0]               candidate_y_sum,
  input  logic                             centroid_start,
  output logic                             centroid_done,
  output logic [PEAKS-1:0]                 cent_valid,
  output point_t [PEAKS-1:0]               cent_point,
  output logic [PEAKS-1:0][STRENGTH_W-1:0] cent_strength,
  output logic [5:0]                       peak_count
);

  // centres are 16 cx or 32 cx + 8, so their low three bits are zero and are not stored.
  typedef struct packed {
    logic                  scale;
    logic [COORD_W-1:3]    x;
    logic [COORD_W-1:3]    y;
    logic [STRENGTH_W-1:0] strength;
    logic [17:0]           weight_sum;
    logic [16:0]           x_sum;
    logic [16:0]           y_sum;
  } peak_t;

  // settings of the frame being filled, taken at its clear
  logic settings_clk;
  logic [STRENGTH_W-1:0] threshold;
  logic [7:0] radius;
  logic polarity;

  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (candidate_clear),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    threshold <= frame_cfg.threshold;
    radius <= frame_cfg.nms_radius;
    polarity <= frame_cfg.polarity;
  end

  // input register
  logic input_clk;
  logic in_valid;
  logic in_clear;
  logic in_last;
  logic in_trace_negative;
  logic in_trace_positive;
  peak_t in_peak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_clear <= 1'b0;
      in_last <= 1'b0;
    end else begin
      in_valid <= candidate_valid;
      in_clear <= candidate_clear;
      in_last <= candidate_last;
    end
  end

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (candidate_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_trace_negative <= candidate_trace_negative;
    in_trace_positive <= candidate_trace_positive;
    in_peak.scale <= candidate_scale;
    in_peak.x <= candidate_point.x[COORD_W-1:3];
    in_peak.y <= candidate_point.y[COORD_W-1:3];
    in_peak.strength <= candidate_strength;
    in_peak.weight_sum <= candidate_weight_sum;
    in_peak.x_sum <= candidate_x_sum;
    in_peak.y_sum <= candidate_y_sum;
  end

  // entries
  logic [PEAKS-1:0] valid;
  peak_t entry [PEAKS];

  // first cycle: compare the candidate with every entry
  logic accept;
  logic [8:0] reach;
  logic signed [13:0] low_x;
  logic signed [13:0] high_x;
  logic signed [13:0] low_y;
  logic signed [13:0] high_y;
  logic [PEAKS-1:0] near;
  logic [PEAKS-1:0] stronger;

  assign accept = in_valid & (in_peak.strength > threshold)
                & (polarity ? in_trace_positive : in_trace_negative);
  assign reach = {radius, 1'b0};
  assign low_x = 14'(in_peak.x) - 14'(reach);
  assign high_x = 14'(in_peak.x) + 14'(reach);
  assign low_y = 14'(in_peak.y) - 14'(reach);
  assign high_y = 14'(in_peak.y) + 14'(reach);

  logic signed [13:0] entry_x [PEAKS];
  logic signed [13:0] entry_y [PEAKS];

  always_comb begin
    for (int index = 0; index < PEAKS; index++) begin
      entry_x[index] = 14'(entry[index].x);
      entry_y[index] = 14'(entry[index].y);
      near[index] = valid[index]
                  & (entry_x[index] >= low_x) & (entry_x[index] <= high_x)
                  & (entry_y[index] >= low_y) & (entry_y[index] <= high_y);
      stronger[index] = in_peak.strength > entry[index].strength;
    end
  end

  // weakest entry, the lowest-numbered among equals: 32 to 4 in the first cycle, 4 to 1 in the second
  logic [STRENGTH_W-1:0] level_1_strength [16];
  logic [4:0] level_1_index [16];
  logic [STRENGTH_W-1:0] level_2_strength [8];
  logic [4:0] level_2_index [8];
  logic [STRENGTH_W-1:0] level_3_strength [4];
  logic [4:0] level_3_index [4];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if (entry[2*index+1].strength < entry[2*index].strength) begin
        level_1_strength[index] = entry[2*index+1].strength;
        level_1_index[index] = 5'(2*index+1);
      end else begin
        level_1_strength[index] = entry[2*index].strength;
        level_1_index[index] = 5'(2*index);
      end
    end
    for (int index = 0; index < 8; index++) begin
      if (level_1_strength[2*index+1] < level_1_strength[2*index]) begin
        level_2_strength[index] = level_1_strength[2*index+1];
        level_2_index[index] = level_1_index[2*index+1];
      end else begin
        level_2_strength[index] = level_1_strength[2*index];
        level_2_index[index] = level_1_index[2*index];
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (level_2_strength[2*index+1] < level_2_strength[2*index]) begin
        level_3_strength[index] = level_2_strength[2*index+1];
        level_3_index[index] = level_2_index[2*index+1];
      end else begin
        level_3_strength[index] = level_2_strength[2*index];
        level_3_index[index] = level_2_index[2*index];
      end
    end
  end

  logic step_accept;
  logic step_clear;
  logic step_last;
  logic [PEAKS-1:0] step_near;
  logic [PEAKS-1:0] step_stronger;
  logic [STRENGTH_W-1:0] step_strength [4];
  logic [4:0] step_index [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_accept <= 1'b0;
      step_clear <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_accept <= accept;
      step_clear <= in_clear;
      step_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    step_near <= near;
    step_stronger <= stronger;
    for (int index = 0; index < 4; index++) begin
      step_strength[index] <= level_3_strength[index];
      step_index[index] <= level_3_index[index];
    end
  end

  // second cycle: apply the replacement rules
  logic [STRENGTH_W-1:0] level_4_strength [2];
  logic [4:0] level_4_index [2];
  logic [4:0] weakest;
  logic [PEAKS-1:0] free;
  logic [PEAKS-1:0] first_near;
  logic [PEAKS-1:0] first_free;
  logic near_any;
  logic weaker_all;
  logic [PEAKS-1:0] write;
  logic [PEAKS-1:0] invalidate;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (step_strength[2*index+1] < step_strength[2*index]) begin
        level_4_strength[index] = step_strength[2*index+1];
        level_4_index[index] = step_index[2*index+1];
      end else begin
        level_4_strength[index] = step_strength[2*index];
        level_4_index[index] = step_index[2*index];
      end
    end
    if (level_4_strength[1] < level_4_strength[0]) begin
      weakest = level_4_index[1];
    end else begin
      weakest = level_4_index[0];
    end
  end

  assign free = ~valid;
  assign first_near = step_near & (~step_near + 1'b1);
  assign first_free = free & (~free + 1'b1);
  assign near_any = |step_near;
  assign weaker_all = ~|(step_near & ~step_stronger);

  always_comb begin
    write = '0;
    invalidate = '0;
    if (step_accept) begin
      if (near_any) begin
        if (weaker_all) begin
          write = first_near;
          invalidate = step_near & ~first_near;
        end
      end else if (|free) begin
        write = first_free;
      end else if (|step_stronger) begin
        write = PEAKS'(1) << weakest;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (step_clear) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~invalidate) | write;
    end
  end

  for (genvar index = 0; index < PEAKS; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    peak_t peak;

    always_ff @(posedge entry_clk) begin
      peak <= in_peak;
    end

    assign entry[index] = peak;
  end

  // centroids, after the frame's last candidate has been applied
  logic tail_seen;
  logic pending;
  logic running;
  logic run_start;
  logic [4:0] index;
  logic [3:0] step;
  logic [5:0] count;
  logic write_point;

  assign run_start = pending & tail_seen & ~running;
  assign write_point = running & (step == 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_seen <= 1'b0;
      pending <= 1'b0;
      running <= 1'b0;
      index <= '0;
      step <= '0;
      count <= '0;
      peak_count <= '0;
      centroid_done <= 1'b0;
    end else begin
      centroid_done <= 1'b0;
      if (step_clear | run_start) begin
        tail_seen <= 1'b0;
      end else if (step_last) begin
        tail_seen <= 1'b1;
      end
      if (centroid_start) begin
        pending <= 1'b1;
      end else if (run_start) begin
        pending <= 1'b0;
      end
      if (run_start) begin
        running <= 1'b1;
        index <= '0;
        step <= '0;
        count <= '0;
      end else if (running) begin
        if (write_point) begin
          step <= '0;
          index <= index + 1'b1;
          count <= count + 6'(valid[index]);
          if (index == 5'(PEAKS-1)) begin
            running <= 1'b0;
            peak_count <= count + 6'(valid[index]);
            centroid_done <= 1'b1;
          end
        end else begin
          step <= step + 1'b1;
        end
      end
    end
  end

  peak_t selected;
  logic [24:0] numerator_x;
  logic [24:0] numerator_y;
  logic [18:0] denominator;
  logic [6:0] quotient_x;
  logic [6:0] quotient_y;

  assign selected = entry[index];

  // rounded offsets
  // add 32 to the quotient of rnd(n, d) = floor((2n + d) / 2d), so that the numerator is never
  // negative, and take it off again.
  logic signed [24:0] x_sum_wide;
  logic signed [24:0] y_sum_wide;
  logic [24:0] weight_offset;

  assign x_sum_wide = 25'($signed(selected.x_sum));
  assign y_sum_wide = 25'($signed(selected.y_sum));
  assign weight_offset = 25'({selected.weight_sum, 6'b000000}) + 25'(selected.weight_sum);

  always_comb begin
    if (selected.scale) begin
      numerator_x = 25'(x_sum_wide <<< 6) + weight_offset;
      numerator_y = 25'(y_sum_wide <<< 6) + weight_offset;
    end else begin
      numerator_x = 25'(x_sum_wide <<< 5) + weight_offset;
      numerator_y = 25'(y_sum_wide <<< 5) + weight_offset;
    end
  end

  assign denominator = {selected.weight_sum, 1'b0};

  centroid_divider u_divider_x (
    .clk         (clk),
    .load        (running & (step == 4'd0)),
    .advance     (running & (step != 4'd0) & ~write_point),
    .numerator   (numerator_x),
    .denominator (denominator),
    .quotient    (quotient_x)
  );

  centroid_divider u_divider_y (
    .clk         (clk),
    .load        (running & (step == 4'd0)),
    .advance     (running & (step != 4'd0) & ~write_point),
    .numerator   (numerator_y),
    .denominator (denominator),
    .quotient    (quotient_y)
  );

  point_t centre;
  point_t centroid;

  assign centre.x = {selected.x, 3'b000};
  assign centre.y = {selected.y, 3'b000};

  always_comb begin
    if (selected.weight_sum == '0) begin
      centroid = centre;
    end else begin
      centroid.x = centre.x + COORD_W'(quotient_x) - COORD_W'(32);
      centroid.y = centre.y + COORD_W'(quotient_y) - COORD_W'(32);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cent_valid <= '0;
    end else if (write_point) begin
      cent_valid[index] <= valid[index];
    end
  end

  for (genvar slot = 0; slot < PEAKS; slot++) begin : g_centroid
    logic centroid_clk;

    clock_gate u_centroid_gate (
      .clk       (clk),
      .enable    (write_point & (index == 5'(slot))),
      .scan_en   (scan_en),
      .gated_clk (centroid_clk)
    );

    point_t point;
    logic [STRENGTH_W-1:0] strength;

    always_ff @(posedge centroid_clk) begin
      point <= centroid;
      strength <= selected.strength;
    end

    assign cent_point[slot] = point;
    assign cent_strength[slot] = strength;
  end

endmodule
