// Requantizes the handed-off sums and pairs nodes 2j and 2j+1 into one word
module tile_result_pack
  import gae_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hand_valid,
  input  logic                     hand_odd,
  input  logic [PE_COLS-1:0][31:0] hand_value,
  input  logic [SHIFT_W-1:0]       shift,
  output logic                     push,
  output logic [RES_W-1:0]         push_data
);

  logic [PE_COLS-1:0][7:0] result;
  logic [PE_COLS-1:0][7:0] even_q;

  for (genvar c = 0; c < PE_COLS; c++) begin : g_column
    assign result[c] = requant32(hand_value[c], shift);
  end

  // Even node waits for its partner
  always_ff @(posedge clk) begin
    if (hand_valid && !hand_odd)
      even_q <= result;
  end

  assign push = hand_valid && hand_odd;
  assign push_data = {result, even_q};

endmodule
