module backend_ctrl
  import hydra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_end,
  input  logic        frame_processed,
  output logic        peaks_busy,
  output logic        backend_start,
  output logic        busy,
  output logic [2:0]  frame_index,
  output logic [15:0] frame_count,
  output logic        centroid_start,
  input  logic        centroid_done,
  output logic        pair_start,
  input  logic        pair_done,
  output logic        track_start,
  input  logic        track_done,
  input  logic        track_pair,
  input  pair_t       track_best,
  output logic        side_send,
  output logic [63:0] side_word,
  output logic        warp_start,
  output pair_t       warp_pair,
  input  logic        region_done,
  output logic        ev_frame_done,
  output logic        ev_overrun,
  output logic        miss,
  output logic        result_valid
);

  typedef enum logic [2:0] {
    IDLE,
    CENTROIDS,
    PAIRING,
    TRACKING,
    WARPING
  } phase_t;

  phase_t phase;
  logic accept;
  logic tracked;
  logic warp_needed;

  assign accept = frame_end & frame_processed & (phase == IDLE);
  assign tracked = track_done & (phase == TRACKING);
  assign warp_needed = tracked & track_pair;

  // back end sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (accept) begin
            phase <= CENTROIDS;
          end
        end
        CENTROIDS: begin
          if (centroid_done) begin
            phase <= PAIRING;
          end
        end
        PAIRING: begin
          if (pair_done) begin
            phase <= TRACKING;
          end
        end
        TRACKING: begin
          if (track_done) begin
            phase <= track_pair ? WARPING : IDLE;
          end
        end
        WARPING: begin
          if (region_done) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = (phase != IDLE);
  assign peaks_busy = (phase == CENTROIDS);
  assign backend_start = accept;
  assign centroid_start = accept;
  assign pair_start = centroid_done & (phase == CENTROIDS);
  assign track_start = pair_done & (phase == PAIRING);
  assign result_valid = tracked;

  // frame counter and the index of the frame in the back end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (frame_end) begin
      frame_count <= frame_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_index <= '0;
    end else if (accept) begin
      frame_index <= frame_count[2:0];
    end
  end

  // sideband word, registered at the pins by the stream port
  point_t side_a;
  point_t side_b;

  assign side_a = track_pair ? track_best.a : '0;
  assign side_b = track_pair ? track_best.b : '0;
  assign side_send = tracked;
  assign side_word = {frame_index, track_pair, side_b.y, side_b.x, side_a.y, side_a.x};

  // lane-0 pair for the warp
  logic warp_clk;

  clock_gate u_warp_gate (
    .clk(clk),
    .enable(warp_needed),
    .scan_en(scan_en),
    .gated_clk(warp_clk)
  );

  always_ff @(posedge warp_clk) begin
    warp_pair <= track_best;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_start <= 1'b0;
      miss <= 1'b0;
    end else begin
      warp_start <= warp_needed;
      if (tracked) begin
        miss <= ~track_pair;
      end
    end
  end

  // events
  assign ev_frame_done = (tracked & ~track_pair) | (region_done & (phase == WARPING));
  assign ev_overrun = frame_end & (busy | ~frame_processed);

endmodule
