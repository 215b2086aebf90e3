`timescale 1ns/1fs

module lite_order_tb;

  localparam real CORE_PERIOD = 0.9375;
  localparam logic [11:0] REG_THRESHOLD = 12'h014;
  localparam logic [31:0] THRESHOLD_MASK = 32'h00FF_FFFF;
  localparam logic [1:0] OKAY = 2'b00;

  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  logic [15:0] s_pix_tdata = '0;
  logic s_pix_tvalid = 1'b0;
  logic s_pix_tuser = 1'b0;
  logic s_pix_tlast = 1'b0;
  logic [63:0] s_side_tdata = '0;
  logic s_side_tvalid = 1'b0;
  logic [15:0] m_pix_tdata;
  logic m_pix_tvalid;
  logic m_pix_tuser;
  logic m_pix_tlast;
  logic [63:0] m_side_tdata;
  logic m_side_tvalid;

  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [31:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  logic [127:0] m_axi_wdata;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_bready;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic irq;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  hydra_sme dut (.*);

  // both clocks come from one process, so each lite_clk rise lands in the time step of a core_clk rise
  initial forever begin
    #(CORE_PERIOD / 2.0);
    core_clk = 1'b1;
    lite_clk = ~lite_clk;
    #(CORE_PERIOD / 2.0);
    core_clk = 1'b0;
  end

  // drive delay after an edge
  task automatic settle();
    #(CORE_PERIOD / 8.0);
  endtask

  // failures and lite_clk edges
  int failures = 0;
  longint lite_edge = 0;

  task automatic fail(input string name, input string detail);
    failures++;
    $display("CHECK %s FAIL %s (lite edge %0d)", name, detail, lite_edge);
  endtask

  // threshold register model
  logic [31:0] threshold = '0;

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & THRESHOLD_MASK;
    if (address[11:2] == REG_THRESHOLD[11:2])
      threshold = (threshold & ~mask) | (data & mask);
  endtask

  // lite_clk edge monitor
  bit          order_watch = 1'b0;
  string       order_case = "";
  bit          order_address_held = 1'b0;
  bit          order_data_held = 1'b0;
  bit          order_last_write = 1'b0;
  logic [11:0] order_address;
  logic [31:0] order_data;
  logic [3:0]  order_strobe;
  longint      order_write_edges [$];
  longint      order_read_edges [$];
  logic [31:0] order_read_want [$];
  int          read_waits = 0;
  int          write_waits = 0;
  bit          readies_reported = 1'b0;
  bit          offer_reported [string];
  bit          offer_due = 1'b0;
  bit          offer_read;
  string       offer_reason;
  int          offers_both_waiting = 0;

  always @(posedge lite_clk) begin
    lite_edge++;
    if (!order_watch) begin
      offer_due = 1'b0;
    end else begin
      bit address_now, data_now, read_now, write_now, write_waiting, read_waiting;
      longint taken;
      logic [31:0] want;
      address_now = s_axil_awvalid && s_axil_awready;
      data_now = s_axil_wvalid && s_axil_wready;
      read_now = s_axil_arvalid && s_axil_arready;
      write_now = (order_address_held || address_now) && (order_data_held || data_now);
      write_waiting = (s_axil_awvalid || s_axil_wvalid || order_address_held || order_data_held) && !write_now;
      read_waiting = s_axil_arvalid && !read_now;

      // readies for one kind
      if (s_axil_arready && (s_axil_awready || s_axil_wready) && !readies_reported) begin
        fail("lite readies for one kind", $sformatf("%s: arready with awready %b wready %b", order_case,
             s_axil_awready, s_axil_wready));
        readies_reported = 1'b1;
      end

      // the offer follows the requests that waited at the edge before; each situation is reported once a case
      if (offer_due && !offer_reported.exists(offer_reason)
          && (offer_read ? !(s_axil_arready && !s_axil_awready && !s_axil_wready)
                         : !(s_axil_awready && s_axil_wready && !s_axil_arready))) begin
        string due;
        due = offer_read ? "the read address channel is due" : "the write channels are due";
        fail("lite order at an idle slave",
             $sformatf("%s: idle at lite edge %0d with %s, so %s; arready %b awready %b wready %b", order_case,
                       lite_edge - 1, offer_reason, due, s_axil_arready, s_axil_awready, s_axil_wready));
        offer_reported[offer_reason] = 1'b1;
      end

      // response bound and data
      if (s_axil_bvalid && s_axil_bready) begin
        if (order_write_edges.size() == 0) begin
          fail("lite order write response", {order_case, ": bvalid with no write registered"});
        end else begin
          taken = order_write_edges.pop_front();
          if (lite_edge - taken > 4)
            fail("lite order write latency",
                 $sformatf("%s: write registered at lite edge %0d, bvalid %0d lite cycles later", order_case, taken,
                           lite_edge - taken));
          if (s_axil_bresp != OKAY)
            fail("lite order write response", $sformatf("%s: bresp %0d", order_case, s_axil_bresp));
        end
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (order_read_edges.size() == 0) begin
          fail("lite order read response", {order_case, ": rvalid with no read registered"});
        end else begin
          taken = order_read_edges.pop_front();
          want = order_read_want.pop_front();
          if (lite_edge - taken > 4)
            fail("lite order read latency",
                 $sformatf("%s: read address taken at lite edge %0d, rvalid %0d lite cycles later", order_case, taken,
                           lite_edge - taken));
          if (s_axil_rresp != OKAY)
            fail("lite order read response", $sformatf("%s: rresp %0d", order_case, s_axil_rresp));
          if (s_axil_rdata !== want)
            fail("lite order read data",
                 $sformatf("%s: read %h, expected %h from the writes registered before lite edge %0d", order_case,
                           s_axil_rdata, want, taken));
        end
      end

      // read address alone
      if (read_now && (address_now || data_now))
        fail("lite read address alone",
             $sformatf("%s: taken at the edge that takes a write's channel (awvalid&awready %b, wvalid&wready %b)",
                       order_case, address_now, data_now));
      else if (read_now && (order_address_held || order_data_held))
        fail("lite read address alone", {order_case, ": taken while the slave holds part of a write"});
      else if (read_now && order_write_edges.size() != 0)
        fail("lite read address alone", {order_case, ": taken before the last write's response"});

      // reads see earlier writes only
      if (read_now) begin
        order_read_edges.push_back(lite_edge);
        order_read_want.push_back(threshold);
        order_last_write = 1'b0;
        if (write_waiting) write_waits++;
        if (write_waits > 1)
          fail("lite write waits behind at most one read", $sformatf("%s: %0d reads", order_case, write_waits));
      end
      if (address_now) begin
        order_address_held = 1'b1;
        order_address = s_axil_awaddr;
      end
      if (data_now) begin
        order_data_held = 1'b1;
        order_data = s_axil_wdata;
        order_strobe = s_axil_wstrb;
      end
      if (write_now) begin
        order_write_edges.push_back(lite_edge);
        register_write(order_address, order_data, order_strobe);
        order_address_held = 1'b0;
        order_data_held = 1'b0;
        order_last_write = 1'b1;
        if (read_waiting) read_waits++;
        if (read_waits > 1)
          fail("lite read waits behind at most one write", $sformatf("%s: %0d writes", order_case, read_waits));
      end
      if (!read_waiting) read_waits = 0;
      if (!write_waiting) write_waits = 0;

      // the readies are registered, so the offer of the next cycle follows this edge's valids
      offer_due = !order_address_held && !order_data_held && order_write_edges.size() == 0
                  && order_read_edges.size() == 0;
      if (offer_due) begin
        offer_read = read_waiting && (!write_waiting || order_last_write);
        if (read_waiting && write_waiting) begin
          offers_both_waiting++;
          offer_reason = order_last_write ? "a read and a write waiting, the last access a write"
                                          : "a read and a write waiting, the last access a read";
        end else if (read_waiting) begin
          offer_reason = "a read waiting";
        end else if (write_waiting) begin
          offer_reason = "a write waiting";
        end else begin
          offer_reason = "no request waiting";
        end
      end
    end
  end

  task automatic present_data(input logic [31:0] data);
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
  endtask

  // the read is presented at once, the write address write_at cycles later and its data data_delay cycles
  // after the address; each follow write comes as soon as the one before is taken
  task automatic present_accesses(input bit write, input bit read, input int write_at, input int data_delay,
                                  input logic [31:0] data, input bit until_answered, output string first,
                                  input int follow = 0, input logic [31:0] follow_base = '0);
    bit address_done, data_done, address_due, data_due;
    int edges, written;
    first = "";
    settle();
    if (read) begin
      s_axil_araddr = REG_THRESHOLD;
      s_axil_arvalid = 1'b1;
    end
    address_due = write;
    data_due = write;
    address_done = !write;
    data_done = !write;
    edges = 0;
    written = 0;
    forever begin
      bit address_now, data_now, read_now, write_now;
      if (address_due && edges == write_at) begin
        s_axil_awaddr = REG_THRESHOLD;
        s_axil_awvalid = 1'b1;
        address_due = 1'b0;
      end
      if (data_due && edges == write_at + data_delay) begin
        present_data(data);
        data_due = 1'b0;
      end
      if (!(s_axil_awvalid || s_axil_wvalid || s_axil_arvalid || address_due || data_due)) break;

      @(posedge lite_clk);
      edges++;
      address_now = s_axil_awvalid && s_axil_awready;
      data_now = s_axil_wvalid && s_axil_wready;
      read_now = s_axil_arvalid && s_axil_arready;
      write_now = !(address_done && data_done) && (address_done || address_now) && (data_done || data_now);
      settle();
      if (address_now) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'($urandom);
      end
      if (data_now) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = $urandom;
      end
      if (read_now) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 12'($urandom);
      end
      address_done |= address_now;
      data_done |= data_now;
      if (first == "" && (read_now || write_now))
        first = (read_now && write_now) ? "read and write at one edge" : read_now ? "read first" : "write first";

      if (address_done && data_done && written < follow) begin
        s_axil_awaddr = REG_THRESHOLD;
        s_axil_awvalid = 1'b1;
        present_data(follow_base + 32'(written));
        written++;
        address_done = 1'b0;
        data_done = 1'b0;
      end
      if (edges > 1000) begin
        fail("lite order accepted", $sformatf("%s: awvalid %b wvalid %b arvalid %b still waiting", order_case,
             s_axil_awvalid, s_axil_wvalid, s_axil_arvalid));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        address_due = 1'b0;
        data_due = 1'b0;
      end
    end
    if (!until_answered) return;

    // wait for every response
    for (edges = 0; edges < 20 && (order_write_edges.size() != 0 || order_read_edges.size() != 0); edges++)
      @(posedge lite_clk);
    if (order_write_edges.size() != 0 || order_read_edges.size() != 0) begin
      fail("lite order responses", $sformatf("%s: %0d writes and %0d reads unanswered", order_case,
           order_write_edges.size(), order_read_edges.size()));
      order_write_edges.delete();
      order_read_edges.delete();
      order_read_want.delete();
    end
    repeat (2) @(posedge lite_clk);
  endtask

  // a lone access first, which is the last access when the pair meets the slave; the pair comes while the
  // lone access is still answered, so that it waits for the slave, or after the slave is idle again
  task automatic order_case_run(input string name, input bit after_write, input bit busy, input int write_at,
                                input int data_delay, input logic [31:0] data, input int follow = 0);
    string first, last, when, how;
    last = after_write ? "write" : "read";
    when = busy ? "while it is answered" : "at an idle slave";
    how = (write_at == 0) ? "presented together" : "the read waiting first";
    order_case = {name, ", after a ", last, ", ", when, ", ", how};
    readies_reported = 1'b0;
    offer_reported.delete();
    offers_both_waiting = 0;
    present_accesses(after_write, !after_write, 0, 0, {16'h0055, data[15:0]}, !busy, first);
    present_accesses(1'b1, 1'b1, write_at, data_delay, data, 1'b1, first, follow, 32'h0020_0000);
    $display("CHECK lite order %s done: %s, offers with both waiting %0d", order_case, first, offers_both_waiting);
  endtask

  task automatic order_variants(input string name, input int data_delay, input logic [31:0] data,
                                input int follow = 0);
    for (int variant = 0; variant < 8; variant++)
      order_case_run(name, variant[2], variant[1], int'(variant[0]), data_delay, data + 32'(variant << 12), follow);
  endtask

  initial begin
    int delays [5];
    delays = '{1, 2, 4, 5, 9};

    // reset, release, two lite_clk edges
    repeat (32) @(posedge core_clk);
    @(posedge lite_clk);
    settle();
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (2) @(posedge lite_clk);

    // last access a read
    settle();
    order_last_write = 1'b0;
    order_watch = 1'b1;

    // address, data and read together
    order_variants("case 1", 0, 32'h00A5_0FEE);

    // writes streaming past a read
    order_variants("case 2", 0, 32'h0011_0111, 60);

    // data k cycles late
    foreach (delays[n])
      order_variants($sformatf("case 3 k=%0d", delays[n]), delays[n], 32'h0030_0000 + 32'(delays[n]));

    order_watch = 1'b0;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
