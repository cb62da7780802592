// Kit clock gate; the synchronous reset opens the gate so gated registers see it
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable | ~rst_n),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
