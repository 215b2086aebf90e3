module csr
  import hydra_pkg::*;
#(
  parameter int N_HYP = 16
) (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        lite_gate_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_gate_n,
  input  logic        scan_en,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  input  logic        pix_valid,
  input  logic        pix_first,
  output frame_cfg_t  frame_cfg,
  output back_cfg_t   back_cfg,
  output logic        load_flag,
  input  logic        backend_start,
  input  logic        warp_start,
  input  logic        busy,
  input  logic        miss,
  input  logic        ev_frame_done,
  input  logic        ev_upstream_timeout,
  input  logic        ev_overrun,
  input  logic        ev_abort,
  input  logic        ev_axi_rd_err,
  input  logic        ev_axi_wr_err,
  input  logic        result_valid,
  input  pair_t       best,
  input  logic [5:0]  pair_count,
  input  logic [4:0]  hyp_count,
  input  logic        peaks_valid,
  input  logic [5:0]  peak_count,
  input  logic [15:0] frame_count
);

  // word offsets
  localparam int ID = 'h00;
  localparam int CTRL = 'h01;
  localparam int STATUS = 'h02;
  localparam int IRQ_ENABLE = 'h03;
  localparam int FRAME_SIZE = 'h04;
  localparam int THRESHOLD = 'h05;
  localparam int RADII = 'h06;
  localparam int SPACING = 'h07;
  localparam int NORM_SHIFT = 'h08;
  localparam int COST_WEIGHT = 'h09;
  localparam int MISS_COST = 'h0A;
  localparam int AVG_WEIGHT = 'h0B;
  localparam int UPSTREAM_TIMEOUT = 'h0C;
  localparam int FRAME_BASE = 'h0D;
  localparam int FRAME_STRIDE = 'h0E;
  localparam int REGION_BASE = 'h0F;
  localparam int KERNEL_FULL = 'h10;
  localparam int KERNEL_HALF = 'h14;
  localparam int BEST_A = 'h20;
  localparam int BEST_B = 'h21;
  localparam int COUNTS = 'h22;
  localparam int FRAME_COUNT = 'h23;
  localparam int CONFIG = 'h24;
  localparam int WRITABLE = 24;

  // lite side
  logic core_up;
  logic req_toggle;
  logic req_write;
  logic [11:2] req_address;
  logic [31:0] req_wdata;
  logic [3:0] req_wstrb;
  logic ack_toggle;
  logic resp_error;
  logic [31:0] resp_rdata;
  logic irq_pending;

  lite_slave u_lite_slave (
    .clk(lite_clk),
    .rst_n(lite_rst_n),
    .gate_n(lite_gate_n),
    .core_gate_n(core_gate_n),
    .core_up(core_up),
    .scan_en(scan_en),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_address(req_address),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack_toggle(ack_toggle),
    .resp_error(resp_error),
    .resp_rdata(resp_rdata),
    .irq_pending(irq_pending)
  );

  // request hand-over
  // each side sees the other's reset one core_clk cycle late, as the flops that moved the toggle saw it,
  // so a toggle moved by a reset is followed and never performed
  logic lite_up;
  logic req_copy;
  logic perform;
  logic write;
  logic [9:0] word;

  always_ff @(posedge clk) begin
    lite_up <= lite_rst_n;
    core_up <= rst_n;
    req_copy <= req_toggle;
  end

  assign perform = (req_toggle != req_copy) & rst_n & lite_up;
  assign write = perform & req_write;
  assign word = req_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else begin
      ack_toggle <= ack_toggle ^ perform;
    end
  end

  // write decode
  logic [WRITABLE-1:0] write_word;

  always_comb begin
    write_word = '0;
    if (write && (word < 10'(WRITABLE))) begin
      write_word[word[4:0]] = 1'b1;
    end
  end

  // configuration registers, one clock gate for each writable byte
  // writable bits of the words from ID to KERNEL_HALF3
  localparam logic [31:0] WRITABLE_BITS [WRITABLE] = '{
    32'h0000_0000,
    32'h0000_0007,
    32'h0000_0000,
    32'h0000_00FE,
    32'h0FFF_0FFF,
    32'h00FF_FFFF,
    32'h0000_FFFF,
    32'h0FFF_0FFF,
    32'h0000_1F1F,
    32'h00FF_FFFF,
    32'h0000_FFFF,
    32'h0000_00FF,
    32'h000F_FFFF,
    32'hFFFF_FFF0,
    32'h0000_FFF0,
    32'hFFFF_FF00,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'h0000_00FF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'h0000_00FF
  };
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h0800_0800;

  logic [31:0] config_word [WRITABLE];

  for (genvar index = 0; index < WRITABLE; index++) begin : g_word
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      if (WRITABLE_BITS[index][8 * lane +: 8] != '0) begin : g_bank
        logic bank_clk;

        clock_gate u_gate (
          .clk(clk),
          .enable((write_word[index] & req_wstrb[lane]) | ~rst_n),
          .scan_en(scan_en),
          .gated_clk(bank_clk)
        );

        for (genvar position = 8 * lane; position < 8 * lane + 8; position++) begin : g_bit
          if (WRITABLE_BITS[index][position]) begin : g_stored
            logic stored;

            always_ff @(posedge bank_clk) begin
              stored <= rst_n ? req_wdata[position] : (index == FRAME_SIZE) && FRAME_SIZE_RESET[position];
            end

            assign config_word[index][position] = stored;
          end else begin : g_fixed
            assign config_word[index][position] = 1'b0;
          end
        end
      end else begin : g_fixed
        assign config_word[index][8 * lane +: 8] = '0;
      end
    end
  end

  // fields
  frame_cfg_t frame_live;
  back_cfg_t back_live;

  assign frame_live.enable = config_word[CTRL][0];
  assign frame_live.polarity = config_word[CTRL][2];
  assign frame_live.width = config_word[FRAME_SIZE][11:0];
  assign frame_live.height = config_word[FRAME_SIZE][27:16];
  assign frame_live.threshold = config_word[THRESHOLD][23:0];
  assign frame_live.nms_radius = config_word[RADII][7:0];
  assign frame_live.norm_shift_full = config_word[NORM_SHIFT][4:0];
  assign frame_live.norm_shift_half = config_word[NORM_SHIFT][12:8];
  assign frame_live.kernel_full = kernel_set(config_word[KERNEL_FULL], config_word[KERNEL_FULL + 1], config_word[KERNEL_FULL + 2], config_word[KERNEL_FULL + 3][7:0]);
  assign frame_live.kernel_half = kernel_set(config_word[KERNEL_HALF], config_word[KERNEL_HALF + 1], config_word[KERNEL_HALF + 2], config_word[KERNEL_HALF + 3][7:0]);

  assign back_live.first_of_plane = config_word[CTRL][1];
  assign back_live.excl_radius = config_word[RADII][15:8];
  assign back_live.spacing_min = config_word[SPACING][11:0];
  assign back_live.spacing_max = config_word[SPACING][27:16];
  assign back_live.weight_disp = config_word[COST_WEIGHT][7:0];
  assign back_live.weight_len = config_word[COST_WEIGHT][15:8];
  assign back_live.weight_angle = config_word[COST_WEIGHT][23:16];
  assign back_live.miss_cost = config_word[MISS_COST][15:0];
  assign back_live.avg_weight = config_word[AVG_WEIGHT][7:0];
  assign back_live.upstream_timeout = config_word[UPSTREAM_TIMEOUT][19:0];
  assign back_live.frame_base = config_word[FRAME_BASE][31:4];
  assign back_live.frame_stride = config_word[FRAME_STRIDE][15:4];
  assign back_live.region_base = config_word[REGION_BASE][31:8];
  assign back_live.width = frame_cfg.width;
  assign back_live.height = frame_cfg.height;

  // kernel bytes in register order, k00 first
  function automatic kernel_t kernel_set(input logic [31:0] word0, input logic [31:0] word1, input logic [31:0] word2, input logic [7:0] last_byte);
    kernel_set.k00 = word0[7:0];
    kernel_set.k10 = word0[15:8];
    kernel_set.k20 = word0[23:16];
    kernel_set.k01 = word0[31:24];
    kernel_set.k11 = word1[7:0];
    kernel_set.k21 = word1[15:8];
    kernel_set.k02 = word1[23:16];
    kernel_set.k12 = word1[31:24];
    kernel_set.k22 = word2[7:0];
    kernel_set.m11 = word2[15:8];
    kernel_set.m21 = word2[23:16];
    kernel_set.m12 = word2[31:24];
    kernel_set.m22 = last_byte;
  endfunction

  // load flag: a write of 1 wins over the warp's start in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_flag <= 1'b1;
    end else if (write_word[CTRL] && req_wstrb[1] && req_wdata[8]) begin
      load_flag <= 1'b1;
    end else if (warp_start) begin
      load_flag <= 1'b0;
    end
  end

  // sticky status: frame done, upstream timeout, overrun, abort, read error, write error
  logic [5:0] sticky;
  logic [5:0] sticky_set;
  logic [5:0] sticky_clear;
  logic [7:0] status;

  assign sticky_set = {ev_axi_wr_err, ev_axi_rd_err, ev_abort, ev_overrun, ev_upstream_timeout, ev_frame_done};
  assign sticky_clear = (write_word[STATUS] && req_wstrb[0]) ? {req_wdata[7:3], req_wdata[1]} : '0;
  assign status = {sticky[5:1], miss, sticky[0], busy};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  assign irq_pending = |({sticky[5:1], 1'b0, sticky[0]} & config_word[IRQ_ENABLE][7:1]);

  // frame shadow, copied in the cycle of the tuser beat
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk(clk),
    .enable((pix_valid & pix_first) | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_cfg <= frame_live;
  end

  // back-end shadow, copied when the back end starts
  logic back_clk;

  clock_gate u_back_gate (
    .clk(clk),
    .enable(backend_start | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_cfg <= back_live;
  end

  // results
  point_t best_a;
  point_t best_b;
  logic [5:0] pairs;
  logic [4:0] hypotheses;
  logic [5:0] peaks;
  logic result_clk;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      best_a <= '0;
      best_b <= '0;
      pairs <= '0;
      hypotheses <= '0;
    end else begin
      best_a <= best.a;
      best_b <= best.b;
      pairs <= pair_count;
      hypotheses <= hyp_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peaks <= '0;
    end else if (peaks_valid) begin
      peaks <= peak_count;
    end
  end

  // read
  logic [31:0] read_data;
  logic read_error;

  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (int'(word))
      ID: read_data = 32'h4853_4D45;
      CTRL: read_data = {23'b0, load_flag, config_word[CTRL][7:0]};
      STATUS: read_data = {24'b0, status};
      BEST_A: read_data = {1'b0, best_a.y, 1'b0, best_a.x};
      BEST_B: read_data = {1'b0, best_b.y, 1'b0, best_b.x};
      COUNTS: read_data = {3'b0, hypotheses, 2'b0, pairs, 10'b0, peaks};
      FRAME_COUNT: read_data = {16'b0, frame_count};
      CONFIG: read_data = {27'b0, 5'(N_HYP)};
      default: begin
        if (word < 10'(WRITABLE)) begin
          read_data = config_word[word[4:0]];
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  // response, taken by the lite side in the cycle after the access
  // the response is cleared while the core domain is in reset; in function every registered access is
  // performed before a core reset arrives, so none is answered with the cleared value
  logic response_clk;

  clock_gate u_response_gate (
    .clk(clk),
    .enable(perform | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      resp_error <= 1'b0;
      resp_rdata <= '0;
    end else begin
      resp_error <= read_error;
      resp_rdata <= read_data;
    end
  end

endmodule
