module axi_port (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          gate_n,
  input  logic          scan_en,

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

  input  logic          ar_valid,
  input  logic [31:4]   ar_addr,
  input  logic          ar_len,
  output logic          ar_ready,
  output logic          r_valid,
  output logic [127:0]  r_data,
  output logic [1:0]    r_resp,
  output logic          r_last,
  input  logic          aw_valid,
  input  logic [31:8]   aw_addr,
  output logic          aw_ready,
  input  logic          w_valid,
  input  logic [127:0]  w_data,
  input  logic          w_last,
  output logic          w_ready,
  output logic          b_valid,
  output logic [1:0]    b_resp
);

  logic          ar_out_valid;
  logic [31:4]   ar_out_addr;
  logic          ar_out_len;
  logic          ar_skid_valid;
  logic [31:4]   ar_skid_addr;
  logic          ar_skid_len;
  logic          ar_out_free;

  logic          r_clk;

  logic          aw_out_valid;
  logic [31:8]   aw_out_addr;

  logic          w_out_valid;
  logic [127:0]  w_out_data;
  logic          w_out_last;
  logic          w_take;
  logic          w_clk;

  // read address: output register and skid register, so that a request can enter every cycle
  // while arready reaches only the load selects
  assign ar_ready = !ar_skid_valid;
  assign ar_out_free = !ar_out_valid || m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_out_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else if (ar_out_free) begin
      ar_out_valid <= ar_skid_valid || ar_valid;
      ar_skid_valid <= 1'b0;
    end else if (ar_valid && !ar_skid_valid) begin
      ar_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_out_free) begin
      ar_out_addr <= ar_skid_valid ? ar_skid_addr : ar_addr;
      ar_out_len <= ar_skid_valid ? ar_skid_len : ar_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!ar_skid_valid) begin
      ar_skid_addr <= ar_addr;
      ar_skid_len <= ar_len;
    end
  end

  assign m_axi_araddr = {ar_out_addr, 4'd0};
  assign m_axi_arlen = {7'd0, ar_out_len};
  assign m_axi_arvalid = ar_out_valid && gate_n;

  // read data, taken every cycle because rready stays high out of reset
  assign m_axi_rready = rst_n && gate_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= m_axi_rvalid;
    end
  end

  clock_gate u_r_gate (
    .clk       (clk),
    .enable    (m_axi_rvalid),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data <= m_axi_rdata;
    r_resp <= m_axi_rresp;
    r_last <= m_axi_rlast;
  end

  // write address, one row burst at a time
  assign aw_ready = !aw_out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_out_valid <= 1'b0;
    end else if (aw_out_valid) begin
      aw_out_valid <= !m_axi_awready;
    end else begin
      aw_out_valid <= aw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!aw_out_valid) begin
      aw_out_addr <= aw_addr;
    end
  end

  assign m_axi_awaddr = {aw_out_addr, 8'd0};
  assign m_axi_awlen = 8'd15;
  assign m_axi_awvalid = aw_out_valid && gate_n;

  // write data; the region offers a beat at most every other cycle, so one register suffices
  assign w_ready = !w_out_valid;
  assign w_take = w_valid && !w_out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_out_valid <= 1'b0;
    end else if (w_out_valid) begin
      w_out_valid <= !m_axi_wready;
    end else begin
      w_out_valid <= w_valid;
    end
  end

  clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_take),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_out_data <= w_data;
    w_out_last <= w_last;
  end

  assign m_axi_wdata = w_out_data;
  assign m_axi_wlast = w_out_last;
  assign m_axi_wvalid = w_out_valid && gate_n;

  // write response
  assign m_axi_bready = rst_n && gate_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= m_axi_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= m_axi_bresp;
  end

endmodule
