module tracker
  import hydra_pkg::*;
#(
  parameter int N_HYP = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  back_cfg_t back_cfg,
  input  logic track_start,
  input  logic [5:0] pair_count,
  output logic [4:0] pair_select,
  input  pair_t pair_selected,
  output logic track_done,
  output logic track_pair,
  output pair_t track_best,
  output logic [4:0] hyp_count
);

  localparam int LEAVES = 32;
  localparam int LANE_W = $clog2(N_HYP);
  localparam int DEPTH = 7;

  typedef enum logic [2:0] {
    IDLE,
    SCORE,
    DRAIN,
    COMMIT,
    SETTLE,
    FINISH
  } state_t;

  typedef struct packed {
    logic valid;
    logic [4:0] lane;
    logic [COST_W-1:0] cost;
  } node_t;

  typedef struct packed {
    logic miss;
    logic [4:0] slot;
    logic order;
    logic [COST_W-1:0] cost;
  } entry_t;

  state_t state;
  logic [N_HYP-1:0] list_valid;
  entry_t [N_HYP-1:0] list_entry;

  // issue: each pair in both orders on consecutive cycles, then each lane unmatched
  logic [4:0] issue_index;
  logic issue_order;
  logic issue_miss;
  logic issue_valid;

  assign issue_valid = state == SCORE;

  always_ff @(posedge clk)
    if (state == IDLE) begin
      issue_index <= '0;
      issue_order <= 1'b0;
      issue_miss <= pair_count == 6'd0;
    end else if (state == SCORE) begin
      if (issue_miss)
        issue_index <= issue_index + 5'd1;
      else if (!issue_order)
        issue_order <= 1'b1;
      else if (6'(issue_index) == pair_count - 6'd1) begin
        issue_index <= '0;
        issue_order <= 1'b0;
        issue_miss <= 1'b1;
      end else begin
        issue_index <= issue_index + 5'd1;
        issue_order <= 1'b0;
      end
    end

  // pair bus: the read port answers a select in the next cycle, and the bus holds the pair one cycle later
  logic commit_issue;
  logic commit_fetch;
  entry_t commit_fetch_entry;
  logic [LANE_W-1:0] commit_index;
  logic select_swap;
  logic read_swap;
  pair_t bus_pair;

  assign commit_issue = state == COMMIT;
  assign pair_select = commit_issue ? list_entry[commit_index].slot : issue_index;
  assign select_swap = commit_issue ? list_entry[commit_index].order : issue_order && !issue_miss;

  always_ff @(posedge clk)
    read_swap <= select_swap;

  // the swapped order exchanges the markers and turns the angle by half a turn
  always_ff @(posedge clk)
    if (read_swap) begin
      bus_pair.a <= pair_selected.b;
      bus_pair.b <= pair_selected.a;
      bus_pair.length <= pair_selected.length;
      bus_pair.angle <= {~pair_selected.angle[ANGLE_W-1], pair_selected.angle[ANGLE_W-2:0]};
    end else
      bus_pair <= pair_selected;

  // candidate tags, one stage for each cycle from the select to the best predecessor
  logic [DEPTH-1:0] tag_valid;
  logic [DEPTH-1:0] tag_order;
  logic [DEPTH-1:0] tag_miss;
  logic [DEPTH-1:0][4:0] tag_index;

  always_ff @(posedge clk)
    if (!rst_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[DEPTH-2:0], issue_valid};

  always_ff @(posedge clk) begin
    tag_order <= {tag_order[DEPTH-2:0], issue_order};
    tag_miss <= {tag_miss[DEPTH-2:0], issue_miss};
    tag_index <= {tag_index[DEPTH-2:0], issue_index};
  end

  // lanes
  logic [N_HYP-1:0] lane_valid;
  pair_t [N_HYP-1:0] lane_hypothesis;
  logic [N_HYP-1:0][COST_W-1:0] lane_cost;
  logic [N_HYP-1:0][COST_W-1:0] lane_score;
  logic [N_HYP-1:0] load_pair;
  logic [N_HYP-1:0] load_shift;
  logic [N_HYP-1:0] load_cost;
  logic [N_HYP-1:0] invalidate;
  logic [COST_W-1:0] commit_cost;

  for (genvar lane = 0; lane < N_HYP; lane++) begin : g_lane
    logic shift_valid;
    pair_t shift_hypothesis;
    logic [COST_W-1:0] shift_cost;

    if (lane == 0) begin : g_first
      assign shift_valid = 1'b0;
      assign shift_hypothesis = '0;
      assign shift_cost = '0;
    end else begin : g_next
      assign shift_valid = lane_valid[lane-1];
      assign shift_hypothesis = lane_hypothesis[lane-1];
      assign shift_cost = lane_cost[lane-1];
    end

    tracker_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .weight_disp(back_cfg.weight_disp),
      .weight_len(back_cfg.weight_len),
      .weight_angle(back_cfg.weight_angle),
      .pair(bus_pair),
      .load_pair(load_pair[lane]),
      .load_shift(load_shift[lane]),
      .load_cost(load_cost[lane]),
      .invalidate(invalidate[lane]),
      .cost_in(commit_cost),
      .shift_valid(shift_valid),
      .shift_hypothesis(shift_hypothesis),
      .shift_cost(shift_cost),
      .hypothesis_valid(lane_valid[lane]),
      .hypothesis(lane_hypothesis[lane]),
      .hypothesis_cost(lane_cost[lane]),
      .score(lane_score[lane])
    );
  end

  // best predecessor of one order: lowest cost, then lower lane
  function automatic node_t merge(input node_t left, input node_t right);
    if (right.valid && (!left.valid || right.cost < left.cost))
      return right;
    else
      return left;
  endfunction

  node_t [LEAVES-1:0] leaf;
  node_t [LEAVES/2-1:0] level1;
  node_t [LEAVES/4-1:0] level2;
  node_t [LEAVES/4-1:0] level2_q;
  node_t [LEAVES/8-1:0] level3;
  node_t [LEAVES/16-1:0] level4;
  node_t best;

  always_comb begin
    for (int node = 0; node < LEAVES; node++) begin
      leaf[node] = '0;
      if (node < N_HYP) begin
        leaf[node].valid = lane_valid[node];
        leaf[node].lane = 5'(node);
        leaf[node].cost = lane_score[node];
      end
    end
    for (int node = 0; node < LEAVES / 2; node++)
      level1[node] = merge(leaf[2*node], leaf[2*node+1]);
    for (int node = 0; node < LEAVES / 4; node++)
      level2[node] = merge(level1[2*node], level1[2*node+1]);
    for (int node = 0; node < LEAVES / 8; node++)
      level3[node] = merge(level2_q[2*node], level2_q[2*node+1]);
    for (int node = 0; node < LEAVES / 16; node++)
      level4[node] = merge(level3[2*node], level3[2*node+1]);
  end

  always_ff @(posedge clk) begin
    level2_q <= level2;
    best <= merge(level4[0], level4[1]);
  end

  // unmatched hypotheses
  logic [LEAVES-1:0] padded_valid;
  logic [LEAVES-1:0][COST_W-1:0] padded_cost;
  logic miss_source_valid;
  logic [COST_W-1:0] miss_source_cost;
  logic miss_total_valid;
  logic [COST_W-1:0] miss_total;
  logic [COST_W:0] miss_sum;

  always_comb begin
    padded_valid = '0;
    padded_cost = '0;
    padded_valid[N_HYP-1:0] = lane_valid;
    padded_cost[N_HYP-1:0] = lane_cost;
  end

  assign miss_sum = {1'b0, miss_source_cost} + {1'b0, back_cfg.miss_cost};

  always_ff @(posedge clk) begin
    miss_source_valid <= padded_valid[tag_index[DEPTH-3]];
    miss_source_cost <= padded_cost[tag_index[DEPTH-3]];
    miss_total_valid <= miss_source_valid;
    miss_total <= miss_sum[COST_W] ? {COST_W{1'b1}} : miss_sum[COST_W-1:0];
  end

  // candidate list, kept sorted by cost; a later candidate goes behind equal costs
  logic candidate_valid;
  entry_t candidate;
  logic [N_HYP-1:0] list_stay;
  logic [4:0] list_count;

  // both orders of a pair: the lower cost, then the lower lane, then the straight order
  logic [4:0] straight_lane;
  logic [COST_W-1:0] straight_cost;
  logic take_swapped;

  always_ff @(posedge clk)
    if (tag_valid[DEPTH-1] && !tag_order[DEPTH-1]) begin
      straight_lane <= best.lane;
      straight_cost <= best.cost;
    end

  assign take_swapped = best.cost < straight_cost || (best.cost == straight_cost && best.lane < straight_lane);

  always_comb begin
    candidate_valid = tag_valid[DEPTH-1] && (tag_miss[DEPTH-1] ? miss_total_valid : tag_order[DEPTH-1]);
    candidate.miss = tag_miss[DEPTH-1];
    candidate.slot = tag_index[DEPTH-1];
    if (tag_miss[DEPTH-1]) begin
      candidate.order = 1'b0;
      candidate.cost = miss_total;
    end else if (!best.valid) begin
      candidate.order = 1'b0;
      candidate.cost = '0;
    end else if (take_swapped) begin
      candidate.order = 1'b1;
      candidate.cost = best.cost;
    end else begin
      candidate.order = 1'b0;
      candidate.cost = straight_cost;
    end
  end

  for (genvar position = 0; position < N_HYP; position++) begin : g_list
    logic take;
    logic entry_clk;
    logic valid;
    entry_t entry;
    logic previous_valid;
    entry_t previous_entry;
    logic previous_stay;

    assign list_stay[position] = list_valid[position] && list_entry[position].cost <= candidate.cost;
    assign take = candidate_valid && !list_stay[position];

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(take),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    if (position == 0) begin : g_head
      assign previous_valid = 1'b1;
      assign previous_entry = candidate;
      assign previous_stay = 1'b1;
    end else begin : g_tail
      assign previous_valid = list_valid[position-1];
      assign previous_entry = list_entry[position-1];
      assign previous_stay = list_stay[position-1];
    end

    always_ff @(posedge clk)
      if (!rst_n)
        valid <= 1'b0;
      else if (state == IDLE && track_start)
        valid <= 1'b0;
      else if (take)
        valid <= previous_stay || previous_valid;

    always_ff @(posedge entry_clk)
      if (previous_stay)
        entry <= candidate;
      else
        entry <= previous_entry;

    assign list_valid[position] = valid;
    assign list_entry[position] = entry;
  end

  always_ff @(posedge clk)
    if (state == IDLE && track_start)
      list_count <= '0;
    else if (candidate_valid && list_count != 5'(N_HYP))
      list_count <= list_count + 5'd1;

  // commit in place, from lane 0 upwards: a pair entry shifts the lanes behind it down by one, so
  // each surviving old hypothesis, which keeps its lane order, already sits in the lane it is due in
  logic [LANE_W-1:0] commit_fetch_lane;
  logic commit_valid;
  logic [LANE_W-1:0] commit_lane;
  logic commit_entry_valid;
  logic commit_miss;
  logic commit_fetch_entry_valid;

  always_ff @(posedge clk)
    if (!rst_n) begin
      commit_fetch <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      commit_fetch <= commit_issue;
      commit_valid <= commit_fetch;
    end

  always_ff @(posedge clk) begin
    commit_fetch_lane <= commit_index;
    commit_fetch_entry <= list_entry[commit_index];
    commit_fetch_entry_valid <= list_valid[commit_index];
    commit_lane <= commit_fetch_lane;
    commit_entry_valid <= commit_fetch_entry_valid;
    commit_miss <= commit_fetch_entry.miss;
    commit_cost <= commit_fetch_entry.cost - list_entry[0].cost;
  end

  always_comb
    for (int lane = 0; lane < N_HYP; lane++) begin
      invalidate[lane] = commit_valid && !commit_entry_valid && commit_lane == LANE_W'(lane);
      load_pair[lane] = commit_valid && commit_entry_valid && !commit_miss && commit_lane == LANE_W'(lane);
      load_shift[lane] = commit_valid && commit_entry_valid && !commit_miss && commit_lane < LANE_W'(lane);
      load_cost[lane] = commit_valid && commit_entry_valid && commit_miss && commit_lane == LANE_W'(lane);
    end

  // sequence
  always_ff @(posedge clk)
    if (state == COMMIT)
      commit_index <= commit_index + LANE_W'(1);
    else
      commit_index <= '0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      state <= IDLE;
      track_done <= 1'b0;
      track_pair <= 1'b0;
      hyp_count <= '0;
    end else begin
      track_done <= 1'b0;
      case (state)
        IDLE:
          if (track_start)
            state <= SCORE;
        SCORE:
          if (issue_miss && issue_index == 5'(N_HYP - 1))
            state <= DRAIN;
        DRAIN:
          if (tag_valid == '0)
            state <= COMMIT;
        COMMIT:
          if (commit_index == LANE_W'(N_HYP - 1))
            state <= SETTLE;
        SETTLE:
          if (!commit_fetch && !commit_valid)
            state <= FINISH;
        FINISH: begin
          state <= IDLE;
          track_done <= 1'b1;
          track_pair <= list_valid[0] && !list_entry[0].miss;
          hyp_count <= list_count;
        end
        default:
          state <= IDLE;
      endcase
    end

  assign track_best = lane_valid[0] ? lane_hypothesis[0] : '0;

endmodule
