// Weight memory and tile 0's weight chain. Word w of the 1024-word image lives in macro w%4 at
// address w/4, so a load beat (words 2j and 2j+1) writes two macros at once and the stream reads
// one macro per cycle. A stream read from the feeder leaves on w_wgt_* four cycles later.
module weight_store
  import gae_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Image load
  input  logic               wbeat_valid,
  input  logic [8:0]         wbeat_index,
  input  logic [2*ACT_W-1:0] wbeat_data,

  // Stream reads
  input  logic               wgt_read_valid,
  input  logic [9:0]         wgt_read_word,

  // Tile 0 weight chain
  output logic               w_wgt_valid,
  output logic [3:0]         w_wgt_index,
  output logic [ACT_W-1:0]   w_wgt_data
);

  logic [7:0]       port_addr;
  logic [3:0]       port_read;
  logic             write_even;
  logic             write_odd;
  logic [ACT_W-1:0] ram_data [4];
  logic [2:0]       fetch_valid;
  logic [2:0][3:0]  fetch_index;
  logic             out_clk;

  // Port requests
  // A load beat takes the address without arbitration, because loads never overlap a layer.
  assign port_addr = wbeat_valid ? wbeat_index[8:1] : wgt_read_word[9:2];
  assign port_read = {4{wgt_read_valid}} & (4'b0001 << wgt_read_word[1:0]);
  assign write_even = wbeat_valid & ~wbeat_index[0];
  assign write_odd = wbeat_valid & wbeat_index[0];

  // Macros
  weight_ram u_wgt_0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .read_en (port_read[0]),
    .write_en(write_even),
    .addr    (port_addr),
    .wdata   (wbeat_data[ACT_W-1:0]),
    .rdata   (ram_data[0])
  );

  weight_ram u_wgt_1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .read_en (port_read[1]),
    .write_en(write_even),
    .addr    (port_addr),
    .wdata   (wbeat_data[2*ACT_W-1:ACT_W]),
    .rdata   (ram_data[1])
  );

  weight_ram u_wgt_2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .read_en (port_read[2]),
    .write_en(write_odd),
    .addr    (port_addr),
    .wdata   (wbeat_data[ACT_W-1:0]),
    .rdata   (ram_data[2])
  );

  weight_ram u_wgt_3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .read_en (port_read[3]),
    .write_en(write_odd),
    .addr    (port_addr),
    .wdata   (wbeat_data[2*ACT_W-1:ACT_W]),
    .rdata   (ram_data[3])
  );

  // Read tracking
  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_valid <= '0;
    else
      fetch_valid <= {fetch_valid[1:0], wgt_read_valid};
  end

  always_ff @(posedge clk) begin
    fetch_index <= {fetch_index[1:0], wgt_read_word[3:0]};
  end

  // Tile 0 outputs
  always_ff @(posedge clk) begin
    if (!rst_n)
      w_wgt_valid <= 1'b0;
    else
      w_wgt_valid <= fetch_valid[2];
  end

  clock_gate u_gate_out (
    .clk        (clk),
    .enable     (fetch_valid[2]),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (out_clk)
  );

  always_ff @(posedge out_clk) begin
    w_wgt_index <= fetch_index[2];
    w_wgt_data <= ram_data[fetch_index[2][1:0]];
  end

endmodule
