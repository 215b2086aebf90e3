module hydra_sme
  import hydra_pkg::*;
#(
  parameter int N_HYP = 8
) (
  input  logic          core_clk,
  input  logic          lite_clk,
  input  logic          core_rst_n,
  input  logic          lite_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic [15:0]   s_pix_tdata,
  input  logic          s_pix_tvalid,
  input  logic          s_pix_tuser,
  input  logic          s_pix_tlast,
  input  logic [63:0]   s_side_tdata,
  input  logic          s_side_tvalid,
  output logic [15:0]   m_pix_tdata,
  output logic          m_pix_tvalid,
  output logic          m_pix_tuser,
  output logic          m_pix_tlast,
  output logic [63:0]   m_side_tdata,
  output logic          m_side_tvalid,

  output logic [31:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [127:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  output logic [31:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [127:0]  m_axi_wdata,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,

  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic          irq
);

  // scan chains are stitched by placement
  assign scan_out = '0;

  // resets
  logic core_gate_n;
  logic core_rst_sync_n;
  logic lite_gate_n;
  logic lite_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .gate_n    (core_gate_n),
    .rst_n     (core_rst_sync_n)
  );

  // the core reset also gates the lite ports, so its release must come on lite_clk
  logic core_lite_gate_n;
  logic core_lite_rst_n;

  reset_sync u_core_lite_reset_sync (
    .clk       (lite_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .gate_n    (core_lite_gate_n),
    .rst_n     (core_lite_rst_n)
  );

  reset_sync u_lite_reset_sync (
    .clk       (lite_clk),
    .rst_in_n  (lite_rst_n),
    .test_mode (test_mode),
    .gate_n    (lite_gate_n),
    .rst_n     (lite_rst_sync_n)
  );

  // streams
  logic               pix_valid;
  logic [PIXEL_W-1:0] pix_data;
  logic               pix_first;
  logic               side_valid;
  logic [63:0]        side_data;
  logic               side_send;
  logic [63:0]        side_word;

  stream_port u_stream_port (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .gate_n        (core_gate_n),
    .s_pix_tdata   (s_pix_tdata),
    .s_pix_tvalid  (s_pix_tvalid),
    .s_pix_tuser   (s_pix_tuser),
    .s_pix_tlast   (s_pix_tlast),
    .s_side_tdata  (s_side_tdata),
    .s_side_tvalid (s_side_tvalid),
    .m_pix_tdata   (m_pix_tdata),
    .m_pix_tvalid  (m_pix_tvalid),
    .m_pix_tuser   (m_pix_tuser),
    .m_pix_tlast   (m_pix_tlast),
    .m_side_tdata  (m_side_tdata),
    .m_side_tvalid (m_side_tvalid),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_first     (pix_first),
    .side_valid    (side_valid),
    .side_data     (side_data),
    .side_send     (side_send),
    .side_word     (side_word)
  );

  // registers
  frame_cfg_t  frame_cfg;
  back_cfg_t   back_cfg;
  logic        load_flag;
  logic        backend_start;
  logic        warp_start;
  logic        busy;
  logic        miss;
  logic        ev_frame_done;
  logic        ev_upstream_timeout;
  logic        ev_overrun;
  logic        ev_abort;
  logic        ev_axi_rd_err;
  logic        ev_axi_wr_err;
  logic        result_valid;
  logic [5:0]  pair_count;
  logic [4:0]  hyp_count;
  logic        centroid_done;
  logic [5:0]  peak_count;
  logic [15:0] frame_count;
  pair_t       track_best;

  csr #(
    .N_HYP (N_HYP)
  ) u_csr (
    .lite_clk            (lite_clk),
    .lite_rst_n          (lite_rst_sync_n),
    .lite_gate_n         (lite_gate_n),
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .core_gate_n         (core_lite_gate_n),
    .scan_en             (scan_en),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .irq                 (irq),
    .pix_valid           (pix_valid),
    .pix_first           (pix_first),
    .frame_cfg           (frame_cfg),
    .back_cfg            (back_cfg),
    .load_flag           (load_flag),
    .backend_start       (backend_start),
    .warp_start          (warp_start),
    .busy                (busy),
    .miss                (miss),
    .ev_frame_done       (ev_frame_done),
    .ev_upstream_timeout (ev_upstream_timeout),
    .ev_overrun          (ev_overrun),
    .ev_abort            (ev_abort),
    .ev_axi_rd_err       (ev_axi_rd_err),
    .ev_axi_wr_err       (ev_axi_wr_err),
    .result_valid        (result_valid),
    .best                (track_best),
    .pair_count          (pair_count),
    .hyp_count           (hyp_count),
    .peaks_valid         (centroid_done),
    .peak_count          (peak_count),
    .frame_count         (frame_count)
  );

  // back-end sequence
  logic       frame_end;
  logic       frame_processed;
  logic       peaks_busy;
  logic [2:0] frame_index;
  logic       centroid_start;
  logic       pair_start;
  logic       pair_done;
  logic       track_start;
  logic       track_done;
  logic       track_pair;
  pair_t      warp_pair;
  logic       region_done;

  backend_ctrl u_backend_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .frame_end       (frame_end),
    .frame_processed (frame_processed),
    .peaks_busy      (peaks_busy),
    .backend_start   (backend_start),
    .busy            (busy),
    .frame_index     (frame_index),
    .frame_count     (frame_count),
    .centroid_start  (centroid_start),
    .centroid_done   (centroid_done),
    .pair_start      (pair_start),
    .pair_done       (pair_done),
    .track_start     (track_start),
    .track_done      (track_done),
    .track_pair      (track_pair),
    .track_best      (track_best),
    .side_send       (side_send),
    .side_word       (side_word),
    .warp_start      (warp_start),
    .warp_pair       (warp_pair),
    .region_done     (region_done),
    .ev_frame_done   (ev_frame_done),
    .ev_overrun      (ev_overrun),
    .miss            (miss),
    .result_valid    (result_valid)
  );

  // front end
  logic                          full_column_valid;
  logic [4:0][PIXEL_W-1:0]       full_column;
  logic [DIM_W-1:0]              full_column_x;
  logic [DIM_W-1:0]              full_column_y;
  logic                          full_column_first;
  logic                          half_column_valid;
  logic [4:0][PIXEL_W-1:0]       half_column;
  logic [DIM_W-1:0]              half_column_x;
  logic [DIM_W-1:0]              half_column_y;
  logic                          half_column_last;

  line_buffer u_line_buffer (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .pix_first         (pix_first),
    .frame_cfg         (frame_cfg),
    .peaks_busy        (peaks_busy),
    .frame_end         (frame_end),
    .frame_processed   (frame_processed),
    .ev_abort          (ev_abort),
    .full_column_valid (full_column_valid),
    .full_column       (full_column),
    .full_column_x     (full_column_x),
    .full_column_y     (full_column_y),
    .full_column_first (full_column_first),
    .half_column_valid (half_column_valid),
    .half_column       (half_column),
    .half_column_x     (half_column_x),
    .half_column_y     (half_column_y),
    .half_column_last  (half_column_last)
  );

  logic                          full_window_valid;
  logic [4:0][4:0][PIXEL_W-1:0]  full_window;
  point_t                        full_centre;
  logic                          full_candidate;
  logic                          full_first;
  logic                          half_window_valid;
  logic [4:0][4:0][PIXEL_W-1:0]  half_window;
  point_t                        half_centre;
  logic                          half_candidate;
  logic                          half_last;

  window u_window (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .full_column_valid (full_column_valid),
    .full_column       (full_column),
    .full_column_x     (full_column_x),
    .full_column_y     (full_column_y),
    .full_column_first (full_column_first),
    .half_column_valid (half_column_valid),
    .half_column       (half_column),
    .half_column_x     (half_column_x),
    .half_column_y     (half_column_y),
    .half_column_last  (half_column_last),
    .full_window_valid (full_window_valid),
    .full_window       (full_window),
    .full_centre       (full_centre),
    .full_candidate    (full_candidate),
    .full_first        (full_first),
    .half_window_valid (half_window_valid),
    .half_window       (half_window),
    .half_centre       (half_centre),
    .half_candidate    (half_candidate),
    .half_last         (half_last)
  );

  logic                  candidate_valid;
  logic                  candidate_clear;
  logic                  candidate_last;
  logic                  candidate_scale;
  point_t                candidate_point;
  logic [STRENGTH_W-1:0] candidate_strength;
  logic                  candidate_trace_negative;
  logic                  candidate_trace_positive;
  logic [17:0]           candidate_weight_sum;
  logic signed [16:0]    candidate_x_sum;
  logic signed [16:0]    candidate_y_sum;

  hessian u_hessian (
    .clk                      (core_clk),
    .rst_n                    (core_rst_sync_n),
    .scan_en                  (scan_en),
    .frame_cfg                (frame_cfg),
    .full_window_valid        (full_window_valid),
    .full_window              (full_window),
    .full_centre              (full_centre),
    .full_candidate           (full_candidate),
    .full_first               (full_first),
    .half_window_valid        (half_window_valid),
    .half_window              (half_window),
    .half_centre              (half_centre),
    .half_candidate           (half_candidate),
    .half_last                (half_last),
    .candidate_valid          (candidate_valid),
    .candidate_clear          (candidate_clear),
    .candidate_last           (candidate_last),
    .candidate_scale          (candidate_scale),
    .candidate_point          (candidate_point),
    .candidate_strength       (candidate_strength),
    .candidate_trace_negative (candidate_trace_negative),
    .candidate_trace_positive (candidate_trace_positive),
    .candidate_weight_sum     (candidate_weight_sum),
    .candidate_x_sum          (candidate_x_sum),
    .candidate_y_sum          (candidate_y_sum)
  );

  logic [PEAKS-1:0]                 cent_valid;
  point_t [PEAKS-1:0]               cent_point;
  logic [PEAKS-1:0][STRENGTH_W-1:0] cent_strength;

  peak_list u_peak_list (
    .clk                      (core_clk),
    .rst_n                    (core_rst_sync_n),
    .scan_en                  (scan_en),
    .frame_cfg                (frame_cfg),
    .candidate_valid          (candidate_valid),
    .candidate_clear          (candidate_clear),
    .candidate_last           (candidate_last),
    .candidate_scale          (candidate_scale),
    .candidate_point          (candidate_point),
    .candidate_strength       (candidate_strength),
    .candidate_trace_negative (candidate_trace_negative),
    .candidate_trace_positive (candidate_trace_positive),
    .candidate_weight_sum     (candidate_weight_sum),
    .candidate_x_sum          (candidate_x_sum),
    .candidate_y_sum          (candidate_y_sum),
    .centroid_start           (centroid_start),
    .centroid_done            (centroid_done),
    .cent_valid               (cent_valid),
    .cent_point               (cent_point),
    .cent_strength            (cent_strength),
    .peak_count               (peak_count)
  );

  // pairing and tracking
  logic [4:0] pair_select;
  pair_t      pair_selected;

  pairing u_pairing (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .back_cfg            (back_cfg),
    .frame_index         (frame_index),
    .side_valid          (side_valid),
    .side_data           (side_data),
    .pair_start          (pair_start),
    .cent_valid          (cent_valid),
    .cent_point          (cent_point),
    .cent_strength       (cent_strength),
    .pair_done           (pair_done),
    .ev_upstream_timeout (ev_upstream_timeout),
    .pair_count          (pair_count),
    .pair_select         (pair_select),
    .pair_selected       (pair_selected)
  );

  tracker #(
    .N_HYP (N_HYP)
  ) u_tracker (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .back_cfg      (back_cfg),
    .track_start   (track_start),
    .pair_count    (pair_count),
    .pair_select   (pair_select),
    .pair_selected (pair_selected),
    .track_done    (track_done),
    .track_pair    (track_pair),
    .track_best    (track_best),
    .hyp_count     (hyp_count)
  );

  // warp, region and the frame-store port
  logic          ar_valid;
  logic [31:4]   ar_addr;
  logic          ar_len;
  logic          ar_ready;
  logic          r_valid;
  logic [127:0]  r_data;
  logic [1:0]    r_resp;
  logic          r_last;
  logic          aw_valid;
  logic [31:8]   aw_addr;
  logic          aw_ready;
  logic          w_valid;
  logic [127:0]  w_data;
  logic          w_last;
  logic          w_ready;
  logic          b_valid;
  logic [1:0]    b_resp;
  logic          sample_valid;
  logic [15:0]   sample_value;
  logic          sample_load;

  warp u_warp (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .back_cfg      (back_cfg),
    .warp_start    (warp_start),
    .load_flag     (load_flag),
    .warp_pair     (warp_pair),
    .ar_valid      (ar_valid),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .ar_ready      (ar_ready),
    .r_valid       (r_valid),
    .r_data        (r_data),
    .r_resp        (r_resp),
    .r_last        (r_last),
    .sample_valid  (sample_valid),
    .sample_value  (sample_value),
    .sample_load   (sample_load),
    .ev_axi_rd_err (ev_axi_rd_err)
  );

  region u_region (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .back_cfg      (back_cfg),
    .sample_valid  (sample_valid),
    .sample_value  (sample_value),
    .sample_load   (sample_load),
    .aw_valid      (aw_valid),
    .aw_addr       (aw_addr),
    .aw_ready      (aw_ready),
    .w_valid       (w_valid),
    .w_data        (w_data),
    .w_last        (w_last),
    .w_ready       (w_ready),
    .b_valid       (b_valid),
    .b_resp        (b_resp),
    .region_done   (region_done),
    .ev_axi_wr_err (ev_axi_wr_err)
  );

  axi_port u_axi_port (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .gate_n        (core_gate_n),
    .scan_en       (scan_en),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .ar_valid      (ar_valid),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .ar_ready      (ar_ready),
    .r_valid       (r_valid),
    .r_data        (r_data),
    .r_resp        (r_resp),
    .r_last        (r_last),
    .aw_valid      (aw_valid),
    .aw_addr       (aw_addr),
    .aw_ready      (aw_ready),
    .w_valid       (w_valid),
    .w_data        (w_data),
    .w_last        (w_last),
    .w_ready       (w_ready),
    .b_valid       (b_valid),
    .b_resp        (b_resp)
  );

endmodule
