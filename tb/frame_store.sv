`timescale 1ns/1ps

module frame_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   read_latency,
  input  logic [7:0]   write_latency,
  input  logic [6:0]   stall_percent,
  input  logic [31:0]  seed,
  input  logic [31:0]  error_read_beat,
  input  logic [31:0]  error_write_burst,

  input  logic         poke_valid,
  input  logic [31:0]  poke_address,
  input  logic [15:0]  poke_data,

  output logic [31:0]  read_beats,
  output logic [31:0]  write_bursts,
  output logic [31:0]  read_errors_sent,
  output logic [31:0]  write_errors_sent,
  output logic [31:0]  reads_outstanding,
  output logic [31:0]  protocol_errors,

  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  localparam int MAX_READS = 128;
  localparam int QUEUE_LIMIT = 192;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic [127:0] memory [logic [27:0]];

  logic [31:0] read_address [$];
  logic [7:0]  read_length [$];
  longint      read_due [$];
  int          read_beat;

  logic [31:0] write_address [$];
  logic [127:0] write_beat_data [$];
  logic        write_beat_last [$];
  longint      response_due [$];
  logic [1:0]  response_code [$];

  longint now;
  logic [31:0] state;
  bit          started;
  logic        arready_q, rvalid_q, awready_q, wready_q, bvalid_q;
  logic [127:0] rdata_q;
  logic [1:0]  rresp_q, bresp_q;
  logic        rlast_q;

  logic        held_ar, held_aw, held_w;
  logic [31:0] held_araddr, held_awaddr;
  logic [7:0]  held_arlen, held_awlen;
  logic [127:0] held_wdata;
  logic        held_wlast;

  // outputs stay low until the first reset, whatever the manager does before it
  assign arready = arready_q && rst_n && started;
  assign rvalid = rvalid_q && rst_n && started;
  assign rdata = rdata_q;
  assign rresp = rresp_q;
  assign rlast = rlast_q;
  assign awready = awready_q && rst_n && started;
  assign wready = wready_q && rst_n && started;
  assign bvalid = bvalid_q && rst_n && started;
  assign bresp = bresp_q;

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] x;
    x = (value == 0) ? 32'h2545F491 : value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic bit stalls(input logic [31:0] value);
    return (value % 100) < stall_percent;
  endfunction

  function automatic logic [127:0] beat_at(input logic [31:0] address);
    if (memory.exists(address[31:4])) return memory[address[31:4]];
    return {4{address}};
  endfunction

  task automatic protocol_error(input string text);
    protocol_errors <= protocol_errors + 1;
    $display("CHECK frame store protocol FAIL %s at %0t", text, $realtime);
    $display("BENCH FAIL");
    $error("frame store: %s", text);
  endtask

  // backdoor for the frame that the bench streams
  always @(posedge clk) begin
    if (poke_valid) begin
      logic [127:0] beat;
      beat = memory.exists(poke_address[31:4]) ? memory[poke_address[31:4]] : '0;
      beat[16 * poke_address[3:1] +: 16] = poke_data;
      memory[poke_address[31:4]] = beat;
    end
  end

  always @(posedge clk) begin
    logic [31:0] r;
    now <= now + 1;
    if (!rst_n || !started) begin
      started <= !rst_n || started;
      read_address.delete();
      read_length.delete();
      read_due.delete();
      write_address.delete();
      write_beat_data.delete();
      write_beat_last.delete();
      response_due.delete();
      response_code.delete();
      read_beat = 0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rlast_q <= 1'b0;
      rresp_q <= 2'b00;
      bresp_q <= 2'b00;
      held_ar <= 1'b0;
      held_aw <= 1'b0;
      held_w <= 1'b0;
      read_beats <= 0;
      write_bursts <= 0;
      read_errors_sent <= 0;
      write_errors_sent <= 0;
      reads_outstanding <= 0;
      state <= seed;
    end else begin
      r = state;

      // manager side: valid held until ready, payload stable
      if (held_ar && (!arvalid || araddr != held_araddr || arlen != held_arlen))
        protocol_error("arvalid or its payload changed before arready");
      if (held_aw && (!awvalid || awaddr != held_awaddr || awlen != held_awlen))
        protocol_error("awvalid or its payload changed before awready");
      if (held_w && (!wvalid || wdata != held_wdata || wlast != held_wlast))
        protocol_error("wvalid or its payload changed before wready");
      held_ar <= arvalid && !arready_q;
      held_araddr <= araddr;
      held_arlen <= arlen;
      held_aw <= awvalid && !awready_q;
      held_awaddr <= awaddr;
      held_awlen <= awlen;
      held_w <= wvalid && !wready_q;
      held_wdata <= wdata;
      held_wlast <= wlast;

      // read data
      if (rvalid_q && rready) begin
        read_beats <= read_beats + 1;
        if (rlast_q) begin
          read_address.pop_front();
          read_length.pop_front();
          read_due.pop_front();
          read_beat = 0;
          reads_outstanding <= reads_outstanding - 1 + (arvalid && arready_q);
        end else begin
          read_beat++;
          reads_outstanding <= reads_outstanding + (arvalid && arready_q);
        end
      end else begin
        reads_outstanding <= reads_outstanding + (arvalid && arready_q);
      end

      // read address
      if (arvalid && arready_q) begin
        if (arlen > 1) protocol_error($sformatf("arlen %0d", arlen));
        if (araddr[3:0] != 0) protocol_error($sformatf("araddr %h not beat aligned", araddr));
        if ({1'b0, araddr[11:0]} + 13'(16 * (arlen + 1)) > 13'd4096)
          protocol_error($sformatf("read at %h length %0d crosses a 4 KB page", araddr, arlen));
        if (reads_outstanding >= MAX_READS && !(rvalid_q && rready && rlast_q))
          protocol_error("more than 128 reads outstanding");
        read_address.push_back(araddr);
        read_length.push_back(arlen);
        read_due.push_back(now + read_latency);
      end

      r = next_state(r);
      if (!rvalid_q || rready) begin
        if (read_address.size() > 0 && read_due[0] <= now && !stalls(r)) begin
          logic [31:0] address;
          address = read_address[0] + 32'(16 * read_beat);
          rvalid_q <= 1'b1;
          rdata_q <= beat_at(address);
          rlast_q <= (read_beat == read_length[0]);
          if (error_read_beat != 0 && read_beats + 32'(rvalid_q && rready) + 1 == error_read_beat) begin
            rresp_q <= SLVERR;
            read_errors_sent <= read_errors_sent + 1;
          end else begin
            rresp_q <= 2'b00;
          end
        end else begin
          rvalid_q <= 1'b0;
          rlast_q <= 1'b0;
          rdata_q <= {4{32'hDEADBEEF}};
        end
      end
      r = next_state(r);
      arready_q <= !stalls(r) && read_address.size() < QUEUE_LIMIT;

      // write address and data
      if (awvalid && awready_q) begin
        if (awlen != 8'd15) protocol_error($sformatf("awlen %0d", awlen));
        if (awaddr[7:0] != 0) protocol_error($sformatf("awaddr %h not row aligned", awaddr));
        write_address.push_back(awaddr);
      end
      if (wvalid && wready_q) begin
        write_beat_data.push_back(wdata);
        write_beat_last.push_back(wlast);
      end
      if (write_address.size() > 0 && write_beat_data.size() >= 16) begin
        logic [31:0] address;
        address = write_address.pop_front();
        for (int k = 0; k < 16; k++) begin
          logic [127:0] beat;
          logic last;
          beat = write_beat_data.pop_front();
          last = write_beat_last.pop_front();
          if (last != (k == 15)) protocol_error($sformatf("wlast %0d on beat %0d", last, k));
          memory[address[31:4] + 28'(k)] = beat;
        end
        write_bursts <= write_bursts + 1;
        response_due.push_back(now + write_latency);
        if (error_write_burst != 0 && write_bursts + 1 == error_write_burst) begin
          response_code.push_back(DECERR);
          write_errors_sent <= write_errors_sent + 1;
        end else begin
          response_code.push_back(2'b00);
        end
      end
      r = next_state(r);
      awready_q <= !stalls(r) && write_address.size() < 8;
      r = next_state(r);
      wready_q <= !stalls(r) && write_beat_data.size() < 64;

      // write response
      if (bvalid_q && bready) begin
        response_due.pop_front();
        response_code.pop_front();
      end
      r = next_state(r);
      if (!bvalid_q || bready) begin
        if (response_due.size() > 0 && response_due[0] <= now && !stalls(r)) begin
          bvalid_q <= 1'b1;
          bresp_q <= response_code[0];
        end else begin
          bvalid_q <= 1'b0;
        end
      end
      state <= r;
    end
  end

  initial begin
    now = 0;
    state = 0;
    started = 1'b0;
    protocol_errors = 0;
  end

endmodule
