// Weight macro with its inputs driven from flip-flops and its read data registered
module weight_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_en,
  input  logic         write_en,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         read_done;
  logic [127:0] macro_out;
  logic         wdata_clk;
  logic         rdata_clk;
  logic         macro_clk;

  // Macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      read_done <= 1'b0;
    end else begin
      ce_q <= read_en | write_en;
      we_q <= write_en;
      read_done <= ce_q & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
  end

  clock_gate u_gate_wdata (
    .clk        (clk),
    .enable     (write_en),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= wdata;
  end

  // Macro clock, only in the cycles that it reads or writes
  clock_gate u_gate_macro (
    .clk        (clk),
    .enable     (ce_q),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce_q),
    .we_in  (we_q),
    .addr_in(addr_q),
    .wd_in  (wdata_q),
    .rd_out (macro_out)
  );

  // Read data
  clock_gate u_gate_rdata (
    .clk        (clk),
    .enable     (read_done),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_out;
  end

endmodule
