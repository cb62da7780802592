// AXI4 write channels, with output registers for AW and W and the B input.
// A new write is taken only when both output registers are empty, so the
// ready inputs never steer the load of the address or data registers.
module write_port
  import gae_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // From result_collect
  input  logic                    wr_valid,
  input  logic [AXI_ADDR_W-1:5]   wr_addr,
  input  logic                    wr_odd,
  input  logic [AXI_DATA_W/2-1:0] wr_data,
  output logic                    wr_ready,
  output logic                    b_done,
  output logic                    axi_error,

  // AXI4 write channels
  output logic                    m_axi_awvalid,
  input  logic                    m_axi_awready,
  output logic [AXI_ADDR_W-1:0]   m_axi_awaddr,
  output logic [7:0]              m_axi_awlen,
  output logic [2:0]              m_axi_awsize,
  output logic [1:0]              m_axi_awburst,
  output logic                    m_axi_wvalid,
  input  logic                    m_axi_wready,
  output logic [AXI_DATA_W-1:0]   m_axi_wdata,
  output logic [AXI_DATA_W/8-1:0] m_axi_wstrb,
  output logic                    m_axi_wlast,
  input  logic                    m_axi_bvalid,
  output logic                    m_axi_bready,
  input  logic [1:0]              m_axi_bresp
);

  localparam int HALF_W = AXI_DATA_W / 2;
  localparam int HALF_STRB = AXI_DATA_W / 16;

  logic                  load;
  logic                  aw_keep;
  logic                  w_keep;
  logic [AXI_ADDR_W-1:5] aw_addr_q;
  logic                  strb_high;
  logic                  strb_low;
  logic [1:0]            bresp_q;

  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wlast = 1'b1;

  assign wr_ready = ~m_axi_awvalid & ~m_axi_wvalid;

  // Valid registers. The reset is folded into the internal terms so that each
  // ready input passes through one gate on its way to the flop.
  assign load = wr_valid & rst_n;
  assign aw_keep = m_axi_awvalid & rst_n;
  assign w_keep = m_axi_wvalid & rst_n;

  always_ff @(posedge clk) begin
    m_axi_awvalid <= (aw_keep & ~m_axi_awready) | load;
    m_axi_wvalid <= (w_keep & ~m_axi_wready) | load;
  end

  // Address and data registers
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      aw_addr_q <= wr_addr;
      m_axi_wdata <= {wr_data & {HALF_W{wr_odd}}, wr_data & {HALF_W{~wr_odd}}};
      strb_high <= wr_odd;
      strb_low <= ~wr_odd;
    end
  end

  assign m_axi_awaddr = {aw_addr_q, 5'd0};
  assign m_axi_wstrb = {{HALF_STRB{strb_high}}, {HALF_STRB{strb_low}}};

  // Write responses. bready is low only in reset, so a response is taken in
  // every cycle that bvalid is seen.
  always_ff @(posedge clk) begin
    m_axi_bready <= rst_n;
    b_done <= m_axi_bvalid & m_axi_bready;
    bresp_q <= m_axi_bresp;
  end

  assign axi_error = b_done & (bresp_q != 2'b00);

endmodule
