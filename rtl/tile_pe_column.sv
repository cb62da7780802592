// One output column: the dot product of an item with the column's weights.
// The sixteen signed INT8 products are added in pairs in the first register
// stage and the pair sums are added in the second, so the sum leaves two
// cycles after the item.
module tile_pe_column
  import gae_pkg::*;
#(
  parameter int SUM_W = 20
) (
  input  logic                    clk,
  input  logic [ACT_W-1:0]        act_data,
  input  logic [ACT_W-1:0]        weights,
  output logic signed [SUM_W-1:0] sum
);

  localparam int GROUPS = 8;
  localparam int GROUP_ROWS = PE_ROWS / GROUPS;
  localparam int PRODUCT_W = 16;
  localparam int GROUP_W = PRODUCT_W + 1;

  logic signed [PRODUCT_W-1:0] product [PE_ROWS];
  logic signed [GROUP_W-1:0] group_sum [GROUPS];
  logic signed [GROUP_W-1:0] group_q [GROUPS];
  logic signed [SUM_W-1:0] column_sum;

  // Products
  for (genvar r = 0; r < PE_ROWS; r++) begin : g_row
    logic signed [7:0] act_byte;
    logic signed [7:0] weight_byte;

    assign act_byte = act_data[8*r +: 8];
    assign weight_byte = weights[8*r +: 8];
    assign product[r] = act_byte * weight_byte;
  end

  // Group sums
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int r = 0; r < GROUP_ROWS; r++) begin
        group_sum[g] = group_sum[g] + GROUP_W'(product[g*GROUP_ROWS + r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_q <= group_sum;
  end

  // Column sum
  always_comb begin
    column_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      column_sum = column_sum + SUM_W'(group_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    sum <= column_sum;
  end

endmodule
