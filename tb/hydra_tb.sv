`timescale 1ns/1ps

module hydra_tb;

  localparam int FRAME_WORDS = 32;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_PIXELS = 131072;
  localparam int MAX_WRITES = 2048;
  localparam int MAX_BEATS = 8192;
  localparam int REGION_BEATS = 1024;

  // frame record fields, as tests/gen_cases.py writes them
  localparam int WIDTH = 0, HEIGHT = 1, PIXEL_OFFSET = 2, FLAGS = 3;
  localparam int UP1_LO = 4, UP1_HI = 5, UP1_DELAY = 6, UP2_LO = 7, UP2_HI = 8, UP2_DELAY = 9;
  localparam int SIDE_LO = 10, SIDE_HI = 11, BEST_A = 12, BEST_B = 13, COUNTS = 14;
  localparam int FRAME_COUNT = 15, STATUS_BITS = 16;
  localparam int READS = 17, READ_HASH_LO = 18, READ_HASH_HI = 19, READ_SUM_LO = 20;
  localparam int READ_SUM_HI = 21, REGION_HASH_LO = 22, REGION_HASH_HI = 23, REGION_SLOT = 24;
  localparam int FRAME_BASE = 25, FRAME_STRIDE = 26, REGION_BASE = 27;
  localparam int ABORT_PIXELS = 28, BEAT_GAP = 30, ACTION = 31;

  localparam int PROCESSED = 1 << 0, PAIR = 1 << 1;
  localparam int DRIVE1 = 1 << 4, DRIVE2 = 1 << 5, ABORT_BEFORE = 1 << 6;
  localparam int OVERRUN = 1 << 8, RESET_BEFORE = 1 << 9, QUIET = 1 << 10, LOAD_PENDING = 1 << 11;

  localparam int ACTION_RESET_IN_STREAM = 1, ACTION_RESET_IN_WARP = 2;
  localparam int ACTION_READ_ERROR = 3, ACTION_WRITE_ERROR = 4;

  // registers
  localparam logic [11:0] REG_ID = 12'h000, REG_CTRL = 12'h004, REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C, REG_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_BEST_A = 12'h080, REG_BEST_B = 12'h084, REG_COUNTS = 12'h088;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h08C, REG_CONFIG = 12'h090;

  // hypotheses of the synthesized block
  localparam logic [31:0] N_HYP = 32'd8;
  localparam logic [31:0] ID_VALUE = 32'h48534D45;
  localparam logic [31:0] STICKY = 32'hFA;
  localparam logic [31:0] BUSY = 32'h01, FRAME_DONE = 32'h02, MISS_BIT = 32'h04;
  localparam logic [31:0] RD_ERR = 32'h40, WR_ERR = 32'h80;
  localparam logic [31:0] LOAD = 32'h100;
  localparam logic [1:0] OKAY = 2'b00, SLVERR = 2'b10;

  localparam int TOGETHER = 0, ADDRESS_FIRST = 1, DATA_FIRST = 2;
  localparam int DONE = 0, LOST_BEFORE = 1, LOST_AFTER = 2;

  localparam logic [63:0] HASH_START = 64'hCBF29CE484222325;
  localparam logic [63:0] HASH_PRIME = 64'h100000001B3;

  // clocks and resets
  real period_ns;
  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  longint cycle = 0;

  // block ports
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [15:0] s_pix_tdata = '0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tuser = 1'b0;
  logic        s_pix_tlast = 1'b0;
  logic [63:0] s_side_tdata = '0;
  logic        s_side_tvalid = 1'b0;
  logic [15:0] m_pix_tdata;
  logic        m_pix_tvalid;
  logic        m_pix_tuser;
  logic        m_pix_tlast;
  logic [63:0] m_side_tdata;
  logic        m_side_tvalid;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;
  logic [31:0] m_axi_awaddr;
  logic [7:0]  m_axi_awlen;
  logic        m_axi_awvalid;
  logic        m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic        m_axi_wlast;
  logic        m_axi_wvalid;
  logic        m_axi_wready;
  logic [1:0]  m_axi_bresp;
  logic        m_axi_bvalid;
  logic        m_axi_bready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;

  // frame store
  logic        scramble = 1'b0;
  logic [127:0] noise = '0;
  logic [7:0]  read_latency = 8'd8;
  logic [7:0]  write_latency = 8'd4;
  logic [6:0]  stall_percent = '0;
  logic [31:0] store_seed = 32'd1;
  logic [31:0] error_read_beat = '0;
  logic [31:0] error_write_burst = '0;
  logic        poke_valid = 1'b0;
  logic [31:0] poke_address = '0;
  logic [15:0] poke_data = '0;
  logic [31:0] read_beats, write_bursts, read_errors_sent, write_errors_sent;
  logic [31:0] reads_outstanding, protocol_errors;
  logic        store_arready, store_rvalid, store_rlast, store_awready, store_wready;
  logic        store_bvalid;
  logic [127:0] store_rdata;
  logic [1:0]  store_rresp, store_bresp;

  // random inputs before the first reset, the frame store otherwise
  assign m_axi_arready = scramble ? noise[0] : store_arready;
  assign m_axi_rvalid = scramble ? noise[1] : store_rvalid;
  assign m_axi_rlast = scramble ? noise[2] : store_rlast;
  assign m_axi_rresp = scramble ? noise[4:3] : store_rresp;
  assign m_axi_rdata = scramble ? noise : store_rdata;
  assign m_axi_awready = scramble ? noise[5] : store_awready;
  assign m_axi_wready = scramble ? noise[6] : store_wready;
  assign m_axi_bvalid = scramble ? noise[7] : store_bvalid;
  assign m_axi_bresp = scramble ? noise[9:8] : store_bresp;

  hydra_sme dut (.*);

  frame_store u_store (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .read_latency(read_latency),
    .write_latency(write_latency),
    .stall_percent(stall_percent),
    .seed(store_seed),
    .error_read_beat(error_read_beat),
    .error_write_burst(error_write_burst),
    .poke_valid(poke_valid),
    .poke_address(poke_address),
    .poke_data(poke_data),
    .read_beats(read_beats),
    .write_bursts(write_bursts),
    .read_errors_sent(read_errors_sent),
    .write_errors_sent(write_errors_sent),
    .reads_outstanding(reads_outstanding),
    .protocol_errors(protocol_errors),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arvalid(m_axi_arvalid),
    .arready(store_arready),
    .rdata(store_rdata),
    .rresp(store_rresp),
    .rlast(store_rlast),
    .rvalid(store_rvalid),
    .rready(m_axi_rready),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awvalid(m_axi_awvalid),
    .awready(store_awready),
    .wdata(m_axi_wdata),
    .wlast(m_axi_wlast),
    .wvalid(m_axi_wvalid),
    .wready(store_wready),
    .bresp(store_bresp),
    .bvalid(store_bvalid),
    .bready(m_axi_bready)
  );

  // case data
  string test_name;
  string case_folder;
  logic [31:0] frame_data [0:2 + MAX_FRAMES * FRAME_WORDS - 1];
  logic [15:0] pixel_data [0:MAX_PIXELS - 1];
  logic [63:0] write_data [0:MAX_WRITES - 1];
  logic [127:0] region_data [0:MAX_BEATS - 1];
  int frame_total;

  // results
  int errors = 0;
  bit checks_on = 1'b0;
  int max_passthrough = 0;
  longint max_writeback = 0;
  real min_pixel_rate = 0.0;
  longint watchdog_cycles = 4000000;

  // register shadow of the RW fields, by word offset
  logic [31:0] shadow [0:63];
  logic [31:0] field_mask [0:63];
  bit          writable [0:63];
  bit          mapped [0:1023];

  // per-frame accounting
  int          ar_count;
  logic [63:0] ar_hash, ar_sum;
  int          aw_count, b_count;
  longint      last_b_cycle;
  logic [31:0] aw_queue [$];
  logic [127:0] w_queue [$];
  logic        w_last_queue [$];
  logic [127:0] region_got [0:REGION_BEATS - 1];
  bit          row_seen [0:63];
  logic [31:0] account_base, account_stride, account_width, account_height, account_region;
  logic [63:0] side_queue [$];
  longint      side_cycle = -8;
  int          stream_count;
  longint      first_pixel_cycle, last_pixel_cycle;
  bit          junk_between_beats = 1'b1;
  bit          frame_killed;
  bit          core_reset_since_frame;
  int          lite_accesses;
  bit          write_open = 1'b0;
  bit          read_open = 1'b0;
  bit          keep_status = 1'b0;
  bit          response_hold = 1'b1;
  longint      core_up_cycles;
  longint      quiet_until;

  // pass-through
  logic [18:0] pass_queue [$];
  longint      pass_cycle [$];

  // clocks: lite_clk rises with every second core_clk rise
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

  // drives land a little after the edge, so every simulator samples them at the next one
  task automatic settle();
    #(period_ns / 8.0);
  endtask

  // checks

  task automatic fail(input string name, input string detail);
    errors++;
    $display("CHECK %s FAIL %s (cycle %0d)", name, detail, cycle);
    $display("BENCH FAIL");
    $error("%s: %s", name, detail);
  endtask

  task automatic expect_equal(input string name, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) fail(name, $sformatf("got %h, expected %h", got, want));
  endtask

  function automatic logic [63:0] fold(input logic [63:0] value, input logic [63:0] word);
    return (value ^ word) * HASH_PRIME;
  endfunction

  function automatic logic [31:0] record(input int f, input int field);
    return frame_data[2 + f * FRAME_WORDS + field];
  endfunction

  // case files

  task automatic load_case(input string folder);
    string names [4];
    int handle;
    names = '{"frames.hex", "pixels.hex", "writes.hex", "regions.hex"};
    foreach (names[n]) begin
      handle = $fopen({folder, "/", names[n]}, "r");
      if (handle == 0) begin
        fail("case files", {"missing ", folder, "/", names[n]});
        $finish;
      end
      $fclose(handle);
    end
    for (int n = 0; n < MAX_WRITES; n++) write_data[n] = '1;
    $readmemh({folder, "/frames.hex"}, frame_data);
    $readmemh({folder, "/pixels.hex"}, pixel_data);
    $readmemh({folder, "/writes.hex"}, write_data);
    $readmemh({folder, "/regions.hex"}, region_data);
    frame_total = frame_data[0];
    if (frame_data[1] != FRAME_WORDS || frame_total < 1 || frame_total > MAX_FRAMES) begin
      fail("case files", $sformatf("%s/frames.hex has %0d frames of %0d words", folder,
                                   frame_total, frame_data[1]));
      $finish;
    end
    $display("CHECK case %s loaded, %0d frames", folder, frame_total);
  endtask

  // register map

  task automatic set_field(input int offset, input logic [31:0] mask, input logic [31:0] reset);
    writable[offset / 4] = 1'b1;
    field_mask[offset / 4] = mask;
    shadow[offset / 4] = reset;
  endtask

  task automatic reset_shadow();
    for (int n = 0; n < 64; n++) begin
      writable[n] = 1'b0;
      field_mask[n] = '0;
      shadow[n] = '0;
    end
    set_field(12'h004, 32'h0000_0007, 0);
    set_field(12'h00C, 32'h0000_00FA, 0);
    set_field(12'h010, 32'h0FFF_0FFF, 32'h0800_0800);
    set_field(12'h014, 32'h00FF_FFFF, 0);
    set_field(12'h018, 32'h0000_FFFF, 0);
    set_field(12'h01C, 32'h0FFF_0FFF, 0);
    set_field(12'h020, 32'h0000_1F1F, 0);
    set_field(12'h024, 32'h00FF_FFFF, 0);
    set_field(12'h028, 32'h0000_FFFF, 0);
    set_field(12'h02C, 32'h0000_00FF, 0);
    set_field(12'h030, 32'h000F_FFFF, 0);
    set_field(12'h034, 32'hFFFF_FFF0, 0);
    set_field(12'h038, 32'h0000_FFF0, 0);
    set_field(12'h03C, 32'hFFFF_FF00, 0);
    for (int n = 0; n < 2; n++) begin
      set_field(12'h040 + 16 * n, 32'hFFFF_FFFF, 0);
      set_field(12'h044 + 16 * n, 32'hFFFF_FFFF, 0);
      set_field(12'h048 + 16 * n, 32'hFFFF_FFFF, 0);
      set_field(12'h04C + 16 * n, 32'h0000_00FF, 0);
    end
  endtask

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe);
    int n;
    logic [31:0] mask;
    n = address[11:2];
    if (n < 64 && writable[n]) begin
      mask = strobe_mask(strobe) & field_mask[n];
      shadow[n] = (shadow[n] & ~mask) | (data & mask);
    end
  endtask

  // AXI4-Lite manager; a lite reset abandons the access, a core reset alone does not

  task automatic serve_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input int order, output logic [1:0] resp,
                             output int outcome, output int latency, output realtime accepted);
    bit address_done, data_done, address_now, data_now;
    int edges, hold;
    resp = 2'b01;
    outcome = LOST_BEFORE;
    latency = 0;
    accepted = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    settle();
    if (order != DATA_FIRST) begin
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
    end
    if (order != ADDRESS_FIRST) begin
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = 1'b1;
    end
    edges = 0;
    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      address_now = s_axil_awvalid && s_axil_awready && lite_rst_n;
      data_now = s_axil_wvalid && s_axil_wready && lite_rst_n;
      address_done |= address_now;
      data_done |= data_now;
      if (address_done && data_done) accepted = $realtime;
      settle();
      if (!lite_rst_n) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
      if (address_now) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'($urandom);
        if (!data_done && order == ADDRESS_FIRST) begin
          s_axil_wdata = data;
          s_axil_wstrb = strobe;
          s_axil_wvalid = 1'b1;
        end
      end
      if (data_now) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = $urandom;
        if (!address_done && order == DATA_FIRST) begin
          s_axil_awaddr = address;
          s_axil_awvalid = 1'b1;
        end
      end
      if (++edges > 2000) begin
        fail("lite write accepted", $sformatf("offset %h not accepted", address));
        return;
      end
    end
    lite_accesses++;
    write_open = 1'b1;
    hold = response_hold ? $urandom_range(2) : 0;
    s_axil_bready = (hold == 0);
    edges = 0;
    latency = 0;
    forever begin
      @(posedge lite_clk);
      edges++;
      if (!lite_rst_n) begin
        settle();
        write_open = 1'b0;
        s_axil_bready = 1'b0;
        outcome = LOST_AFTER;
        return;
      end
      if (latency != 0 && !s_axil_bvalid) fail("bvalid held until bready", $sformatf("offset %h", address));
      if (s_axil_bvalid && latency == 0) latency = edges;
      if (s_axil_bvalid && s_axil_bready) break;
      if (s_axil_bvalid && hold > 0) begin
        hold--;
        if (hold == 0) begin
          settle();
          s_axil_bready = 1'b1;
        end
      end
      if (edges > 2000) begin
        fail("lite write response", $sformatf("offset %h has no response", address));
        return;
      end
    end
    resp = s_axil_bresp;
    outcome = DONE;
    settle();
    write_open = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic serve_read(input logic [11:0] address, output logic [31:0] data,
                            output logic [1:0] resp, output int outcome, output int latency,
                            output realtime accepted);
    int edges, hold;
    resp = 2'b01;
    data = '0;
    outcome = LOST_BEFORE;
    latency = 0;
    accepted = 0;
    settle();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    edges = 0;
    forever begin
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        settle();
        s_axil_arvalid = 1'b0;
        return;
      end
      if (s_axil_arvalid && s_axil_arready) break;
      if (++edges > 2000) begin
        fail("lite read accepted", $sformatf("offset %h not accepted", address));
        return;
      end
    end
    accepted = $realtime;
    lite_accesses++;
    read_open = 1'b1;
    hold = response_hold ? $urandom_range(2) : 0;
    settle();
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'($urandom);
    s_axil_rready = (hold == 0);
    edges = 0;
    latency = 0;
    forever begin
      @(posedge lite_clk);
      edges++;
      if (!lite_rst_n) begin
        settle();
        read_open = 1'b0;
        s_axil_rready = 1'b0;
        outcome = LOST_AFTER;
        return;
      end
      if (latency != 0 && !s_axil_rvalid) fail("rvalid held until rready", $sformatf("offset %h", address));
      if (s_axil_rvalid && latency == 0) begin
        latency = edges;
        data = s_axil_rdata;
      end
      if (s_axil_rvalid && s_axil_rready) break;
      if (s_axil_rvalid && data !== s_axil_rdata) fail("rdata held until rready", $sformatf("offset %h", address));
      if (s_axil_rvalid && hold > 0) begin
        hold--;
        if (hold == 0) begin
          settle();
          s_axil_rready = 1'b1;
        end
      end
      if (edges > 2000) begin
        fail("lite read response", $sformatf("offset %h has no response", address));
        return;
      end
    end
    resp = s_axil_rresp;
    if (data !== s_axil_rdata) fail("rdata held until rready", $sformatf("offset %h", address));
    outcome = DONE;
    settle();
    read_open = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // one process serves the writes and one the reads, so that each access loop exists once
  event        write_go, write_end, read_go, read_end;
  logic [11:0] write_address, read_address;
  logic [31:0] write_value, read_value;
  logic [3:0]  write_strobe;
  int          write_order, write_outcome, read_outcome, write_edges, read_edges;
  logic [1:0]  write_resp, read_resp;
  realtime     write_accepted, read_accepted;

  initial forever begin
    @(write_go);
    serve_write(write_address, write_value, write_strobe, write_order, write_resp, write_outcome,
                write_edges, write_accepted);
    -> write_end;
  end

  initial forever begin
    @(read_go);
    serve_read(read_address, read_value, read_resp, read_outcome, read_edges, read_accepted);
    -> read_end;
  end

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input int order, output logic [1:0] resp,
                            output int outcome, output int latency, output realtime accepted);
    write_address = address;
    write_value = data;
    write_strobe = strobe;
    write_order = order;
    -> write_go;
    @(write_end);
    resp = write_resp;
    outcome = write_outcome;
    latency = write_edges;
    accepted = write_accepted;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] resp, output int outcome, output int latency,
                           output realtime accepted);
    read_address = address;
    -> read_go;
    @(read_end);
    data = read_value;
    resp = read_resp;
    outcome = read_outcome;
    latency = read_edges;
    accepted = read_accepted;
  endtask

  // register access with the response checked; the shadow follows the write
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input int order = TOGETHER);
    logic [1:0] resp;
    int outcome, latency;
    realtime accepted;
    lite_write(address, data, strobe, order, resp, outcome, latency, accepted);
    if (outcome != DONE) begin
      fail("lite write", $sformatf("offset %h lost", address));
      return;
    end
    if (resp != OKAY) fail("lite write response", $sformatf("offset %h resp %0d", address, resp));
    if (latency > 5) fail("lite write latency", $sformatf("offset %h: %0d lite cycles", address, latency));
    shadow_write(address, data, strobe);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    int outcome, latency;
    realtime accepted;
    lite_read(address, data, resp, outcome, latency, accepted);
    if (outcome != DONE) begin
      fail("lite read", $sformatf("offset %h lost", address));
      return;
    end
    if (resp != OKAY) fail("lite read response", $sformatf("offset %h resp %0d", address, resp));
    if (latency > 5) fail("lite read latency", $sformatf("offset %h: %0d lite cycles", address, latency));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want,
                                 input string name, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (want & mask))
      fail(name, $sformatf("offset %h read %h, expected %h under mask %h", address, data, want, mask));
  endtask

  task automatic check_configuration(input string name);
    logic [31:0] data;
    for (int n = 1; n < 24; n++) begin
      if (writable[n]) begin
        read_register(12'(4 * n), data);
        if ((data & field_mask[n]) !== (shadow[n] & field_mask[n]))
          fail(name, $sformatf("offset %h read %h, expected %h", 4 * n, data, shadow[n]));
      end
    end
  endtask

  // resets

  task automatic pulse_reset(input bit core, input bit lite);
    @(posedge core_clk);
    #(period_ns / 4.0);
    if (core) core_rst_n = 1'b0;
    if (lite) lite_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    if (core) begin
      reset_shadow();
      frame_killed = 1'b1;
      core_reset_since_frame = 1'b1;
    end
    if (lite) lite_accesses = 0;
  endtask

  always @(negedge core_rst_n) begin
    pass_queue.delete();
    pass_cycle.delete();
    side_queue.delete();
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_up_cycles <= 0;
      quiet_until <= cycle + 8;
    end else begin
      core_up_cycles <= core_up_cycles + 1;
    end
  end

  // outputs quiet in reset; test mode holds the port gates open
  always @(posedge core_clk) begin
    if (checks_on && !test_mode && !core_rst_n) begin
      a_quiet_in_reset: assert (!(m_axi_arvalid || m_axi_rready || m_axi_awvalid || m_axi_wvalid
                                  || m_axi_bready || m_pix_tvalid || m_side_tvalid))
      else
        fail("outputs low in core reset",
             $sformatf("arvalid %b rready %b awvalid %b wvalid %b bready %b m_pix %b m_side %b",
                       m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                       m_pix_tvalid, m_side_tvalid));
    end
    if (checks_on && core_rst_n && core_up_cycles > 8 && !(m_axi_rready && m_axi_bready))
      fail("rready and bready high", $sformatf("rready %b bready %b", m_axi_rready, m_axi_bready));
  end

  always @(negedge core_rst_n) begin
    if (checks_on && !test_mode) begin
      #(period_ns / 20.0);
      if (m_axi_arvalid || m_axi_rready || m_axi_awvalid || m_axi_wvalid || m_axi_bready
          || m_pix_tvalid || m_side_tvalid || s_axil_awready || s_axil_wready || s_axil_arready)
        fail("outputs low as core reset falls", "a valid or ready output is high");
    end
  end

  always @(negedge lite_rst_n) begin
    if (checks_on && !test_mode) begin
      #(period_ns / 20.0);
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || irq)
        fail("lite outputs low as lite reset falls", "a ready, response valid or irq is high");
    end
  end

  always @(posedge lite_clk) begin
    if (checks_on && !test_mode && (!core_rst_n || !lite_rst_n) && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("lite readies low in reset", $sformatf("core_rst_n %b lite_rst_n %b", core_rst_n, lite_rst_n));
    if (checks_on && !test_mode && !lite_rst_n && (s_axil_bvalid || s_axil_rvalid || irq))
      fail("lite responses and irq low in lite reset", "");
    if (checks_on && lite_rst_n && s_axil_bvalid && !write_open)
      fail("no invented write response", "bvalid with no write in flight");
    if (checks_on && lite_rst_n && s_axil_rvalid && !read_open)
      fail("no invented read response", "rvalid with no read in flight");
  end

  // stream pass-through: every beat three cycles later, all 19 bits
  always @(posedge core_clk) begin
    if (checks_on && core_rst_n) begin
      if (s_pix_tvalid && cycle > quiet_until) begin
        pass_queue.push_back({s_pix_tuser, s_pix_tlast, s_pix_tdata, 1'b1});
        pass_cycle.push_back(cycle);
      end
      if (m_pix_tvalid) begin
        if (pass_queue.size() == 0) begin
          if (cycle > quiet_until + 4) fail("pass-through", "m_pix beat with no input beat");
        end else begin
          logic [18:0] beat;
          longint delay;
          beat = pass_queue.pop_front();
          delay = cycle - pass_cycle.pop_front();
          if (delay > max_passthrough) max_passthrough = int'(delay);
          if (delay != 3)
            fail("pass-through delay", $sformatf("%0d cycles", delay));
          if ({m_pix_tuser, m_pix_tlast, m_pix_tdata, 1'b1} !== beat)
            fail("pass-through data", $sformatf("got %h, expected %h",
                 {m_pix_tuser, m_pix_tlast, m_pix_tdata}, beat[18:1]));
        end
      end
      if (pass_cycle.size() > 0 && cycle - pass_cycle[0] > 3) begin
        fail("pass-through", $sformatf("input beat of cycle %0d never left", pass_cycle[0]));
        void'(pass_queue.pop_front());
        void'(pass_cycle.pop_front());
      end
    end
  end

  // sideband output: one cycle a word
  always @(posedge core_clk) begin
    if (checks_on && core_rst_n && m_side_tvalid) begin
      if (side_cycle == cycle - 1) fail("sideband valid one cycle", "two cycles in a row");
      side_cycle <= cycle;
      side_queue.push_back(m_side_tdata);
    end
  end

  // AXI4 manager traffic of the current frame
  always @(posedge core_clk) begin
    if (checks_on && core_rst_n && !scramble) begin
      if (m_axi_arvalid && m_axi_arready) begin
        logic [63:0] word;
        longint offset, row, column;
        word = {24'b0, m_axi_arlen, m_axi_araddr};
        ar_count <= ar_count + 1;
        ar_hash <= fold(ar_hash, word);
        ar_sum <= ar_sum + word;
        offset = longint'(m_axi_araddr) - longint'(account_base);
        row = (account_stride == 0) ? 0 : offset / account_stride;
        column = (account_stride == 0) ? 0 : offset % account_stride;
        if (offset < 0 || row >= account_height
            || column + 16 * (m_axi_arlen + 1) > 2 * account_width)
          fail("read inside the frame", $sformatf("araddr %h arlen %0d", m_axi_araddr, m_axi_arlen));
      end
      if (m_axi_awvalid && m_axi_awready) begin
        aw_count <= aw_count + 1;
        aw_queue.push_back(m_axi_awaddr);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        w_queue.push_back(m_axi_wdata);
        w_last_queue.push_back(m_axi_wlast);
      end
      if (m_axi_bvalid && m_axi_bready) begin
        b_count <= b_count + 1;
        last_b_cycle <= cycle;
      end
      if (aw_queue.size() > 0 && w_queue.size() >= 16) begin
        logic [31:0] address;
        longint row;
        address = aw_queue.pop_front();
        row = (longint'(address) - longint'(account_region)) / 256;
        if (address < account_region || (address - account_region) % 256 != 0 || row > 63) begin
          fail("write-back address", $sformatf("awaddr %h", address));
          row = -1;
        end else if (row_seen[row]) begin
          fail("write-back address", $sformatf("row %0d written twice", row));
        end
        for (int k = 0; k < 16; k++) begin
          logic [127:0] beat;
          beat = w_queue.pop_front();
          void'(w_last_queue.pop_front());
          if (row >= 0) region_got[row * 16 + k] = beat;
        end
        if (row >= 0) row_seen[row] = 1'b1;
      end
    end
  end

  task automatic start_accounting(input int f);
    ar_count = 0;
    ar_hash = HASH_START;
    ar_sum = '0;
    aw_count = 0;
    b_count = 0;
    last_b_cycle = 0;
    aw_queue.delete();
    w_queue.delete();
    w_last_queue.delete();
    for (int n = 0; n < 64; n++) row_seen[n] = 1'b0;
    account_base = record(f, FRAME_BASE);
    account_stride = record(f, FRAME_STRIDE);
    account_width = record(f, WIDTH);
    account_height = record(f, HEIGHT);
    account_region = record(f, REGION_BASE);
    side_queue.delete();
  endtask

  // stream

  task automatic stream_pixels(input int f, input int count, input logic [31:0] base);
    int width, offset, gap, stride;
    width = record(f, WIDTH);
    offset = record(f, PIXEL_OFFSET);
    gap = record(f, BEAT_GAP);
    stride = record(f, FRAME_STRIDE);
    stream_count = 0;
    @(posedge core_clk);
    for (int n = 0; n < count; n++) begin
      logic [15:0] pixel;
      int x, y;
      pixel = pixel_data[offset + n];
      x = n % width;
      y = n / width;
      settle();
      s_pix_tdata = pixel;
      s_pix_tvalid = 1'b1;
      s_pix_tuser = (n == 0);
      s_pix_tlast = (x == width - 1);
      poke_valid = 1'b1;
      poke_address = base + 32'(y * stride + 2 * x);
      poke_data = pixel;
      @(posedge core_clk);
      if (n == 0) first_pixel_cycle = cycle;
      last_pixel_cycle = cycle;
      stream_count = n + 1;
      settle();
      s_pix_tvalid = 1'b0;
      poke_valid = 1'b0;
      if (junk_between_beats) begin
        s_pix_tdata = 16'($urandom);
        s_pix_tuser = 1'($urandom);
        s_pix_tlast = 1'($urandom);
      end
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

  task automatic apply_writes(input int f, input int phase);
    for (int n = 0; n < MAX_WRITES && write_data[n] !== '1; n++) begin
      logic [63:0] entry;
      entry = write_data[n];
      if (entry[63:52] == 12'(f) && entry[51:48] == 4'(phase))
        write_register(entry[43:32], entry[31:0], entry[47:44]);
    end
  endtask

  int reset_kind_core = 1, reset_kind_lite = 0;

  task automatic reset_in_frame(input int f, input int action, input int total);
    if (action == ACTION_RESET_IN_STREAM) begin
      while (!(stream_count >= total / 2)) @(posedge core_clk);
      pulse_reset(reset_kind_core, reset_kind_lite);
      $display("CHECK frame %0d reset in the stream applied", f);
    end else if (action == ACTION_RESET_IN_WARP) begin
      while (!(stream_count >= total)) @(posedge core_clk);
      for (int n = 0; n < 200000 && ar_count < 3000; n++) @(posedge core_clk);
      if (ar_count < 3000) fail("reset in warp", "the warp did not start");
      pulse_reset(reset_kind_core, reset_kind_lite);
      $display("CHECK frame %0d reset in the warp applied after %0d reads", f, ar_count);
    end
  endtask

  // one process runs the frames, so that the frame code exists once
  event frame_go, frame_end;
  int   frame_request;
  bit   frame_next_done;

  initial forever begin
    @(frame_go);
    serve_frame(frame_request, frame_next_done);
    -> frame_end;
  end

  task automatic run_frame(input int f, output bit next_done);
    frame_request = f;
    -> frame_go;
    @(frame_end);
    next_done = frame_next_done;
  endtask

  // one frame from its register writes to its checks
  task automatic serve_frame(input int f, output bit next_done);
    int flags, total, action, gap;
    bit overrun_next;
    flags = record(f, FLAGS);
    total = record(f, WIDTH) * record(f, HEIGHT);
    action = record(f, ACTION);
    gap = record(f, BEAT_GAP);
    overrun_next = (f + 1 < frame_total) && (record(f + 1, FLAGS) & OVERRUN) != 0;
    next_done = overrun_next;

    if ((flags & RESET_BEFORE) && !core_reset_since_frame) begin
      pulse_reset(1'b1, 1'b0);
      repeat (8) @(posedge core_clk);
    end
    core_reset_since_frame = 1'b0;
    frame_killed = 1'b0;
    apply_writes(f, 0);
    start_accounting(f);
    stream_count = 0;
    if ((flags & QUIET) && test_name == "reset_lite") begin
      logic [31:0] data;
      // the last access before the lite reset is this W1C, after an odd or an even count
      if ((lite_accesses + 1) % 2 != f % 2) read_register(REG_ID, data);
      write_register(REG_STATUS, 32'hFF);
    end
    if (action == ACTION_READ_ERROR) error_read_beat = read_beats + 777;
    if (action == ACTION_WRITE_ERROR) error_write_burst = write_bursts + 10;
    begin
      logic [31:0] sent_read, sent_write;
      sent_read = read_errors_sent;
      sent_write = write_errors_sent;

      if (flags & ABORT_BEFORE) begin
        stream_pixels(f, record(f, ABORT_PIXELS), record(f, FRAME_BASE));
        repeat (5) @(posedge core_clk);
        stream_count = 0;
      end
      fork
        begin
          stream_pixels(f, total, record(f, FRAME_BASE));
          if (overrun_next) begin
            repeat (300) @(posedge core_clk);
            stream_pixels(f + 1, record(f + 1, WIDTH) * record(f + 1, HEIGHT), record(f + 1, FRAME_BASE));
          end
        end
        begin
          while (!(stream_count >= total / 2)) @(posedge core_clk);
          apply_writes(f, 1);
        end
        if (flags & DRIVE1)
          drive_upstream({record(f, UP1_HI), record(f, UP1_LO)}, int'(record(f, UP1_DELAY)), total, gap);
        if (flags & DRIVE2)
          drive_upstream({record(f, UP2_HI), record(f, UP2_LO)}, int'(record(f, UP2_DELAY)), total, gap);
        reset_in_frame(f, action, total);
      join
      if (overrun_next) while (!(stream_count >= record(f + 1, WIDTH) * record(f + 1, HEIGHT))) @(posedge core_clk);
      finish_frame(f, overrun_next, sent_read, sent_write);
    end
    error_read_beat = '0;
    error_write_burst = '0;
  endtask

  task automatic finish_frame(input int f, input bit overrun_next, input logic [31:0] sent_read,
                              input logic [31:0] sent_write);
    int flags, status_frame;
    logic [31:0] data, want_status;
    logic [63:0] want_side, hash;
    string name;
    flags = record(f, FLAGS);
    status_frame = overrun_next ? f + 1 : f;
    name = $sformatf("frame %0d", f);

    if (frame_killed) begin
      repeat (64) @(posedge core_clk);
      $display("CHECK %s ended by a core reset, results not compared", name);
      return;
    end

    if (flags & PROCESSED) begin
      for (int n = 0; n < 200000 && side_queue.size() == 0; n++) @(posedge core_clk);
      if (side_queue.size() == 0) fail({name, " sideband"}, "no sideband word");
      if (flags & PAIR) begin
        for (int n = 0; n < 400000 && b_count < 64; n++) @(posedge core_clk);
        if (b_count < 64) fail({name, " write responses"}, $sformatf("%0d of 64", b_count));
      end
    end
    if (flags & QUIET) begin
      repeat (400) @(posedge core_clk);
      if (test_name == "reset_lite") begin
        $display("CHECK %s lite reset after %0d accesses, the last a W1C of STATUS", name, lite_accesses);
        pulse_reset(1'b0, 1'b1);
        repeat (4) @(posedge lite_clk);
      end
    end else begin
      repeat (20) @(posedge core_clk);
      for (int n = 0; n < 400; n++) begin
        read_register(REG_STATUS, data);
        if (!(data & BUSY)) break;
        repeat (100) @(posedge core_clk);
      end
      if (data & BUSY) fail({name, " busy"}, "STATUS.BUSY does not clear");
    end

    // sideband
    want_side = {record(f, SIDE_HI), record(f, SIDE_LO)};
    if (flags & PROCESSED) begin
      if (side_queue.size() != 1)
        fail({name, " sideband"}, $sformatf("%0d words", side_queue.size()));
      else if (side_queue[0] !== want_side)
        fail({name, " sideband"}, $sformatf("got %h, expected %h", side_queue[0], want_side));
      else
        $display("CHECK %s sideband %h ok", name, want_side);
    end else if (side_queue.size() != 0) begin
      fail({name, " sideband"}, "a word from a frame that is not processed");
    end

    // status and irq
    want_status = record(status_frame, STATUS_BITS);
    if (read_errors_sent != sent_read) want_status |= RD_ERR;
    if (write_errors_sent != sent_write) want_status |= WR_ERR;
    read_register(REG_STATUS, data);
    if (data !== want_status)
      fail({name, " status"}, $sformatf("read %h, expected %h", data, want_status));
    else
      $display("CHECK %s status %h ok", name, data);
    repeat (2) @(posedge lite_clk);
    if (irq !== |(data & shadow[3] & STICKY))
      fail({name, " irq"}, $sformatf("irq %b with status %h enable %h", irq, data, shadow[3]));

    // registers the tracker writes
    if (flags & PROCESSED) begin
      expect_register(REG_BEST_A, record(f, BEST_A), {name, " BEST_A"});
      expect_register(REG_BEST_B, record(f, BEST_B), {name, " BEST_B"});
      expect_register(REG_COUNTS, record(f, COUNTS), {name, " COUNTS"});
    end
    expect_register(REG_FRAME_COUNT, record(status_frame, FRAME_COUNT), {name, " FRAME_COUNT"});
    expect_register(REG_CTRL, (record(status_frame, FLAGS) & LOAD_PENDING) ? LOAD : 0,
                    {name, " CTRL.LOAD"}, LOAD);

    // warp reads
    if (ar_count != record(f, READS))
      fail({name, " reads"}, $sformatf("%0d reads, expected %0d", ar_count, record(f, READS)));
    else if (ar_hash !== {record(f, READ_HASH_HI), record(f, READ_HASH_LO)})
      fail({name, " reads"}, (ar_sum === {record(f, READ_SUM_HI), record(f, READ_SUM_LO)})
           ? "ordered hash differs while the sum agrees: the reads come in another order"
           : "read addresses or lengths differ");
    else
      $display("CHECK %s %0d reads ok", name, ar_count);

    // region
    if (flags & PAIR) begin
      int slot, wrong;
      if (aw_count != 64) fail({name, " write-back"}, $sformatf("%0d bursts", aw_count));
      hash = HASH_START;
      for (int n = 0; n < REGION_BEATS; n++) begin
        hash = fold(hash, region_got[n][63:0]);
        hash = fold(hash, region_got[n][127:64]);
      end
      slot = int'(record(f, REGION_SLOT));
      wrong = 0;
      if (record(f, REGION_SLOT) != 32'hFFFF_FFFF) begin
        for (int n = 0; n < REGION_BEATS; n++) begin
          if (region_got[n] !== region_data[slot * REGION_BEATS + n]) begin
            if (wrong < 4)
              $display("  region row %0d beat %0d: got %h expected %h", n / 16, n % 16,
                       region_got[n], region_data[slot * REGION_BEATS + n]);
            wrong++;
          end
        end
      end
      if (wrong != 0 || hash !== {record(f, REGION_HASH_HI), record(f, REGION_HASH_LO)})
        fail({name, " region"}, $sformatf("%0d beats differ", wrong));
      else
        $display("CHECK %s region bit-exact, %0d rows", name, aw_count);
      if (last_b_cycle - last_pixel_cycle > max_writeback)
        max_writeback = last_b_cycle - last_pixel_cycle;
    end else if (aw_count != 0) begin
      fail({name, " write-back"}, $sformatf("%0d bursts on a frame without a pair", aw_count));
    end

    // pixel rate over the frame
    begin
      real rate;
      longint span;
      span = last_pixel_cycle - first_pixel_cycle + record(f, BEAT_GAP);
      rate = 1000.0 * real'(record(f, WIDTH) * record(f, HEIGHT)) / (real'(span) * period_ns);
      if (min_pixel_rate == 0.0 || rate < min_pixel_rate) min_pixel_rate = rate;
    end

    // clear the sticky bits; MISS stays
    if (keep_status) begin
      $display("CHECK %s status kept for the W1C test", name);
    end else if (!(flags & QUIET) || test_name != "reset_lite") begin
      write_register(REG_STATUS, 32'hFF);
      repeat (3) @(posedge lite_clk);
      expect_register(REG_STATUS, want_status & MISS_BIT, {name, " status after clear"});
      repeat (2) @(posedge lite_clk);
      if (irq !== 1'b0) fail({name, " irq after clear"}, "irq stays high");
    end
  endtask

  task automatic run_frames(input int first, input int last);
    bit skip;
    for (int f = first; f <= last; f++) begin
      run_frame(f, skip);
      if (skip) f++;
    end
  endtask

  // the first reset, from random inputs
  task automatic start();
    scramble = 1'b1;
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    for (int n = 0; n < 24; n++) begin
      @(posedge core_clk);
      settle();
      noise = {$urandom, $urandom, $urandom, $urandom};
      s_pix_tdata = 16'($urandom);
      s_pix_tvalid = 1'($urandom);
      s_pix_tuser = 1'($urandom);
      s_pix_tlast = 1'($urandom);
      s_side_tdata = {$urandom, $urandom};
      s_side_tvalid = 1'($urandom);
      s_axil_awaddr = 12'($urandom);
      s_axil_awvalid = 1'($urandom);
      s_axil_wdata = $urandom;
      s_axil_wstrb = 4'($urandom);
      s_axil_wvalid = 1'($urandom);
      s_axil_bready = 1'($urandom);
      s_axil_araddr = 12'($urandom);
      s_axil_arvalid = 1'($urandom);
      s_axil_rready = 1'($urandom);
      scan_in = 8'($urandom);
    end
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    checks_on = 1'b1;
    scramble = 1'b0;
    s_pix_tvalid = 1'b0;
    s_side_tvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    repeat (16) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    reset_shadow();
    lite_accesses = 0;
    core_reset_since_frame = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic finish();
    if (pass_queue.size() != 0) fail("pass-through", $sformatf("%0d beats never left", pass_queue.size()));
    if (protocol_errors != 0) fail("frame store protocol", $sformatf("%0d errors", protocol_errors));
    if (test_name == "workload") begin
      $display("FIGURE pixel_rate_mpix_s %0.2f", min_pixel_rate);
      $display("FIGURE passthrough_cycles %0d", max_passthrough);
      $display("FIGURE writeback_cycles %0d", max_writeback);
    end
    $display("CHECK %s: %0d failures", test_name, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // register tests

  task automatic check_reset_values(input string name);
    expect_register(REG_ID, ID_VALUE, {name, " ID"});
    expect_register(REG_CTRL, 32'h100, {name, " CTRL with the load flag set"});
    expect_register(REG_STATUS, 32'h0, {name, " STATUS"});
    expect_register(REG_CONFIG, N_HYP, {name, " CONFIG"});
    expect_register(REG_FRAME_COUNT, 32'h0, {name, " FRAME_COUNT"});
    expect_register(REG_BEST_A, 32'h0, {name, " BEST_A"});
    expect_register(REG_BEST_B, 32'h0, {name, " BEST_B"});
    expect_register(REG_COUNTS, 32'h0, {name, " COUNTS"});
    check_configuration({name, " RW registers"});
  endtask

  task automatic test_registers();
    logic [31:0] data, value;
    logic [1:0] resp;
    int outcome, latency;
    realtime accepted;
    logic [11:0] unmapped [6];
    unmapped = '{12'h060, 12'h07C, 12'h094, 12'h100, 12'h800, 12'hFFC};

    check_reset_values("reset value");
    $display("CHECK reset values done");

    // read-back of every RW field, with random data
    for (int n = 1; n < 24; n++) begin
      if (writable[n]) begin
        value = $urandom;
        if (n == 1) value &= 32'h0000_00F2;
        if (n == 3) value &= 32'hFFFF_FFFB;
        write_register(12'(4 * n), value);
      end
    end
    check_configuration("read-back");
    $display("CHECK read-back done");

    // byte strobes
    for (int n = 4; n < 24; n++) begin
      if (writable[n]) write_register(12'(4 * n), $urandom, 4'($urandom));
    end
    check_configuration("byte strobes");
    $display("CHECK byte strobes done");

    // address bits 1:0 are ignored
    write_register(12'h017, 32'h00AB_CDEF);
    expect_register(12'h016, 32'h00AB_CDEF, "address bits 1:0 ignored");
    expect_register(REG_THRESHOLD, 32'h00AB_CDEF, "address bits 1:0 ignored");

    // writes to RO registers are ignored with OKAY
    lite_write(REG_ID, 32'h1234_5678, 4'hF, TOGETHER, resp, outcome, latency, accepted);
    expect_equal("write to ID answers OKAY", resp, OKAY);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    lite_write(REG_CONFIG, 32'h0, 4'hF, TOGETHER, resp, outcome, latency, accepted);
    expect_equal("write to CONFIG answers OKAY", resp, OKAY);
    expect_register(REG_CONFIG, N_HYP, "CONFIG after a write");
    lite_write(REG_FRAME_COUNT, 32'hFFFF, 4'hF, TOGETHER, resp, outcome, latency, accepted);
    expect_register(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");

    // unmapped offsets
    foreach (unmapped[n]) begin
      logic [11:0] address;
      address = unmapped[n];
      lite_read(address, data, resp, outcome, latency, accepted);
      expect_equal($sformatf("read of %h answers SLVERR", address), resp, SLVERR);
      expect_equal($sformatf("read of %h returns 0", address), data, 0);
      lite_write(address, 32'hFFFF_FFFF, 4'hF, TOGETHER, resp, outcome, latency, accepted);
      expect_equal($sformatf("write of %h answers SLVERR", address), resp, SLVERR);
    end
    check_configuration("after unmapped writes");
    $display("CHECK unmapped offsets done");

    // address before data, data before address
    write_register(REG_THRESHOLD, 32'h0012_3456, 4'hF, ADDRESS_FIRST);
    expect_register(REG_THRESHOLD, 32'h0012_3456, "address before data");
    write_register(REG_THRESHOLD, 32'h0065_4321, 4'hF, DATA_FIRST);
    expect_register(REG_THRESHOLD, 32'h0065_4321, "data before address");

    // a write and a read in one cycle: the write first
    begin
      logic [1:0] write_resp, read_resp;
      int write_outcome, read_outcome, write_latency, read_latency_edges;
      realtime write_accepted, read_accepted;
      @(posedge lite_clk);
      fork
        lite_write(REG_THRESHOLD, 32'h00AA_5501, 4'hF, TOGETHER, write_resp, write_outcome,
                   write_latency, write_accepted);
        lite_read(REG_THRESHOLD, data, read_resp, read_outcome, read_latency_edges, read_accepted);
      join
      shadow_write(REG_THRESHOLD, 32'h00AA_5501, 4'hF);
      expect_equal("write and read together: write response", write_resp, OKAY);
      expect_equal("write and read together: read response", read_resp, OKAY);
      expect_equal("write and read together: the write first", data, 32'h00AA_5501);
    end
    $display("CHECK access orders done");

    // back to reset for the frames
    pulse_reset(1'b1, 1'b0);
    repeat (8) @(posedge core_clk);
    check_reset_values("after a core reset");
    $display("CHECK core reset values done");
  endtask

  // W1C on a set FRAME_DONE, with strobes, and irq following it
  task automatic test_w1c();
    logic [31:0] data;
    write_register(REG_IRQ_ENABLE, 32'h02);
    write_register(REG_STATUS, 32'h0);
    read_register(REG_STATUS, data);
    if (!data[1]) begin
      fail("W1C", "FRAME_DONE not set for the test");
      return;
    end
    repeat (2) @(posedge lite_clk);
    expect_equal("irq with FRAME_DONE enabled", irq, 1'b1);
    write_register(REG_STATUS, 32'h02, 4'h0);
    expect_register(REG_STATUS, FRAME_DONE, "W1C with no strobe keeps the bit", FRAME_DONE);
    write_register(REG_STATUS, 32'hFFFF_FFFD);
    expect_register(REG_STATUS, FRAME_DONE, "W1C of other bits keeps the bit", FRAME_DONE);
    write_register(REG_IRQ_ENABLE, 32'h00);
    repeat (2) @(posedge lite_clk);
    expect_equal("irq off with the enable clear", irq, 1'b0);
    write_register(REG_IRQ_ENABLE, 32'h02);
    repeat (2) @(posedge lite_clk);
    expect_equal("irq back with the enable", irq, 1'b1);
    write_register(REG_STATUS, 32'h02, 4'h1);
    expect_register(REG_STATUS, 32'h0, "W1C clears the bit", FRAME_DONE);
    repeat (2) @(posedge lite_clk);
    expect_equal("irq low after W1C", irq, 1'b0);
    $display("CHECK W1C and irq done");
  endtask

  // only a CTRL write with byte 1's strobe and bit 8 set requests a load
  task automatic test_load_strobes();
    logic [31:0] value;
    expect_register(REG_CTRL, 32'h0, "load flag clear after the frames", LOAD);
    value = shadow[1] | LOAD;
    for (int n = 0; n < 4; n++) begin
      if (n != 1) begin
        write_register(REG_CTRL, value, 4'(1 << n));
        expect_register(REG_CTRL, 32'h0, $sformatf("CTRL with strobe %0d alone keeps LOAD", n), LOAD);
      end
    end
    write_register(REG_THRESHOLD, 32'h0000_0100);
    write_register(12'h024, 32'h0000_0100, 4'h2);
    expect_register(REG_CTRL, 32'h0, "bit 8 of other registers leaves LOAD", LOAD);
    write_register(REG_CTRL, LOAD, 4'h2);
    expect_register(REG_CTRL, LOAD, "CTRL with strobe 1 sets LOAD", LOAD);
    write_register(REG_CTRL, 32'h0, 4'h2);
    expect_register(REG_CTRL, LOAD, "writing 0 leaves LOAD", LOAD);
    check_configuration("after the load requests");
    $display("CHECK load requests done");
  endtask

  // data before address: the slave holds one write's data and takes the next only after it
  task automatic test_write_data_held();
    logic [31:0] first, second;
    int edges;
    first = 32'h0012_0F0F;
    second = 32'h0000_3C3C;
    settle();
    s_axil_wdata = first;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    edges = 0;
    do begin
      @(posedge lite_clk);
      edges++;
    end while (!s_axil_wready && edges < 20);
    settle();
    s_axil_wdata = second;
    repeat (6) begin
      @(posedge lite_clk);
      if (s_axil_wready) fail("write data held", "wready high while a write's data waits for its address");
    end
    settle();
    s_axil_awaddr = REG_THRESHOLD;
    s_axil_awvalid = 1'b1;
    s_axil_bready = 1'b1;
    write_open = 1'b1;
    edges = 0;
    do begin
      @(posedge lite_clk);
      edges++;
    end while (!s_axil_awready && edges < 20);
    settle();
    s_axil_awvalid = 1'b0;
    edges = 0;
    do begin
      @(posedge lite_clk);
      edges++;
    end while (!(s_axil_bvalid && s_axil_bready) && edges < 20);
    settle();
    write_open = 1'b0;
    s_axil_bready = 1'b0;
    edges = 0;
    do begin
      @(posedge lite_clk);
      edges++;
    end while (!s_axil_wready && edges < 20);
    settle();
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = 12'h028;
    s_axil_awvalid = 1'b1;
    s_axil_bready = 1'b1;
    write_open = 1'b1;
    edges = 0;
    do begin
      @(posedge lite_clk);
      edges++;
    end while (!s_axil_awready && edges < 20);
    settle();
    s_axil_awvalid = 1'b0;
    edges = 0;
    do begin
      @(posedge lite_clk);
      edges++;
    end while (!(s_axil_bvalid && s_axil_bready) && edges < 20);
    settle();
    write_open = 1'b0;
    s_axil_bready = 1'b0;
    if (edges >= 20) fail("write data held", "the second write has no response");
    shadow_write(REG_THRESHOLD, first, 4'hF);
    shadow_write(12'h028, second, 4'hF);
    check_configuration("two writes with their data first");
    $display("CHECK write data held done");
  endtask

  // in test mode the port gates stay open, and each reset acts through its domain's synchronizer alone
  task automatic test_mode_resets();
    logic [31:0] data;
    logic [2:0] readies;
    write_register(REG_THRESHOLD, 32'h0000_0ABC);
    repeat (4) @(posedge lite_clk);
    settle();
    test_mode = 1'b1;
    repeat (4) @(posedge lite_clk);

    // a lite reset with a write response waiting
    settle();
    s_axil_awaddr = REG_THRESHOLD;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0000_0DEF;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    write_open = 1'b1;
    for (int n = 0; n < 20 && !s_axil_bvalid; n++) begin
      bit address_taken, data_taken;
      @(posedge lite_clk);
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      settle();
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
    end
    if (!s_axil_bvalid) fail("test mode lite reset", "no write response before the reset");
    shadow_write(REG_THRESHOLD, 32'h0000_0DEF, 4'hF);
    lite_rst_n = 1'b0;
    #(period_ns / 4.0);
    if (!s_axil_bvalid) fail("test mode lite reset", "bvalid falls with the reset, though the port gate is open");
    repeat (8) @(posedge lite_clk);
    settle();
    if (s_axil_bvalid) fail("test mode lite reset", "bvalid stays high through the reset");
    lite_rst_n = 1'b1;
    write_open = 1'b0;
    repeat (8) begin
      @(posedge lite_clk);
      if (s_axil_bvalid) fail("test mode lite reset", "the abandoned write response returns");
    end
    check_configuration("test mode lite reset keeps the configuration");

    // a core reset
    settle();
    readies = {s_axil_awready, s_axil_wready, s_axil_arready};
    core_rst_n = 1'b0;
    #(period_ns / 4.0);
    if ({s_axil_awready, s_axil_wready, s_axil_arready} != readies)
      fail("test mode core reset", "a lite ready changes as the reset falls, though the port gate is open");
    repeat (16) @(posedge core_clk);
    settle();
    if (s_axil_awready || s_axil_wready || s_axil_arready)
      fail("test mode core reset", "a lite ready stays high through the reset");
    core_rst_n = 1'b1;
    reset_shadow();
    repeat (4) @(posedge lite_clk);
    read_register(REG_THRESHOLD, data);
    if (data !== 32'h0) fail("test mode core reset", $sformatf("THRESHOLD %h after the reset", data));
    expect_register(REG_CTRL, LOAD, "test mode core reset sets the load flag");
    settle();
    test_mode = 1'b0;
    repeat (4) @(posedge lite_clk);
    $display("CHECK test mode resets done");
  endtask

  // a reset caught in every core cycle of one access
  task automatic reset_sweep(input bit core, input bit lite);
    string kind_name;
    kind_name = core ? (lite ? "both resets" : "core reset") : "lite reset";
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < 14; k++) begin
        logic [31:0] value, previous, data, readback, want;
        logic [1:0] resp, late_resp;
        int outcome, latency, late_outcome, late_latency;
        realtime accepted, late_accepted, reset_time, release_time;
        string name;
        name = $sformatf("%s in a %s at core cycle %0d", kind_name, kind ? "read" : "write", k);
        value = 32'h0010_0000 + 32'(kind * 256 + k);
        previous = 32'h0000_0111 + 32'(k);
        write_register(REG_THRESHOLD, previous);
        @(posedge lite_clk);
        fork
          begin
            if (kind == 0) lite_write(REG_THRESHOLD, value, 4'hF, TOGETHER, resp, outcome, latency, accepted);
            else lite_read(REG_THRESHOLD, data, resp, outcome, latency, accepted);
          end
          begin
            repeat (k) @(posedge core_clk);
            reset_time = $realtime + period_ns / 4.0;
            pulse_reset(core, lite);
            release_time = $realtime;
          end
        join

        // an access issued in the first cycle after the reset ends
        lite_read(REG_THRESHOLD, readback, late_resp, late_outcome, late_latency, late_accepted);
        if (late_outcome != DONE || late_resp != OKAY)
          fail("access in the first cycle after a reset", $sformatf("%s: outcome %0d resp %0d", name,
               late_outcome, late_resp));

        // the configuration the access and the reset leave
        if (core) want = (kind == 0 && outcome == DONE && accepted > release_time) ? value : 0;
        else want = (kind == 0 && outcome != LOST_BEFORE) ? value : previous;
        if (readback !== want)
          fail("configuration after a reset in an access",
               $sformatf("%s: THRESHOLD %h, expected %h (outcome %0d resp %0d)", name, readback, want,
                         outcome, resp));

        // responses of an access that a core reset alone catches
        if (core && !lite && outcome == DONE) begin
          if (resp != OKAY && resp != SLVERR) fail("core reset response", $sformatf("%s: resp %0d", name, resp));
          if (accepted < reset_time && accepted + 2.0 * period_ns * real'(latency) > reset_time + 4.0 * period_ns
              && resp != SLVERR)
            fail("core reset ends a caught access with SLVERR", $sformatf("%s: resp %0d", name, resp));
          if (accepted > release_time && resp != OKAY)
            fail("access accepted after the core reset", $sformatf("%s: resp %0d", name, resp));
          if (kind == 1 && resp == SLVERR && data !== 0)
            fail("core reset read data", $sformatf("%s: SLVERR with data %h", name, data));
          if (kind == 1 && resp == OKAY && data !== ((accepted > release_time) ? 0 : previous))
            fail("read across a core reset", $sformatf("%s: data %h", name, data));
        end
        if (!core && kind == 1 && outcome == DONE && data !== previous)
          fail("read across a lite reset", $sformatf("%s: data %h", name, data));
        if (outcome == DONE && latency > 5 && !core)
          fail("response latency", $sformatf("%s: %0d lite cycles", name, latency));

        if (core) reset_shadow();
        shadow_write(REG_THRESHOLD, want, 4'hF);
        if (lite && !core) check_configuration({"configuration after a ", name});
      end
    end
    $display("CHECK reset sweep over the %s done", kind_name);
  endtask

  // quiet stream during the sweeps, with no tuser so that no frame starts
  bit background_on;
  task automatic background_stream();
    while (background_on) begin
      @(posedge core_clk);
      settle();
      s_pix_tdata = 16'($urandom);
      s_pix_tvalid = 1'b1;
      s_pix_tuser = 1'b0;
      s_pix_tlast = 1'($urandom);
      @(posedge core_clk);
      settle();
      s_pix_tvalid = 1'b0;
      repeat (3) @(posedge core_clk);
    end
  endtask

  task automatic test_resets(input bit core, input bit lite);
    bit skip;
    reset_kind_core = core;
    reset_kind_lite = lite;
    run_frames(0, 2);
    background_on = 1'b1;
    fork
      background_stream();
      begin
        reset_sweep(core, lite);
        background_on = 1'b0;
      end
    join
    repeat (8) @(posedge core_clk);
    if (core) core_reset_since_frame = 1'b1;
    // frames 3 and 4 end with a lite reset after an odd and an even number of accesses
    for (int f = 3; f < 5; f++) begin
      run_frame(f, skip);
      if (lite && !core) begin
        check_configuration("configuration after a lite reset");
        write_register(REG_STATUS, 32'hFF);
      end
    end
  endtask

  task automatic configure_test();
    case (test_name)
      "axi_errors": begin
        stall_percent = 7'd30;
        read_latency = 8'd120;
        write_latency = 8'd40;
        store_seed = 32'd77;
      end
      "workload": begin
        junk_between_beats = 1'b0;
        response_hold = 1'b0;
        read_latency = 8'd20;
        write_latency = 8'd10;
      end
      "sizes", "tracking": begin
        read_latency = 8'd4;
        write_latency = 8'd2;
      end
      default: begin
        stall_percent = 7'd10;
        read_latency = 8'd12;
        write_latency = 8'd6;
        store_seed = 32'd5;
      end
    endcase
  endtask

  initial begin : main
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    case_folder = {case_folder, "/", test_name};
    reset_shadow();
    configure_test();
    load_case(case_folder);
    start();
    case (test_name)
      "reset_core": test_resets(1'b1, 1'b0);
      "reset_lite": test_resets(1'b0, 1'b1);
      "reset_both": begin
        test_resets(1'b1, 1'b1);
        test_mode_resets();
      end
      "registers": begin
        bit skip;
        test_registers();
        run_frame(0, skip);
        keep_status = 1'b1;
        run_frame(1, skip);
        keep_status = 1'b0;
        test_w1c();
        run_frames(2, frame_total - 1);
        test_load_strobes();
        test_write_data_held();
      end
      "workload", "axi_errors", "sizes", "border", "upstream", "tracking", "polarity", "misses":
        run_frames(0, frame_total - 1);
      default: fail("test name", {"unknown test ", test_name});
    endcase
    finish();
  end

  // watchdog
  initial begin
    @(posedge checks_on);
    while (cycle < watchdog_cycles) @(posedge core_clk);
    fail("watchdog", $sformatf("%s still running after %0d cycles", test_name, watchdog_cycles));
    $finish;
  end

endmodule
