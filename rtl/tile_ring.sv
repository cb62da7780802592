// INT32 sums of the sixteen nodes of a batch for both columns, indexed by the
// item's node. An item adds its column sums to its node's entry. In a block
// that starts an output block it replaces the entry instead and hands the old
// value to the requantizer if the entry holds sums. Reset and a drain block
// leave the entries without sums, and the first block of a layer hands nothing
// off.
module tile_ring
  import gae_pkg::*;
#(
  parameter int SUM_W = 20
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          item_valid,
  input  logic                          item_start,
  input  logic                          item_drain,
  input  logic                          item_layer,
  input  logic [3:0]                    item_node,
  input  logic [PE_COLS-1:0][SUM_W-1:0] column_sum,
  output logic                          hand_valid,
  output logic                          hand_odd,
  output logic [PE_COLS-1:0][31:0]      hand_value
);

  logic [PE_COLS-1:0][31:0] entry [BATCH_NODES];
  logic [PE_COLS-1:0][31:0] entry_old;
  logic [PE_COLS-1:0][31:0] entry_new;
  logic [BATCH_NODES-1:0] entry_valid;
  logic [BATCH_NODES-1:0] entry_gclk;

  // Accumulate or start anew
  assign entry_old = entry[item_node];

  for (genvar c = 0; c < PE_COLS; c++) begin : g_column
    logic signed [SUM_W-1:0] sum;
    logic [31:0] base;

    assign sum = column_sum[c];
    assign base = item_start ? 32'd0 : entry_old[c];
    assign entry_new[c] = base + 32'(sum);
  end

  // Entries
  for (genvar n = 0; n < BATCH_NODES; n++) begin : g_entry
    logic [PE_COLS-1:0][31:0] sums_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (item_valid && (item_node == 4'(n))),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gclk       (entry_gclk[n])
    );

    always_ff @(posedge entry_gclk[n]) begin
      sums_q <= entry_new;
    end

    assign entry[n] = sums_q;
  end

  // Entries holding sums
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else if (item_valid && item_start)
      entry_valid[item_node] <= !item_drain;
  end

  // Hand-off
  always_ff @(posedge clk) begin
    if (!rst_n)
      hand_valid <= 1'b0;
    else
      hand_valid <= item_valid && item_start && !item_layer && entry_valid[item_node];
  end

  always_ff @(posedge clk) begin
    hand_odd <= item_node[0];
    hand_value <= entry_old;
  end

endmodule
