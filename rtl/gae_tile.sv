// Hardened tile of the combination array: sixteen rows by two columns of
// INT8 multipliers with weights held in place. Activations and weights pass
// east through the tile, each item's dot products add up in a ring of INT32
// sums by node, and when an output block ends the sums are requantized to
// INT8 and sent west on the result chain.
module gae_tile
  import gae_pkg::*;
(
  input  logic                 core_clk,

  // Clock repeaters for the top's tree
  input  logic                 clk_rep_w_in,
  output logic                 clk_rep_w_out,
  input  logic                 clk_rep_c_in,
  output logic                 clk_rep_c_out,

  // Activation chain, eastward
  input  logic                 w_act_valid,
  input  logic                 w_act_first,
  input  logic                 w_act_hand,
  input  logic                 w_act_drain,
  input  logic                 w_act_layer,
  input  logic [3:0]           w_act_node,
  input  logic [ACT_W-1:0]     w_act_data,
  output logic                 e_act_valid,
  output logic                 e_act_first,
  output logic                 e_act_hand,
  output logic                 e_act_drain,
  output logic                 e_act_layer,
  output logic [3:0]           e_act_node,
  output logic [ACT_W-1:0]     e_act_data,

  // Weight chain, eastward
  input  logic                 w_wgt_valid,
  input  logic [3:0]           w_wgt_index,
  input  logic [ACT_W-1:0]     w_wgt_data,
  output logic                 e_wgt_valid,
  output logic [3:0]           e_wgt_index,
  output logic [ACT_W-1:0]     e_wgt_data,

  // Result chain, westward
  input  logic                 e_res_valid,
  input  logic [POS_W-1:0]     e_res_tile,
  input  logic [RES_W-1:0]     e_res_data,
  output logic                 w_res_valid,
  output logic [POS_W-1:0]     w_res_tile,
  output logic [RES_W-1:0]     w_res_data,

  // Static configuration, position and reset
  input  logic [SHIFT_W-1:0]   w_cfg_shift,
  output logic [SHIFT_W-1:0]   e_cfg_shift,
  input  logic [POS_W-1:0]     w_pos,
  output logic [POS_W-1:0]     e_pos,
  input  logic                 w_rst_n,
  output logic                 e_rst_n,

  // Scan
  input  logic                 w_scan_en,
  output logic                 e_scan_en,
  input  logic                 w_scan_fwd,
  output logic                 e_scan_fwd,
  input  logic                 e_scan_ret,
  output logic                 w_scan_ret
);

  localparam int SUM_W = 20;

  typedef struct packed {
    logic       start;
    logic       drain;
    logic       layer;
    logic [3:0] node;
  } item_tag_t;

  logic rst_n_q;
  logic [POS_W-1:0] pos_q;
  logic [SHIFT_W-1:0] shift_q;

  logic act_valid_q;
  logic act_first_q;
  logic act_hand_q;
  logic act_drain_q;
  logic act_layer_q;
  logic [3:0] act_node_q;
  logic [ACT_W-1:0] act_data_q;

  logic wgt_valid_q;
  logic [3:0] wgt_index_q;
  logic [ACT_W-1:0] wgt_data_q;

  logic res_valid_q;
  logic [POS_W-1:0] res_tile_q;
  logic [RES_W-1:0] res_data_q;

  logic [PE_COLS-1:0][ACT_W-1:0] active_weights;
  logic [PE_COLS-1:0][SUM_W-1:0] column_sum;

  logic item1_valid;
  logic item2_valid;
  item_tag_t item1_tag;
  item_tag_t item2_tag;

  logic hand_valid;
  logic hand_odd;
  logic [PE_COLS-1:0][31:0] hand_value;

  logic push;
  logic [RES_W-1:0] push_data;
  logic pop;
  logic own_empty;
  logic [RES_W-1:0] own_head;

  // Reset, position and shift
  always_ff @(posedge core_clk) begin
    rst_n_q <= w_rst_n;
    pos_q <= w_pos;
    shift_q <= w_cfg_shift;
  end

  // The east position counts from pos_q, so w_pos feeds its flip-flop alone
  always_ff @(posedge core_clk) begin
    e_pos <= pos_q + 1'b1;
    e_cfg_shift <= shift_q;
  end

  assign e_rst_n = rst_n_q;

  // Activation chain
  always_ff @(posedge core_clk) begin
    act_valid_q <= w_act_valid;
    act_first_q <= w_act_first;
    act_hand_q <= w_act_hand;
    act_drain_q <= w_act_drain;
    act_layer_q <= w_act_layer;
    act_node_q <= w_act_node;
    act_data_q <= w_act_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q)
      e_act_valid <= 1'b0;
    else
      e_act_valid <= act_valid_q;
  end

  always_ff @(posedge core_clk) begin
    e_act_first <= act_first_q;
    e_act_hand <= act_hand_q;
    e_act_drain <= act_drain_q;
    e_act_layer <= act_layer_q;
    e_act_node <= act_node_q;
    e_act_data <= act_data_q;
  end

  // Weight chain
  always_ff @(posedge core_clk) begin
    wgt_valid_q <= w_wgt_valid;
    wgt_index_q <= w_wgt_index;
    wgt_data_q <= w_wgt_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q)
      e_wgt_valid <= 1'b0;
    else
      e_wgt_valid <= wgt_valid_q;
  end

  always_ff @(posedge core_clk) begin
    e_wgt_index <= wgt_index_q;
    e_wgt_data <= wgt_data_q;
  end

  // Result chain from the east
  always_ff @(posedge core_clk) begin
    res_valid_q <= e_res_valid;
    res_tile_q <= e_res_tile;
    res_data_q <= e_res_data;
  end

  // Weights
  tile_weights u_weights (
    .clk      (core_clk),
    .rst_n    (rst_n_q),
    .scan_en  (w_scan_en),
    .pos      (pos_q),
    .wgt_valid(wgt_valid_q),
    .wgt_index(wgt_index_q),
    .wgt_data (wgt_data_q),
    .swap     (act_valid_q && act_first_q),
    .active   (active_weights)
  );

  // Columns. The products read the activation output register, one edge
  // after the swap, so node 0 of a block meets the weights it swapped in.
  for (genvar c = 0; c < PE_COLS; c++) begin : g_column
    tile_pe_column #(
      .SUM_W(SUM_W)
    ) u_column (
      .clk     (core_clk),
      .act_data(e_act_data),
      .weights (active_weights[c]),
      .sum     (column_sum[c])
    );
  end

  // Item tags beside the columns
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      item1_valid <= 1'b0;
      item2_valid <= 1'b0;
    end else begin
      item1_valid <= e_act_valid;
      item2_valid <= item1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    item1_tag.start <= e_act_hand || e_act_drain;
    item1_tag.drain <= e_act_drain;
    item1_tag.layer <= e_act_layer;
    item1_tag.node <= e_act_node;
    item2_tag <= item1_tag;
  end

  // Ring of sums
  tile_ring #(
    .SUM_W(SUM_W)
  ) u_ring (
    .clk       (core_clk),
    .rst_n     (rst_n_q),
    .scan_en   (w_scan_en),
    .item_valid(item2_valid),
    .item_start(item2_tag.start),
    .item_drain(item2_tag.drain),
    .item_layer(item2_tag.layer),
    .item_node (item2_tag.node),
    .column_sum(column_sum),
    .hand_valid(hand_valid),
    .hand_odd  (hand_odd),
    .hand_value(hand_value)
  );

  // Requantize and pair
  tile_result_pack u_pack (
    .clk       (core_clk),
    .rst_n     (rst_n_q),
    .hand_valid(hand_valid),
    .hand_odd  (hand_odd),
    .hand_value(hand_value),
    .shift     (shift_q),
    .push      (push),
    .push_data (push_data)
  );

  // Own words
  tile_result_fifo u_fifo (
    .clk      (core_clk),
    .rst_n    (rst_n_q),
    .scan_en  (w_scan_en),
    .push     (push),
    .push_data(push_data),
    .pop      (pop),
    .empty    (own_empty),
    .head     (own_head)
  );

  // Result chain to the west
  tile_result_merge u_merge (
    .clk       (core_clk),
    .rst_n     (rst_n_q),
    .pos       (pos_q),
    .east_valid(res_valid_q),
    .east_tile (res_tile_q),
    .east_data (res_data_q),
    .own_empty (own_empty),
    .own_head  (own_head),
    .own_pop   (pop),
    .res_valid (w_res_valid),
    .res_tile  (w_res_tile),
    .res_data  (w_res_data)
  );

  // Scan pins until the chain is stitched
  assign e_scan_en = w_scan_en;
  assign e_scan_fwd = w_scan_fwd;
  assign w_scan_ret = e_scan_ret;

  // Clock repeaters of the top's tree
  clock_repeater u_clk_rep_w (
    .clk_in (clk_rep_w_in),
    .clk_out(clk_rep_w_out)
  );

  clock_repeater u_clk_rep_c (
    .clk_in (clk_rep_c_in),
    .clk_out(clk_rep_c_out)
  );

endmodule
