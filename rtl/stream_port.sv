module stream_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_n,
  input  logic [15:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  input  logic        s_pix_tuser,
  input  logic        s_pix_tlast,
  input  logic [63:0] s_side_tdata,
  input  logic        s_side_tvalid,
  output logic [15:0] m_pix_tdata,
  output logic        m_pix_tvalid,
  output logic        m_pix_tuser,
  output logic        m_pix_tlast,
  output logic [63:0] m_side_tdata,
  output logic        m_side_tvalid,
  output logic        pix_valid,
  output logic [13:0] pix_data,
  output logic        pix_first,
  output logic        side_valid,
  output logic [63:0] side_data,
  input  logic        side_send,
  input  logic [63:0] side_word
);

  // input registers, no logic before them
  logic [15:0] in_tdata;
  logic        in_tvalid;
  logic        in_tuser;
  logic        in_tlast;
  logic [63:0] in_side_tdata;
  logic        in_side_tvalid;

  always_ff @(posedge clk) begin
    in_tdata <= s_pix_tdata;
    in_tvalid <= s_pix_tvalid;
    in_tuser <= s_pix_tuser;
    in_tlast <= s_pix_tlast;
    in_side_tdata <= s_side_tdata;
    in_side_tvalid <= s_side_tvalid;
  end

  // a beat counts only if the domain was out of reset at the edge that took it from the pins
  logic live;

  always_ff @(posedge clk) begin
    live <= rst_n;
  end

  assign pix_valid = in_tvalid & live;
  assign pix_data = in_tdata[13:0];
  assign pix_first = in_tuser;
  assign side_valid = in_side_tvalid & live;
  assign side_data = in_side_tdata;

  // pass-through stage and output registers
  logic [15:0] mid_tdata;
  logic        mid_tvalid;
  logic        mid_tuser;
  logic        mid_tlast;
  logic        out_tvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_tvalid <= 1'b0;
      out_tvalid <= 1'b0;
    end else begin
      mid_tvalid <= pix_valid;
      out_tvalid <= mid_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    mid_tdata <= in_tdata;
    mid_tuser <= in_tuser;
    mid_tlast <= in_tlast;
    m_pix_tdata <= mid_tdata;
    m_pix_tuser <= mid_tuser;
    m_pix_tlast <= mid_tlast;
  end

  assign m_pix_tvalid = out_tvalid & gate_n;

  // sideband output
  logic out_side_tvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_side_tvalid <= 1'b0;
    end else begin
      out_side_tvalid <= side_send;
    end
  end

  always_ff @(posedge clk) begin
    m_side_tdata <= side_word;
  end

  assign m_side_tvalid = out_side_tvalid & gate_n;

endmodule
