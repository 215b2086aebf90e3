`timescale 1ns/1ps

module hydra_pair_tb;

  localparam int FRAME_WORDS = 32;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_PIXELS = 65536;
  localparam int MAX_WRITES = 512;
  localparam int MAX_BEATS = 8192;
  localparam int REGION_BEATS = 1024;
  localparam int WEST = 0, EAST = 1;

  // frame record fields, as tests/gen_cases.py writes them
  localparam int WIDTH = 0, HEIGHT = 1, PIXEL_OFFSET = 2, FLAGS = 3;
  localparam int UP1_LO = 4, UP1_HI = 5, UP1_DELAY = 6, UP2_LO = 7, UP2_HI = 8, UP2_DELAY = 9;
  localparam int SIDE_LO = 10, SIDE_HI = 11, BEST_A = 12, BEST_B = 13, COUNTS = 14;
  localparam int FRAME_COUNT = 15, STATUS_BITS = 16;
  localparam int READS = 17, READ_HASH_LO = 18, READ_HASH_HI = 19;
  localparam int REGION_HASH_LO = 22, REGION_HASH_HI = 23, REGION_SLOT = 24;
  localparam int FRAME_BASE = 25, FRAME_STRIDE = 26, REGION_BASE = 27, BEAT_GAP = 30;
  localparam int PROCESSED = 1 << 0, PAIR = 1 << 1, DRIVE1 = 1 << 4, DRIVE2 = 1 << 5;

  localparam logic [11:0] REG_STATUS = 12'h008, REG_BEST_A = 12'h080, REG_BEST_B = 12'h084;
  localparam logic [11:0] REG_COUNTS = 12'h088, REG_FRAME_COUNT = 12'h08C;
  localparam logic [11:0] REG_ID = 12'h000, REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_MISS_COST = 12'h028, REG_AVG_WEIGHT = 12'h02C, REG_CONFIG = 12'h090;
  localparam int SETTINGS = 24;
  localparam logic [63:0] HASH_START = 64'hCBF29CE484222325;
  localparam logic [63:0] HASH_PRIME = 64'h100000001B3;

  real period_ns;
  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  longint cycle = 0;
  string test_name;

  // plane stream
  logic [15:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tuser = 1'b0;
  logic        s_pix_tlast = 1'b0;
  logic [63:0] s_side_tdata = '0;
  logic        s_side_tvalid = 1'b0;
  logic [15:0] m_pix_tdata;
  logic        m_pix_tvalid, m_pix_tuser, m_pix_tlast;
  logic [63:0] m_side_tdata;
  logic        m_side_tvalid;

  // one set for each instance, WEST and EAST
  logic [7:0]   scan_in [2];
  logic [7:0]   scan_out [2];
  logic [31:0]  araddr [2];
  logic [7:0]   arlen [2];
  logic         arvalid [2], arready [2], rlast [2], rvalid [2], rready [2];
  logic [127:0] rdata [2];
  logic [1:0]   rresp [2], bresp [2];
  logic [31:0]  awaddr [2];
  logic [7:0]   awlen [2];
  logic         awvalid [2], awready [2], wlast [2], wvalid [2], wready [2], bvalid [2], bready [2];
  logic [127:0] wdata [2];
  logic [11:0]  lite_awaddr [2], lite_araddr [2];
  logic         lite_awvalid [2], lite_awready [2], lite_wvalid [2], lite_wready [2];
  logic [31:0]  lite_wdata [2], lite_rdata [2];
  logic [3:0]   lite_wstrb [2];
  logic [1:0]   lite_bresp [2], lite_rresp [2];
  logic         lite_bvalid [2], lite_bready [2], lite_arvalid [2], lite_arready [2];
  logic         lite_rvalid [2], lite_rready [2], irq [2];
  logic         poke_valid = 1'b0;
  logic [31:0]  poke_address [2];
  logic [15:0]  poke_data = '0;
  logic [31:0]  read_beats [2], write_bursts [2], errors_read [2], errors_write [2];
  logic [31:0]  outstanding [2], protocol_errors [2];

  hydra_pair dut (
    .core_clk(core_clk), .lite_clk(lite_clk), .core_rst_n(core_rst_n), .lite_rst_n(lite_rst_n),
    .scan_en(1'b0), .test_mode(1'b0),
    .s_pix_tdata(s_pix_tdata), .s_pix_tvalid(s_pix_tvalid), .s_pix_tuser(s_pix_tuser),
    .s_pix_tlast(s_pix_tlast), .s_side_tdata(s_side_tdata), .s_side_tvalid(s_side_tvalid),
    .m_pix_tdata(m_pix_tdata), .m_pix_tvalid(m_pix_tvalid), .m_pix_tuser(m_pix_tuser),
    .m_pix_tlast(m_pix_tlast), .m_side_tdata(m_side_tdata), .m_side_tvalid(m_side_tvalid),
    .west_scan_in(scan_in[WEST]), .west_scan_out(scan_out[WEST]),
    .west_m_axi_araddr(araddr[WEST]), .west_m_axi_arlen(arlen[WEST]),
    .west_m_axi_arvalid(arvalid[WEST]), .west_m_axi_arready(arready[WEST]),
    .west_m_axi_rdata(rdata[WEST]), .west_m_axi_rresp(rresp[WEST]), .west_m_axi_rlast(rlast[WEST]),
    .west_m_axi_rvalid(rvalid[WEST]), .west_m_axi_rready(rready[WEST]),
    .west_m_axi_awaddr(awaddr[WEST]), .west_m_axi_awlen(awlen[WEST]),
    .west_m_axi_awvalid(awvalid[WEST]), .west_m_axi_awready(awready[WEST]),
    .west_m_axi_wdata(wdata[WEST]), .west_m_axi_wlast(wlast[WEST]), .west_m_axi_wvalid(wvalid[WEST]),
    .west_m_axi_wready(wready[WEST]), .west_m_axi_bresp(bresp[WEST]), .west_m_axi_bvalid(bvalid[WEST]),
    .west_m_axi_bready(bready[WEST]),
    .west_s_axil_awaddr(lite_awaddr[WEST]), .west_s_axil_awvalid(lite_awvalid[WEST]),
    .west_s_axil_awready(lite_awready[WEST]), .west_s_axil_wdata(lite_wdata[WEST]),
    .west_s_axil_wstrb(lite_wstrb[WEST]), .west_s_axil_wvalid(lite_wvalid[WEST]),
    .west_s_axil_wready(lite_wready[WEST]), .west_s_axil_bresp(lite_bresp[WEST]),
    .west_s_axil_bvalid(lite_bvalid[WEST]), .west_s_axil_bready(lite_bready[WEST]),
    .west_s_axil_araddr(lite_araddr[WEST]), .west_s_axil_arvalid(lite_arvalid[WEST]),
    .west_s_axil_arready(lite_arready[WEST]), .west_s_axil_rdata(lite_rdata[WEST]),
    .west_s_axil_rresp(lite_rresp[WEST]), .west_s_axil_rvalid(lite_rvalid[WEST]),
    .west_s_axil_rready(lite_rready[WEST]), .west_irq(irq[WEST]),
    .east_scan_in(scan_in[EAST]), .east_scan_out(scan_out[EAST]),
    .east_m_axi_araddr(araddr[EAST]), .east_m_axi_arlen(arlen[EAST]),
    .east_m_axi_arvalid(arvalid[EAST]), .east_m_axi_arready(arready[EAST]),
    .east_m_axi_rdata(rdata[EAST]), .east_m_axi_rresp(rresp[EAST]), .east_m_axi_rlast(rlast[EAST]),
    .east_m_axi_rvalid(rvalid[EAST]), .east_m_axi_rready(rready[EAST]),
    .east_m_axi_awaddr(awaddr[EAST]), .east_m_axi_awlen(awlen[EAST]),
    .east_m_axi_awvalid(awvalid[EAST]), .east_m_axi_awready(awready[EAST]),
    .east_m_axi_wdata(wdata[EAST]), .east_m_axi_wlast(wlast[EAST]), .east_m_axi_wvalid(wvalid[EAST]),
    .east_m_axi_wready(wready[EAST]), .east_m_axi_bresp(bresp[EAST]), .east_m_axi_bvalid(bvalid[EAST]),
    .east_m_axi_bready(bready[EAST]),
    .east_s_axil_awaddr(lite_awaddr[EAST]), .east_s_axil_awvalid(lite_awvalid[EAST]),
    .east_s_axil_awready(lite_awready[EAST]), .east_s_axil_wdata(lite_wdata[EAST]),
    .east_s_axil_wstrb(lite_wstrb[EAST]), .east_s_axil_wvalid(lite_wvalid[EAST]),
    .east_s_axil_wready(lite_wready[EAST]), .east_s_axil_bresp(lite_bresp[EAST]),
    .east_s_axil_bvalid(lite_bvalid[EAST]), .east_s_axil_bready(lite_bready[EAST]),
    .east_s_axil_araddr(lite_araddr[EAST]), .east_s_axil_arvalid(lite_arvalid[EAST]),
    .east_s_axil_arready(lite_arready[EAST]), .east_s_axil_rdata(lite_rdata[EAST]),
    .east_s_axil_rresp(lite_rresp[EAST]), .east_s_axil_rvalid(lite_rvalid[EAST]),
    .east_s_axil_rready(lite_rready[EAST]), .east_irq(irq[EAST])
  );

  for (genvar side = 0; side < 2; side++) begin : g_store
    frame_store u_store (
      .clk(core_clk), .rst_n(core_rst_n),
      .read_latency(8'(16 + 40 * side)), .write_latency(8'(4 + 8 * side)),
      .stall_percent(7'(5 + 10 * side)), .seed(32'(11 + side)),
      .error_read_beat('0), .error_write_burst('0),
      .poke_valid(poke_valid), .poke_address(poke_address[side]), .poke_data(poke_data),
      .read_beats(read_beats[side]), .write_bursts(write_bursts[side]),
      .read_errors_sent(errors_read[side]), .write_errors_sent(errors_write[side]),
      .reads_outstanding(outstanding[side]), .protocol_errors(protocol_errors[side]),
      .araddr(araddr[side]), .arlen(arlen[side]), .arvalid(arvalid[side]), .arready(arready[side]),
      .rdata(rdata[side]), .rresp(rresp[side]), .rlast(rlast[side]), .rvalid(rvalid[side]),
      .rready(rready[side]), .awaddr(awaddr[side]), .awlen(awlen[side]), .awvalid(awvalid[side]),
      .awready(awready[side]), .wdata(wdata[side]), .wlast(wlast[side]), .wvalid(wvalid[side]),
      .wready(wready[side]), .bresp(bresp[side]), .bvalid(bvalid[side]), .bready(bready[side])
    );
  end

  // case data, one set for each instance
  logic [31:0]  west_frames [0:2 + MAX_FRAMES * FRAME_WORDS - 1];
  logic [31:0]  east_frames [0:2 + MAX_FRAMES * FRAME_WORDS - 1];
  logic [15:0]  pixel_data [0:MAX_PIXELS - 1];
  logic [63:0]  west_writes [0:MAX_WRITES - 1];
  logic [63:0]  east_writes [0:MAX_WRITES - 1];
  logic [127:0] west_regions [0:MAX_BEATS - 1];
  logic [127:0] east_regions [0:MAX_BEATS - 1];
  int frame_total;
  int errors = 0;
  bit checks_on = 1'b0;

  // per-frame accounting
  int          ar_count [2], aw_count [2], b_count [2];
  logic [63:0] ar_hash [2];
  logic [31:0] aw_queue [2][$];
  logic [127:0] w_queue [2][$];
  logic [127:0] region_got [2][0:REGION_BEATS - 1];
  logic [63:0] side_queue [$];
  logic [18:0] pass_queue [$];
  longint      pass_cycle [$];
  int          max_passthrough = 0;
  int          stream_count = 0;

  // settings as written, one word for each offset from 0x000 to 0x05C
  logic [31:0] written [2][SETTINGS];
  logic [31:0] field_mask [SETTINGS] = '{
    32'h0, 32'h0000_0007, 32'h0, 32'h0000_00FE, 32'h0FFF_0FFF, 32'h00FF_FFFF, 32'h0000_FFFF,
    32'h0FFF_0FFF, 32'h0000_1F1F, 32'h00FF_FFFF, 32'h0000_FFFF, 32'h0000_00FF, 32'h000F_FFFF,
    32'hFFFF_FFF0, 32'h0000_FFF0, 32'hFFFF_FF00, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'h0000_00FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_00FF};

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic settle();
    #(period_ns / 8.0);
  endtask

  task automatic fail(input string name, input string detail);
    errors++;
    $display("CHECK %s FAIL %s (cycle %0d)", name, detail, cycle);
    $display("BENCH FAIL");
    $error("%s: %s", name, detail);
  endtask

  function automatic logic [63:0] fold(input logic [63:0] value, input logic [63:0] word);
    return (value ^ word) * HASH_PRIME;
  endfunction

  function automatic logic [31:0] record(input int side, input int f, input int field);
    return side == WEST ? west_frames[2 + f * FRAME_WORDS + field] : east_frames[2 + f * FRAME_WORDS + field];
  endfunction

  function automatic logic [63:0] write_entry(input int side, input int n);
    return side == WEST ? west_writes[n] : east_writes[n];
  endfunction

  function automatic logic [127:0] region_beat(input int side, input int n);
    return side == WEST ? west_regions[n] : east_regions[n];
  endfunction

  function automatic string side_name(input int side);
    return side == WEST ? "west" : "east";
  endfunction

  task automatic load_case();
    string folders [2];
    string names [4];
    string root;
    int handle;
    if (!$value$plusargs("cases=%s", root)) root = "tests/cases";
    folders = '{{root, "/", test_name, "_west"}, {root, "/", test_name, "_east"}};
    names = '{"frames.hex", "pixels.hex", "writes.hex", "regions.hex"};
    for (int side = 0; side < 2; side++) begin
      foreach (names[n]) begin
        handle = $fopen({folders[side], "/", names[n]}, "r");
        if (handle == 0) begin
          fail("case files", {"missing ", folders[side], "/", names[n]});
          $finish;
        end
        $fclose(handle);
      end
    end
    for (int n = 0; n < MAX_WRITES; n++) begin
      west_writes[n] = '1;
      east_writes[n] = '1;
    end
    $readmemh({folders[WEST], "/frames.hex"}, west_frames);
    $readmemh({folders[WEST], "/writes.hex"}, west_writes);
    $readmemh({folders[WEST], "/regions.hex"}, west_regions);
    $readmemh({folders[EAST], "/frames.hex"}, east_frames);
    $readmemh({folders[EAST], "/writes.hex"}, east_writes);
    $readmemh({folders[EAST], "/regions.hex"}, east_regions);
    $readmemh({folders[WEST], "/pixels.hex"}, pixel_data);
    frame_total = west_frames[0];
    if (west_frames[1] != FRAME_WORDS || frame_total < 1 || frame_total > MAX_FRAMES
        || east_frames[0] != frame_total) begin
      fail("case files", "pair frame files disagree");
      $finish;
    end
    $display("CHECK %s case loaded, %0d frames", test_name, frame_total);
  endtask

  // AXI4-Lite manager of one instance
  task automatic lite_write(input int side, input logic [11:0] address, input logic [31:0] data);
    bit address_done, data_done;
    int edges;
    settle();
    lite_awaddr[side] = address;
    lite_awvalid[side] = 1'b1;
    lite_wdata[side] = data;
    lite_wstrb[side] = 4'hF;
    lite_wvalid[side] = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    edges = 0;
    while (!(address_done && data_done)) begin
      bit address_now, data_now;
      @(posedge lite_clk);
      address_now = lite_awvalid[side] && lite_awready[side];
      data_now = lite_wvalid[side] && lite_wready[side];
      address_done |= address_now;
      data_done |= data_now;
      settle();
      if (address_now) lite_awvalid[side] = 1'b0;
      if (data_now) lite_wvalid[side] = 1'b0;
      if (++edges > 2000) begin
        fail("lite write", $sformatf("%s offset %h not accepted", side_name(side), address));
        return;
      end
    end
    lite_bready[side] = 1'b1;
    edges = 0;
    do begin
      @(posedge lite_clk);
      if (++edges > 2000) begin
        fail("lite write", $sformatf("%s offset %h has no response", side_name(side), address));
        return;
      end
    end while (!lite_bvalid[side]);
    if (lite_bresp[side] != 2'b00)
      fail("lite write response", $sformatf("%s offset %h resp %0d", side_name(side), address, lite_bresp[side]));
    settle();
    lite_bready[side] = 1'b0;
    if (address[11:2] < SETTINGS && address != REG_STATUS) written[side][address[11:2]] = data;
  endtask

  // a second write offered while the first one's response is held back
  task automatic overlapped_writes(input int side, input logic [11:0] first, input logic [11:0] second);
    bit address_done [2], data_done [2];
    int responses, edges, current;
    address_done = '{1'b0, 1'b0};
    data_done = '{1'b0, 1'b0};
    responses = 0;
    current = 0;
    settle();
    lite_bready[side] = 1'b0;
    lite_awaddr[side] = first;
    lite_wdata[side] = written[side][first[11:2]];
    lite_wstrb[side] = 4'hF;
    lite_awvalid[side] = 1'b1;
    lite_wvalid[side] = 1'b1;
    for (edges = 0; edges < 400 && !(current == 2 && responses == 2); edges++) begin
      bit address_now, data_now, response_now;
      @(posedge lite_clk);
      address_now = lite_awvalid[side] && lite_awready[side];
      data_now = lite_wvalid[side] && lite_wready[side];
      response_now = lite_bvalid[side] && lite_bready[side];
      if (response_now) begin
        responses++;
        if (lite_bresp[side] != 2'b00)
          fail("overlapped write response", $sformatf("%s resp %0d", side_name(side), lite_bresp[side]));
      end
      settle();
      if (current < 2) begin
        address_done[current] |= address_now;
        data_done[current] |= data_now;
        if (address_now) lite_awvalid[side] = 1'b0;
        if (data_now) lite_wvalid[side] = 1'b0;
        if (address_done[current] && data_done[current]) begin
          current++;
          if (current == 1) begin
            lite_awaddr[side] = second;
            lite_wdata[side] = written[side][second[11:2]];
            lite_awvalid[side] = 1'b1;
            lite_wvalid[side] = 1'b1;
          end
        end
      end
      lite_bready[side] = edges >= 12;
    end
    settle();
    lite_bready[side] = 1'b0;
    lite_awvalid[side] = 1'b0;
    lite_wvalid[side] = 1'b0;
    if (current != 2 || responses != 2)
      fail("overlapped writes", $sformatf("%s %0d of 2 accepted, %0d responses", side_name(side), current, responses));
    repeat (8) @(posedge lite_clk);
  endtask

  task automatic lite_read(input int side, input logic [11:0] address, output logic [31:0] data);
    int edges;
    data = '0;
    settle();
    lite_araddr[side] = address;
    lite_arvalid[side] = 1'b1;
    edges = 0;
    do begin
      @(posedge lite_clk);
      if (++edges > 2000) begin
        fail("lite read", $sformatf("%s offset %h not accepted", side_name(side), address));
        return;
      end
    end while (!lite_arready[side]);
    settle();
    lite_arvalid[side] = 1'b0;
    lite_rready[side] = 1'b1;
    edges = 0;
    do begin
      @(posedge lite_clk);
      if (++edges > 2000) begin
        fail("lite read", $sformatf("%s offset %h has no response", side_name(side), address));
        return;
      end
    end while (!lite_rvalid[side]);
    data = lite_rdata[side];
    if (lite_rresp[side] != 2'b00)
      fail("lite read response", $sformatf("%s offset %h resp %0d", side_name(side), address, lite_rresp[side]));
    settle();
    lite_rready[side] = 1'b0;
  endtask

  task automatic expect_register(input int side, input logic [11:0] address, input logic [31:0] want,
                                 input string name);
    logic [31:0] data;
    lite_read(side, address, data);
    if (data !== want)
      fail(name, $sformatf("%s offset %h read %h, expected %h", side_name(side), address, data, want));
  endtask

  // a lite reset while a second write waits behind an unanswered one: the second write takes
  // effect only if both of its channels were accepted
  task automatic write_across_lite_reset(input int side);
    logic [31:0] kept, changed;
    bit address_done, data_done, first_done;
    int edges;
    kept = written[side][REG_AVG_WEIGHT[11:2]];
    changed = kept ^ 32'h5A;
    first_done = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    settle();
    lite_bready[side] = 1'b0;
    lite_awaddr[side] = REG_MISS_COST;
    lite_wdata[side] = written[side][REG_MISS_COST[11:2]];
    lite_wstrb[side] = 4'hF;
    lite_awvalid[side] = 1'b1;
    lite_wvalid[side] = 1'b1;
    for (edges = 0; edges < 24; edges++) begin
      bit address_now, data_now;
      @(posedge lite_clk);
      address_now = lite_awvalid[side] && lite_awready[side];
      data_now = lite_wvalid[side] && lite_wready[side];
      settle();
      if (address_now) lite_awvalid[side] = 1'b0;
      if (data_now) lite_wvalid[side] = 1'b0;
      if (first_done) begin
        address_done |= address_now;
        data_done |= data_now;
      end else if (!lite_awvalid[side] && !lite_wvalid[side]) begin
        first_done = 1'b1;
        lite_awaddr[side] = REG_AVG_WEIGHT;
        lite_wdata[side] = changed;
        lite_awvalid[side] = 1'b1;
        lite_wvalid[side] = 1'b1;
      end
    end
    if (!first_done || !lite_bvalid[side]) fail("held write", $sformatf("%s first write not answered", side_name(side)));
    lite_rst_n = 1'b0;
    settle();
    lite_awvalid[side] = 1'b0;
    lite_wvalid[side] = 1'b0;
    repeat (10) @(posedge lite_clk);
    #(period_ns / 4.0);
    lite_rst_n = 1'b1;
    repeat (6) @(posedge lite_clk);
    if (address_done && data_done) written[side][REG_AVG_WEIGHT[11:2]] = changed;
    expect_register(side, REG_AVG_WEIGHT, written[side][REG_AVG_WEIGHT[11:2]], "write held over a lite reset");
    lite_write(side, REG_AVG_WEIGHT, kept);
  endtask

  task automatic check_settings(input int side, input int f);
    logic [31:0] data;
    string name;
    name = $sformatf("frame %0d %s", f, side_name(side));
    expect_register(side, REG_ID, 32'h4853_4D45, {name, " ID"});
    expect_register(side, REG_CONFIG, 32'd8, {name, " CONFIG"});
    for (int n = 1; n < SETTINGS; n++) begin
      if (n == 2) continue;
      lite_read(side, 12'(4 * n), data);
      if ((data & field_mask[n]) !== (written[side][n] & field_mask[n]))
        fail({name, " settings"}, $sformatf("offset %h read %h, written %h", 12'(4 * n), data, written[side][n]));
    end
  endtask

  task automatic apply_writes(input int side, input int f);
    for (int n = 0; n < MAX_WRITES && write_entry(side, n) !== '1; n++) begin
      logic [63:0] entry;
      entry = write_entry(side, n);
      if (entry[63:52] == 12'(f)) lite_write(side, entry[43:32], entry[31:0]);
    end
  endtask

  // outputs quiet in reset
  always @(posedge core_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (checks_on && !core_rst_n && (arvalid[side] || rready[side] || awvalid[side] || wvalid[side]
                                       || bready[side] || m_pix_tvalid || m_side_tvalid))
        fail("outputs low in core reset", side_name(side));
    end
  end

  // pass-through of the plane: three cycles in each instance
  always @(posedge core_clk) begin
    if (checks_on && core_rst_n) begin
      if (s_pix_tvalid) begin
        pass_queue.push_back({s_pix_tuser, s_pix_tlast, s_pix_tdata, 1'b1});
        pass_cycle.push_back(cycle);
      end
      if (m_pix_tvalid) begin
        if (pass_queue.size() == 0) begin
          fail("pair pass-through", "m_pix beat with no input beat");
        end else begin
          logic [18:0] beat;
          longint delay;
          beat = pass_queue.pop_front();
          delay = cycle - pass_cycle.pop_front();
          if (delay > max_passthrough) max_passthrough = int'(delay);
          if (delay != 6) fail("pair pass-through delay", $sformatf("%0d cycles", delay));
          if ({m_pix_tuser, m_pix_tlast, m_pix_tdata, 1'b1} !== beat)
            fail("pair pass-through data", $sformatf("got %h, expected %h",
                 {m_pix_tuser, m_pix_tlast, m_pix_tdata}, beat[18:1]));
        end
      end
      if (pass_cycle.size() > 0 && cycle - pass_cycle[0] > 6) begin
        fail("pair pass-through", $sformatf("input beat of cycle %0d never left", pass_cycle[0]));
        void'(pass_queue.pop_front());
        void'(pass_cycle.pop_front());
      end
      if (m_side_tvalid) side_queue.push_back(m_side_tdata);
    end
  end

  // AXI4 traffic of each instance
  always @(posedge core_clk) begin
    if (checks_on && core_rst_n) begin
      for (int side = 0; side < 2; side++) begin
        if (arvalid[side] && arready[side]) begin
          ar_count[side] <= ar_count[side] + 1;
          ar_hash[side] <= fold(ar_hash[side], {24'b0, arlen[side], araddr[side]});
        end
        if (awvalid[side] && awready[side]) begin
          aw_count[side] <= aw_count[side] + 1;
          aw_queue[side].push_back(awaddr[side]);
        end
        if (wvalid[side] && wready[side]) w_queue[side].push_back(wdata[side]);
        if (bvalid[side] && bready[side]) b_count[side] <= b_count[side] + 1;
        if (aw_queue[side].size() > 0 && w_queue[side].size() >= 16) begin
          logic [31:0] address;
          longint row;
          address = aw_queue[side].pop_front();
          row = (longint'(address) - longint'(record(side, 0, REGION_BASE))) / 256;
          if (row < 0 || row > 63) fail("write-back address", $sformatf("%s awaddr %h", side_name(side), address));
          for (int k = 0; k < 16; k++) begin
            logic [127:0] beat;
            beat = w_queue[side].pop_front();
            if (row >= 0 && row <= 63) region_got[side][row * 16 + k] = beat;
          end
        end
      end
    end
  end

  task automatic stream_frame(input int f);
    int width, height, offset, gap;
    width = record(WEST, f, WIDTH);
    height = record(WEST, f, HEIGHT);
    offset = record(WEST, f, PIXEL_OFFSET);
    gap = record(WEST, f, BEAT_GAP);
    @(posedge core_clk);
    for (int n = 0; n < width * height; n++) begin
      int x, y;
      x = n % width;
      y = n / width;
      settle();
      s_pix_tdata = pixel_data[offset + n];
      s_pix_tvalid = 1'b1;
      s_pix_tuser = (n == 0);
      s_pix_tlast = (x == width - 1);
      poke_valid = 1'b1;
      poke_data = pixel_data[offset + n];
      stream_count = n + 1;
      for (int side = 0; side < 2; side++)
        poke_address[side] = record(side, f, FRAME_BASE) + 32'(y * record(side, f, FRAME_STRIDE) + 2 * x);
      @(posedge core_clk);
      settle();
      s_pix_tvalid = 1'b0;
      poke_valid = 1'b0;
      s_pix_tdata = 16'($urandom);
      repeat (gap - 1) @(posedge core_clk);
    end
  endtask

  task automatic drive_upstream(input logic [63:0] word, input int delay, input int total, input int gap);
    if (delay < 0) begin
      while (!(stream_count >= total + delay / gap)) @(posedge core_clk);
    end else begin
      while (!(stream_count >= total)) @(posedge core_clk);
      repeat (delay) @(posedge core_clk);
    end
    @(posedge core_clk);
    settle();
    s_side_tdata = word;
    s_side_tvalid = 1'b1;
    @(posedge core_clk);
    settle();
    s_side_tvalid = 1'b0;
    s_side_tdata = {$urandom, $urandom};
  endtask

  task automatic check_instance(input int side, input int f);
    int flags;
    string name;
    logic [31:0] data;
    logic [63:0] hash;
    flags = record(side, f, FLAGS);
    name = $sformatf("frame %0d %s", f, side_name(side));
    for (int n = 0; n < 400; n++) begin
      lite_read(side, REG_STATUS, data);
      if (!data[0]) break;
      repeat (100) @(posedge core_clk);
    end
    if (data !== record(side, f, STATUS_BITS))
      fail({name, " status"}, $sformatf("read %h, expected %h", data, record(side, f, STATUS_BITS)));
    else
      $display("CHECK %s status %h ok", name, data);
    if (flags & PROCESSED) begin
      expect_register(side, REG_BEST_A, record(side, f, BEST_A), {name, " BEST_A"});
      expect_register(side, REG_BEST_B, record(side, f, BEST_B), {name, " BEST_B"});
      expect_register(side, REG_COUNTS, record(side, f, COUNTS), {name, " COUNTS"});
    end
    expect_register(side, REG_FRAME_COUNT, record(side, f, FRAME_COUNT), {name, " FRAME_COUNT"});
    if (ar_count[side] != record(side, f, READS)
        || ar_hash[side] !== {record(side, f, READ_HASH_HI), record(side, f, READ_HASH_LO)})
      fail({name, " reads"}, $sformatf("%0d reads, expected %0d", ar_count[side], record(side, f, READS)));
    if (flags & PAIR) begin
      int wrong, slot;
      hash = HASH_START;
      wrong = 0;
      slot = int'(record(side, f, REGION_SLOT));
      for (int n = 0; n < REGION_BEATS; n++) begin
        hash = fold(hash, region_got[side][n][63:0]);
        hash = fold(hash, region_got[side][n][127:64]);
        if (record(side, f, REGION_SLOT) != 32'hFFFF_FFFF
            && region_got[side][n] !== region_beat(side, slot * REGION_BEATS + n)) wrong++;
      end
      if (aw_count[side] != 64 || wrong != 0
          || hash !== {record(side, f, REGION_HASH_HI), record(side, f, REGION_HASH_LO)})
        fail({name, " region"}, $sformatf("%0d bursts, %0d beats differ", aw_count[side], wrong));
      else
        $display("CHECK %s region bit-exact", name);
    end else if (aw_count[side] != 0) begin
      fail({name, " write-back"}, $sformatf("%0d bursts on a frame without a pair", aw_count[side]));
    end
    lite_write(side, REG_STATUS, 32'hFF);
  endtask

  task automatic run_frame(input int f);
    logic [63:0] want;
    int flags, total, gap;
    flags = record(WEST, f, FLAGS);
    total = record(WEST, f, WIDTH) * record(WEST, f, HEIGHT);
    gap = record(WEST, f, BEAT_GAP);
    for (int side = 0; side < 2; side++) begin
      apply_writes(side, f);
      if (f == 0) overlapped_writes(side, REG_MISS_COST, REG_IRQ_ENABLE);
      check_settings(side, f);
      ar_count[side] = 0;
      ar_hash[side] = HASH_START;
      aw_count[side] = 0;
      b_count[side] = 0;
      aw_queue[side].delete();
      w_queue[side].delete();
    end
    side_queue.delete();
    stream_count = 0;
    fork
      stream_frame(f);
      if (flags & DRIVE1)
        drive_upstream({record(WEST, f, UP1_HI), record(WEST, f, UP1_LO)}, int'(record(WEST, f, UP1_DELAY)), total, gap);
      if (flags & DRIVE2)
        drive_upstream({record(WEST, f, UP2_HI), record(WEST, f, UP2_LO)}, int'(record(WEST, f, UP2_DELAY)), total, gap);
    join
    for (int n = 0; n < 200000 && side_queue.size() == 0; n++) @(posedge core_clk);
    for (int side = 0; side < 2; side++) begin
      if (record(side, f, FLAGS) & PAIR) begin
        for (int n = 0; n < 400000 && b_count[side] < 64; n++) @(posedge core_clk);
      end
    end
    repeat (50) @(posedge core_clk);
    want = {record(EAST, f, SIDE_HI), record(EAST, f, SIDE_LO)};
    if (side_queue.size() != 1 || side_queue[0] !== want)
      fail($sformatf("frame %0d east sideband", f), $sformatf("%0d words, first %h, expected %h",
           side_queue.size(), side_queue.size() ? side_queue[0] : 64'h0, want));
    else
      $display("CHECK frame %0d east sideband %h ok", f, want);
    check_instance(WEST, f);
    check_instance(EAST, f);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "pair";
    for (int side = 0; side < 2; side++) begin
      scan_in[side] = '0;
      lite_awaddr[side] = '0;
      lite_awvalid[side] = 1'b0;
      lite_wdata[side] = '0;
      lite_wstrb[side] = '0;
      lite_wvalid[side] = 1'b0;
      lite_bready[side] = 1'b0;
      lite_araddr[side] = '0;
      lite_arvalid[side] = 1'b0;
      lite_rready[side] = 1'b0;
      poke_address[side] = '0;
      written[side] = '{default: '0};
      written[side][4] = 32'h0800_0800;
    end
    s_side_tdata = {$urandom, $urandom};
    load_case();
    repeat (4) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    checks_on = 1'b1;
    repeat (16) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (6) @(posedge core_clk);
    for (int f = 0; f < frame_total; f++) run_frame(f);
    for (int side = 0; side < 2; side++) begin
      write_across_lite_reset(side);
      check_settings(side, frame_total);
    end
    if (protocol_errors[WEST] != 0 || protocol_errors[EAST] != 0) fail("frame store protocol", "errors");
    $display("CHECK %s: %0d failures", test_name, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    @(posedge checks_on);
    while (cycle < 1500000) @(posedge core_clk);
    fail("watchdog", "pair run still going");
    $finish;
  end

endmodule
