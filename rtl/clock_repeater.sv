// Clock buffer that the top's tree drives across a tile
module clock_repeater (
  input  logic clk_in,
  output logic clk_out
);

  BUFx12f_ASAP7_75t_R u_buf (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
