module lite_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_n,
  input  logic        core_gate_n,
  input  logic        core_up,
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
  output logic        req_toggle,
  output logic        req_write,
  output logic [11:2] req_address,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata,
  input  logic        irq_pending
);

  logic awready;
  logic wready;
  logic arready;
  logic bvalid;
  logic rvalid;
  logic slverr;
  logic irq_level;

  // ports quiet from the moment either reset falls
  logic open;

  assign open = rst_n & gate_n & core_gate_n;
  assign s_axil_awready = awready & open;
  assign s_axil_wready = wready & open;
  assign s_axil_arready = arready & open;
  assign s_axil_bvalid = bvalid & gate_n;
  assign s_axil_rvalid = rvalid & gate_n;
  assign s_axil_bresp = {slverr, 1'b0};
  assign s_axil_rresp = {slverr, 1'b0};
  assign irq = irq_level & gate_n;

  // transfers
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_take;
  logic r_take;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign b_take = s_axil_bready & s_axil_bvalid;
  assign r_take = s_axil_rready & s_axil_rvalid;

  // access held until it is handed over
  // the readies are offered to one kind of access at a time, so a read address is taken only while
  // no part of a write is taken or held, and is handed over at the edge that takes it
  logic aw_held;
  logic w_held;
  logic [11:2] aw_address;
  logic [11:2] ar_address;
  logic in_flight;
  logic aw_have;
  logic w_have;
  logic write_issue;
  logic read_issue;

  assign aw_have = aw_held | aw_take;
  assign w_have = w_held | w_take;
  assign write_issue = aw_have & w_have;
  assign read_issue = ar_take;

  // response: the core's answer, or slverr when the core domain was in reset
  logic ack_copy;
  logic ack_seen;
  logic done;

  assign ack_seen = (ack_toggle != ack_copy) & core_up;
  assign done = in_flight & (ack_seen | ~core_up);

  always_ff @(posedge clk) begin
    ack_copy <= ack_toggle;
  end

  // next state
  logic aw_held_next;
  logic w_held_next;
  logic in_flight_next;
  logic bvalid_next;
  logic rvalid_next;
  logic idle_next;

  assign aw_held_next = aw_have & ~write_issue;
  assign w_held_next = w_have & ~write_issue;
  assign in_flight_next = write_issue | read_issue | (in_flight & ~done);
  assign bvalid_next = (bvalid & ~b_take) | (done & req_write);
  assign rvalid_next = (rvalid & ~r_take) | (done & ~req_write);
  assign idle_next = ~(in_flight_next | bvalid_next | rvalid_next);

  // offer of the next cycle: a slave that holds part of a write offers only the missing part; an idle
  // slave offers the read when a read address waits and either no write waits or the last access was
  // a write, and the write otherwise; a write or read waits when its valid is high and not taken
  logic write_waits;
  logic read_alone;
  logic read_offer;

  assign write_waits = s_axil_awvalid | s_axil_wvalid;
  assign read_alone = s_axil_arvalid & ~write_waits;
  assign read_offer = (read_alone | (s_axil_arvalid & req_write)) & ~aw_held_next & ~w_held_next;

  // the ready flops are set in reset so that the ports accept in the first cycle after it ends;
  // the last access counts as a read there
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      in_flight <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      awready <= core_up & ~read_alone;
      wready <= core_up & ~read_alone;
      arready <= core_up & read_alone;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      in_flight <= in_flight_next;
      bvalid <= bvalid_next;
      rvalid <= rvalid_next;
      req_toggle <= req_toggle ^ (write_issue | read_issue);
      if (write_issue) begin
        req_write <= 1'b1;
      end else if (read_issue) begin
        req_write <= 1'b0;
      end
      awready <= core_up & idle_next & ~aw_held_next & ~read_offer;
      wready <= core_up & idle_next & ~w_held_next & ~read_offer;
      arready <= core_up & idle_next & read_offer;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_address <= s_axil_awaddr[11:2];
    end
    if (ar_take) begin
      ar_address <= s_axil_araddr[11:2];
    end
    if (done) begin
      slverr <= ~ack_seen | resp_error;
    end
  end

  assign req_address = req_write ? aw_address : ar_address;

  // write data
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(w_take),
    .scan_en(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    req_wdata <= s_axil_wdata;
    req_wstrb <= s_axil_wstrb;
  end

  // read data
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk(clk),
    .enable(done),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    s_axil_rdata <= resp_rdata;
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= irq_pending;
    end
  end

endmodule
