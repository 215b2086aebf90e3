`timescale 1ns/1ps

module reset_xcheck_tb;

  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic core_rst_n;
  logic lite_rst_n;

  logic [15:0] s_pix_tdata;
  logic s_pix_tvalid;
  logic s_pix_tuser;
  logic s_pix_tlast;
  logic [63:0] s_side_tdata;
  logic s_side_tvalid;
  logic [15:0] m_pix_tdata;
  logic m_pix_tvalid;
  logic m_pix_tuser;
  logic m_pix_tlast;
  logic [63:0] m_side_tdata;
  logic m_side_tvalid;

  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [31:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;

  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;

  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  hydra_sme dut (.*);

  always #0.46875 core_clk = ~core_clk;

  initial begin
    #0.001;
    forever #0.9375 lite_clk = ~lite_clk;
  end

  // control inputs are held idle, data inputs stay unknown
  initial begin
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
    s_pix_tdata = 'x;
    s_pix_tvalid = 1'b0;
    s_pix_tuser = 'x;
    s_pix_tlast = 'x;
    s_side_tdata = 'x;
    s_side_tvalid = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rdata = 'x;
    m_axi_rresp = 'x;
    m_axi_rlast = 'x;
    m_axi_rvalid = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_bresp = 'x;
    m_axi_bvalid = 1'b0;
    s_axil_awaddr = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 'x;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  end

  logic [12:0] control_outputs;
  assign control_outputs = {m_pix_tvalid, m_side_tvalid, m_axi_arvalid, m_axi_rready, m_axi_awvalid,
                            m_axi_wvalid, m_axi_bready, s_axil_awready, s_axil_wready, s_axil_bvalid,
                            s_axil_arready, s_axil_rvalid, irq};

  int core_edges = 0;
  int unknown_edges = 0;
  logic checking = 1'b0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (checking && $isunknown(control_outputs)) begin
      unknown_edges <= unknown_edges + 1;
      $display("unknown control output at edge %0d: %b", core_edges, control_outputs);
    end
  end

  // reset held past both minimum lengths, then released
  initial begin
    repeat (2) @(posedge core_clk);
    checking = 1'b1;
    repeat (30) @(posedge core_clk);
    lite_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    if (unknown_edges == 0) begin
      $display("no control output unknown over %0d core_clk edges in and after reset", core_edges - 2);
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d edges with an unknown control output", unknown_edges);
    end
    $finish;
  end

endmodule
