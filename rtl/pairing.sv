module pairing
  import hydra_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  back_cfg_t back_cfg,
  input  logic [2:0] frame_index,
  input  logic side_valid,
  input  logic [63:0] side_data,
  input  logic pair_start,
  input  logic [PEAKS-1:0] cent_valid,
  input  point_t [PEAKS-1:0] cent_point,
  input  logic [PEAKS-1:0][STRENGTH_W-1:0] cent_strength,
  output logic pair_done,
  output logic ev_upstream_timeout,
  output logic [5:0] pair_count,
  input  logic [4:0] pair_select,
  output pair_t pair_selected
);

  localparam int WORD_W = LENGTH_W + ANGLE_W;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SETUP,
    LOOP,
    DRAIN,
    MEASURE,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    KIND_LOAD,
    KIND_PAIR,
    KIND_REPLAY,
    KIND_SETUP
  } kind_t;

  state_t state;
  logic advance;

  // stored upstream word
  logic upstream_valid;
  logic [63:0] upstream_word;
  logic upstream_clk;

  clock_gate u_upstream_gate (
    .clk(clk),
    .enable(side_valid),
    .scan_en(scan_en),
    .gated_clk(upstream_clk)
  );

  always_ff @(posedge upstream_clk)
    upstream_word <= side_data;

  always_ff @(posedge clk)
    if (!rst_n)
      upstream_valid <= 1'b0;
    else if (side_valid)
      upstream_valid <= 1'b1;

  // upstream wait
  logic [63:0] current_word;
  logic word_match;
  logic [19:0] wait_count;
  logic timed_out;

  assign current_word = side_valid ? side_data : upstream_word;
  assign word_match = (side_valid || upstream_valid) && current_word[63:61] == frame_index;
  assign timed_out = !word_match && wait_count == back_cfg.upstream_timeout;

  always_ff @(posedge clk)
    if (state == WAIT)
      wait_count <= wait_count + 20'd1;
    else
      wait_count <= '0;

  always_ff @(posedge clk)
    if (!rst_n)
      ev_upstream_timeout <= 1'b0;
    else
      ev_upstream_timeout <= state == WAIT && timed_out;

  // exclusion markers, taken when the wait ends
  logic exclude_on;
  point_t [1:0] exclude_marker;
  logic [15:0] exclude_reach;

  always_ff @(posedge clk)
    if (state == IDLE && pair_start)
      exclude_on <= 1'b0;
    else if (state == WAIT && word_match) begin
      exclude_on <= current_word[60];
      exclude_marker[0] <= {current_word[14:0], current_word[29:15]};
      exclude_marker[1] <= {current_word[44:30], current_word[59:45]};
    end

  assign exclude_reach = {4'b0000, back_cfg.excl_radius, 4'b0000};

  // issue
  logic [4:0] first_index;
  logic [4:0] second_index;
  logic load_pending;
  logic [5:0] slot_index;
  logic replay_pending;
  logic replay_issued;
  logic issue_valid;
  kind_t issue_kind;
  logic [4:0] fetch_index;
  logic [PAIRS-1:0][4:0] slot_first;
  logic [PAIRS-1:0][4:0] slot_second;
  logic [4:0] selected_slot;
  logic [4:0] read_slot;
  logic [4:0] read_first;
  logic [4:0] read_second;

  assign read_slot = state == MEASURE ? slot_index[4:0] : selected_slot;
  assign read_first = slot_first[read_slot];
  assign read_second = slot_second[read_slot];

  always_comb begin
    issue_valid = 1'b0;
    issue_kind = KIND_LOAD;
    fetch_index = read_first;
    case (state)
      SETUP: begin
        issue_valid = 1'b1;
        issue_kind = KIND_SETUP;
      end
      LOOP: begin
        issue_valid = 1'b1;
        if (load_pending) begin
          issue_kind = KIND_LOAD;
          fetch_index = first_index;
        end else begin
          issue_kind = KIND_PAIR;
          fetch_index = second_index;
        end
      end
      MEASURE: begin
        issue_valid = !replay_issued && slot_index != pair_count;
        if (!replay_pending) begin
          issue_kind = KIND_LOAD;
          fetch_index = read_first;
        end else begin
          issue_kind = KIND_REPLAY;
          fetch_index = read_second;
        end
      end
      default: ;
    endcase
  end

  // fetch stage
  logic fetch_valid;
  kind_t fetch_kind;
  logic [4:0] fetch_first;
  logic [4:0] fetch_second;
  logic fetch_peak_valid;
  point_t fetch_point;
  logic [STRENGTH_W-1:0] fetch_strength;
  logic fetch_clk;

  always_ff @(posedge clk)
    if (!rst_n)
      fetch_valid <= 1'b0;
    else if (advance)
      fetch_valid <= issue_valid;

  clock_gate u_fetch_gate (
    .clk(clk),
    .enable(advance && issue_valid),
    .scan_en(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_kind <= issue_kind;
    fetch_first <= first_index;
    fetch_second <= second_index;
    fetch_peak_valid <= cent_valid[fetch_index];
    fetch_point <= cent_point[fetch_index];
    fetch_strength <= cent_strength[fetch_index];
  end

  // exclusion test
  function automatic logic near(input point_t point, input point_t marker, input logic [15:0] reach);
    logic [COORD_W-1:0] distance_x;
    logic [COORD_W-1:0] distance_y;
    distance_x = point.x >= marker.x ? point.x - marker.x : marker.x - point.x;
    distance_y = point.y >= marker.y ? point.y - marker.y : marker.y - point.y;
    return 16'(distance_x) <= reach && 16'(distance_y) <= reach;
  endfunction

  logic fetch_excluded;

  assign fetch_excluded = exclude_on && (near(fetch_point, exclude_marker[0], exclude_reach) || near(fetch_point, exclude_marker[1], exclude_reach));

  // first marker and differences
  point_t first_point;
  logic [STRENGTH_W-1:0] first_strength;
  logic first_usable;
  logic first_clk;

  clock_gate u_first_gate (
    .clk(clk),
    .enable(advance && fetch_valid && fetch_kind == KIND_LOAD),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_point <= fetch_point;
    first_strength <= fetch_strength;
    first_usable <= fetch_peak_valid && !fetch_excluded;
  end

  logic difference_valid;
  kind_t difference_kind;
  logic [4:0] difference_first;
  logic [4:0] difference_second;
  logic difference_usable;
  logic [STRENGTH_W-1:0] difference_rank;
  logic [COORD_W-1:0] magnitude_x;
  logic [COORD_W-1:0] magnitude_y;
  logic negative_x;
  logic negative_y;
  logic difference_clk;

  always_ff @(posedge clk)
    if (!rst_n)
      difference_valid <= 1'b0;
    else if (advance)
      difference_valid <= fetch_valid && fetch_kind != KIND_LOAD;

  clock_gate u_difference_gate (
    .clk(clk),
    .enable(advance && fetch_valid && fetch_kind != KIND_LOAD),
    .scan_en(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_kind <= fetch_kind;
    difference_first <= fetch_first;
    difference_second <= fetch_second;
    difference_usable <= first_usable && fetch_peak_valid && !fetch_excluded;
    difference_rank <= fetch_strength < first_strength ? fetch_strength : first_strength;
    if (fetch_kind == KIND_SETUP) begin
      magnitude_x <= COORD_W'(back_cfg.spacing_min);
      magnitude_y <= COORD_W'(back_cfg.spacing_max);
      negative_x <= 1'b0;
      negative_y <= 1'b0;
    end else begin
      magnitude_x <= fetch_point.x >= first_point.x ? fetch_point.x - first_point.x : first_point.x - fetch_point.x;
      magnitude_y <= fetch_point.y >= first_point.y ? fetch_point.y - first_point.y : first_point.y - fetch_point.y;
      negative_x <= fetch_point.x < first_point.x;
      negative_y <= fetch_point.y < first_point.y;
    end
  end

  // squares
  logic square_valid;
  kind_t square_kind;
  logic [4:0] square_first;
  logic [4:0] square_second;
  logic square_usable;
  logic [STRENGTH_W-1:0] square_rank;
  logic [2*COORD_W-1:0] square_x;
  logic [2*COORD_W-1:0] square_y;
  logic square_clk;

  always_ff @(posedge clk)
    if (!rst_n)
      square_valid <= 1'b0;
    else if (advance)
      square_valid <= difference_valid;

  clock_gate u_square_gate (
    .clk(clk),
    .enable(advance && difference_valid),
    .scan_en(scan_en),
    .gated_clk(square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_kind <= difference_kind;
    square_first <= difference_first;
    square_second <= difference_second;
    square_usable <= difference_usable;
    square_rank <= difference_rank;
    square_x <= magnitude_x * magnitude_x;
    square_y <= magnitude_y * magnitude_y;
  end

  // spacing limits, squared by the same multipliers
  logic [2*DIM_W-1:0] spacing_min_square;
  logic [2*DIM_W-1:0] spacing_max_square;

  always_ff @(posedge clk)
    if (square_valid && square_kind == KIND_SETUP) begin
      spacing_min_square <= square_x[2*DIM_W-1:0];
      spacing_max_square <= square_y[2*DIM_W-1:0];
    end

  // qualification
  logic [31:0] distance_square;
  logic qualify_valid;
  logic qualify_pair;
  logic [4:0] qualify_first;
  logic [4:0] qualify_second;
  logic [STRENGTH_W-1:0] qualify_rank;
  logic qualify_clk;

  assign distance_square = 32'(square_x) + 32'(square_y);

  always_ff @(posedge clk)
    if (!rst_n)
      qualify_valid <= 1'b0;
    else if (advance)
      qualify_valid <= square_valid && square_kind == KIND_PAIR;

  clock_gate u_qualify_gate (
    .clk(clk),
    .enable(advance && square_valid && square_kind == KIND_PAIR),
    .scan_en(scan_en),
    .gated_clk(qualify_clk)
  );

  always_ff @(posedge qualify_clk) begin
    qualify_pair <= square_usable && distance_square >= {spacing_min_square, 8'd0} && distance_square <= {spacing_max_square, 8'd0};
    qualify_first <= square_first;
    qualify_second <= square_second;
    qualify_rank <= square_rank;
  end

  // pair table decision
  logic [PAIRS-1:0][STRENGTH_W-1:0] slot_rank;
  logic table_full;
  logic [1:0] settle;
  logic [STRENGTH_W-1:0] lowest_rank;
  logic [4:0] lowest_slot;
  logic table_write;
  logic [4:0] write_slot;

  assign table_full = pair_count[5];
  assign advance = !(qualify_valid && qualify_pair && table_full && settle != 2'd0);

  always_comb begin
    table_write = 1'b0;
    write_slot = pair_count[4:0];
    if (qualify_valid && qualify_pair) begin
      if (!table_full)
        table_write = 1'b1;
      else if (settle == 2'd0 && qualify_rank > lowest_rank) begin
        table_write = 1'b1;
        write_slot = lowest_slot;
      end
    end
  end

  // the lowest rank is found three cycles after a table write, so decisions on a full table wait that long
  always_ff @(posedge clk)
    if (!rst_n)
      settle <= '0;
    else if (table_write)
      settle <= 2'd3;
    else if (settle != 2'd0)
      settle <= settle - 2'd1;

  always_ff @(posedge clk)
    if (!rst_n)
      pair_count <= '0;
    else if (state == IDLE && pair_start)
      pair_count <= '0;
    else if (table_write && !table_full)
      pair_count <= pair_count + 6'd1;

  // lowest rank, highest slot among equals
  typedef struct packed {
    logic [1:0] pick;
    logic [STRENGTH_W-1:0] rank;
  } lowest_t;

  function automatic lowest_t lowest_of_four(input logic [3:0][STRENGTH_W-1:0] rank);
    logic [1:0] pick;
    logic [STRENGTH_W-1:0] rank_low;
    logic [STRENGTH_W-1:0] rank_high;
    pick[0] = rank[1] <= rank[0];
    pick[1] = rank[3] <= rank[2];
    rank_low = pick[0] ? rank[1] : rank[0];
    rank_high = pick[1] ? rank[3] : rank[2];
    if (rank_high <= rank_low)
      return '{pick: {1'b1, pick[1]}, rank: rank_high};
    else
      return '{pick: {1'b0, pick[0]}, rank: rank_low};
  endfunction

  logic [7:0][STRENGTH_W-1:0] group_rank;
  logic [7:0][1:0] group_pick;
  lowest_t [1:0] half_lowest;
  logic [1:0][STRENGTH_W-1:0] half_rank;
  logic [1:0][3:0] half_slot;

  always_comb
    for (int half = 0; half < 2; half++)
      half_lowest[half] = lowest_of_four(group_rank[4*half+:4]);

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++)
      {group_pick[group], group_rank[group]} <= lowest_of_four(slot_rank[4*group+:4]);
    for (int half = 0; half < 2; half++) begin
      half_rank[half] <= half_lowest[half].rank;
      half_slot[half] <= {half_lowest[half].pick, group_pick[4*half+half_lowest[half].pick]};
    end
    if (half_rank[1] <= half_rank[0]) begin
      lowest_rank <= half_rank[1];
      lowest_slot <= {1'b1, half_slot[1]};
    end else begin
      lowest_rank <= half_rank[0];
      lowest_slot <= {1'b0, half_slot[0]};
    end
  end

  // length and angle of each slot
  logic measure_start;
  logic measure_done;
  logic [LENGTH_W-1:0] measured_length;
  logic [ANGLE_W-1:0] measured_angle;
  logic signed [15:0] signed_dx;
  logic signed [15:0] signed_dy;

  assign measure_start = square_valid && square_kind == KIND_REPLAY && advance;
  assign signed_dx = negative_x ? -16'(magnitude_x) : 16'(magnitude_x);
  assign signed_dy = negative_y ? -16'(magnitude_y) : 16'(magnitude_y);

  // the differences stay in their registers until the replayed pair's square is ready, since nothing else is issued meanwhile
  length_angle u_length_angle (
    .clk(clk),
    .rst_n(rst_n),
    .start(measure_start),
    .dx(signed_dx),
    .dy(signed_dy),
    .square(distance_square),
    .done(measure_done),
    .length(measured_length),
    .angle(measured_angle)
  );

  // pair table: a slot's word holds the rank while pairing runs, then the length and angle
  logic word_write;
  logic [4:0] word_slot;
  logic [WORD_W-1:0] word_data;
  logic [PAIRS-1:0][WORD_W-1:0] slot_word;

  assign word_write = table_write || measure_done;
  assign word_slot = measure_done ? slot_index[4:0] : write_slot;
  assign word_data = measure_done ? {measured_length, measured_angle} : WORD_W'(qualify_rank);

  for (genvar slot = 0; slot < PAIRS; slot++) begin : g_slot
    logic index_clk;
    logic word_clk;
    logic [4:0] first;
    logic [4:0] second;
    logic [WORD_W-1:0] word;

    clock_gate u_index_gate (
      .clk(clk),
      .enable(table_write && word_slot == 5'(slot)),
      .scan_en(scan_en),
      .gated_clk(index_clk)
    );

    clock_gate u_word_gate (
      .clk(clk),
      .enable(word_write && word_slot == 5'(slot)),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge index_clk) begin
      first <= qualify_first;
      second <= qualify_second;
    end

    always_ff @(posedge word_clk)
      word <= word_data;

    assign slot_first[slot] = first;
    assign slot_second[slot] = second;
    assign slot_word[slot] = word;
    assign slot_rank[slot] = word[STRENGTH_W-1:0];
  end

  // read port, one cycle after the select; the markers come from the centroids, which hold still through the back end
  always_ff @(posedge clk)
    selected_slot <= pair_select;

  assign pair_selected = {cent_point[fetch_index], cent_point[read_second], slot_word[read_slot]};

  // sequence
  always_ff @(posedge clk)
    if (!rst_n) begin
      state <= IDLE;
      pair_done <= 1'b0;
    end else begin
      pair_done <= 1'b0;
      case (state)
        IDLE:
          if (pair_start)
            state <= back_cfg.first_of_plane ? SETUP : WAIT;
        WAIT:
          if (word_match || timed_out)
            state <= SETUP;
        SETUP:
          state <= LOOP;
        LOOP:
          if (advance && !load_pending && second_index == 5'(PEAKS - 1) && first_index == 5'(PEAKS - 2))
            state <= DRAIN;
        DRAIN:
          if (!fetch_valid && !difference_valid && !square_valid && !qualify_valid)
            state <= MEASURE;
        MEASURE:
          if (slot_index == pair_count) begin
            state <= FINISH;
          end
        FINISH: begin
          state <= IDLE;
          pair_done <= 1'b1;
        end
        default:
          state <= IDLE;
      endcase
    end

  // pair indices
  always_ff @(posedge clk)
    if (state == SETUP) begin
      first_index <= '0;
      second_index <= 5'd1;
      load_pending <= 1'b1;
    end else if (state == LOOP && advance) begin
      if (load_pending)
        load_pending <= 1'b0;
      else if (second_index == 5'(PEAKS - 1)) begin
        first_index <= first_index + 5'd1;
        second_index <= first_index + 5'd2;
        load_pending <= 1'b1;
      end else
        second_index <= second_index + 5'd1;
    end

  // slot replay
  always_ff @(posedge clk)
    if (state != MEASURE) begin
      slot_index <= '0;
      replay_pending <= 1'b0;
      replay_issued <= 1'b0;
    end else if (measure_done) begin
      slot_index <= slot_index + 6'd1;
      replay_pending <= 1'b0;
      replay_issued <= 1'b0;
    end else if (issue_valid) begin
      if (replay_pending)
        replay_issued <= 1'b1;
      else
        replay_pending <= 1'b1;
    end

endmodule
