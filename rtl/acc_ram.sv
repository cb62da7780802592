// One 64-bit half of an accumulator bank: register file macro and its read register
module acc_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_data;
  logic        read_pending;
  logic        read_clk;
  logic        macro_read_clk;
  logic        macro_write_clk;

  // Macro clocks. The macro draws its clock pins' energy on every edge, enabled or not, so each
  // port's clock runs only in the cycles that it reads or writes.
  clock_gate u_macro_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (macro_read_clk)
  );

  clock_gate u_macro_write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (macro_write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk     (macro_read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(macro_data),
    .wclk     (macro_write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  // Read register, clocked only in the cycle after a read
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
