// Simulation model of the kit's 256 x 128 single-port SRAM macro
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // A write replaces the word (the kit's own model ORs it into the old contents)
  always_ff @(posedge clk) begin
    if (ce_in & we_in)
      mem[addr_in] <= wd_in;
  end

  // Read on ce_in without we_in
  always_ff @(posedge clk) begin
    if (ce_in & ~we_in)
      rd_out <= mem[addr_in];
  end

endmodule
