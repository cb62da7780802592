// West output of the result chain: words from the east go first, and the
// tile's own words take the free cycles
module tile_result_merge
  import gae_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [POS_W-1:0]   pos,
  input  logic               east_valid,
  input  logic [POS_W-1:0]   east_tile,
  input  logic [RES_W-1:0]   east_data,
  input  logic               own_empty,
  input  logic [RES_W-1:0]   own_head,
  output logic               own_pop,
  output logic               res_valid,
  output logic [POS_W-1:0]   res_tile,
  output logic [RES_W-1:0]   res_data
);

  assign own_pop = !east_valid && !own_empty;

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= east_valid || !own_empty;
  end

  always_ff @(posedge clk) begin
    res_tile <= east_valid ? east_tile : pos;
    res_data <= east_valid ? east_data : own_head;
  end

endmodule
