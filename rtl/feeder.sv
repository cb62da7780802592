// Feeds a layer into tile 0's activation chain and asks the weight store for the matching weights.
// After a prologue of 16 weight-only items we issue one item per node for every batch, output block
// and input block, then a drain block, stalling only before the first node of an input block while
// the batch's accumulator set is not ready or result credit is short. Each activation item reads its
// aggregates from agg_unit and requantizes them in two stages, and its weight read is issued two
// stages later so that both streams reach tile 0 in the same cycle.
module feeder
  import gae_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Layer control
  input  logic                 layer_start,
  input  logic [15:0]          num_batches,
  input  logic [3:0]           feed_shift,
  input  logic [SHIFT_W-1:0]   tile_shift,
  output logic                 feed_done,

  // Result credit
  input  logic [19:0]          blocks_written,

  // Accumulator sets
  input  logic [1:0]           set_ready,
  output logic                 set_release,
  output logic                 release_set,
  output logic [10:0]          feed_items_left,
  output logic                 rd_valid,
  output logic                 rd_set,
  output logic                 rd_pair,
  output logic [5:0]           rd_entry,
  input  logic [2*ACT_W-1:0]   rd_data,

  // Weight stream reads
  output logic                 wgt_read_valid,
  output logic [9:0]           wgt_read_word,

  // Tile 0 activation chain and configuration
  output logic                 w_act_valid,
  output logic                 w_act_first,
  output logic                 w_act_hand,
  output logic                 w_act_drain,
  output logic                 w_act_layer,
  output logic [3:0]           w_act_node,
  output logic [ACT_W-1:0]     w_act_data,
  output logic [SHIFT_W-1:0]   w_cfg_shift
);

  // Sequencer state
  logic        in_prologue;
  logic        in_blocks;
  logic        in_drain;
  logic [3:0]  node;
  logic [5:0]  block;
  logic        batch_set;
  logic [15:0] batches_left;
  logic        last_batch;
  logic        layer_block;
  logic [19:0] credit_need;
  logic        credit_ok;

  logic layer_empty;
  logic node_first;
  logic node_last;
  logic block_last;
  logic batch_start;
  logic out_start;
  logic hold;
  logic advance;
  logic block_done;
  logic batch_done;

  // Item pipeline, index = stage after issue
  logic [5:0]       item_read;
  logic [5:0]       item_drain;
  logic [5:0]       item_hand;
  logic [5:0]       item_layer;
  logic [5:0][3:0]  item_node;
  logic [3:0]       item_set;
  logic [3:0]       item_batch_end;
  logic [2:0]       item_wgt;
  logic [2:0][5:0]  item_wblock;
  logic [2:0]       item_ib;

  // Requantizer
  logic [2*ACT_W-1:0] aggregate_q;
  logic [13:0]        sticky_mask;
  logic               capture_clk;
  logic               scale_clk;
  logic               act_clk;

  // Stall decision
  assign layer_empty = num_batches == 16'd0;
  assign node_first = node == 4'd0;
  assign node_last = node == 4'd15;
  assign block_last = block == 6'd63;
  assign batch_start = in_blocks & (block == 6'd0);
  assign out_start = (in_blocks & (block[2:0] == 3'd0)) | in_drain;
  assign hold = node_first & ((batch_start & ~set_ready[batch_set]) | (out_start & ~credit_ok));
  assign advance = (in_prologue | in_blocks | in_drain) & ~hold;
  assign block_done = advance & node_last;
  assign batch_done = block_done & in_blocks & block_last;

  // Phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_prologue <= 1'b0;
      in_blocks <= 1'b0;
      in_drain <= 1'b0;
    end else if (layer_start) begin
      in_prologue <= ~layer_empty;
      in_blocks <= 1'b0;
      in_drain <= 1'b0;
    end else if (block_done) begin
      in_prologue <= 1'b0;
      in_blocks <= in_prologue | (in_blocks & ~(block_last & last_batch));
      in_drain <= batch_done & last_batch;
    end
  end

  // Node and block counters
  // The prologue counts as block 63 of a batch before batch 0, so the weight block is always block + 1.
  always_ff @(posedge clk) begin
    if (layer_start) begin
      node <= 4'd0;
      block <= 6'd63;
    end else if (advance) begin
      node <= node + 4'd1;
      if (node_last)
        block <= block + 6'd1;
    end
  end

  // Batch counter
  always_ff @(posedge clk) begin
    if (layer_start) begin
      batch_set <= 1'b0;
      batches_left <= num_batches;
      last_batch <= num_batches == 16'd1;
    end else if (batch_done) begin
      batch_set <= ~batch_set;
      batches_left <= batches_left - 16'd1;
      last_batch <= batches_left == 16'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (layer_start)
      layer_block <= 1'b1;
    else if (block_done & in_blocks)
      layer_block <= 1'b0;
  end

  // Result credit
  // The compare is registered, which is safe because the need changes only when an output block
  // starts and is next compared 128 items later. It stays 0 for output blocks 0 and 1.
  always_ff @(posedge clk) begin
    if (layer_start)
      credit_need <= 20'd0;
    else if (advance & node_first & out_start & ~layer_block)
      credit_need <= credit_need + 20'd1;
  end

  always_ff @(posedge clk) begin
    credit_ok <= blocks_written >= credit_need;
  end

  // Issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_read[0] <= 1'b0;
      item_drain[0] <= 1'b0;
      item_hand[0] <= 1'b0;
      item_layer[0] <= 1'b0;
      item_batch_end[0] <= 1'b0;
      item_wgt[0] <= 1'b0;
    end else begin
      item_read[0] <= advance & in_blocks;
      item_drain[0] <= advance & in_drain;
      item_hand[0] <= advance & out_start;
      item_layer[0] <= advance & in_blocks & layer_block;
      item_batch_end[0] <= batch_done;
      item_wgt[0] <= advance & (in_prologue | (in_blocks & ~(block_last & last_batch)));
    end
  end

  always_ff @(posedge clk) begin
    item_node[0] <= node;
    item_set[0] <= batch_set;
    item_ib <= block[2:0];
    item_wblock[0] <= block + 6'd1;
  end

  // Items of the batch still to issue, 2047 outside the blocks. The edge fetch
  // times the next feature reads into this batch's set by it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      feed_items_left <= 11'h7ff;
    else if (in_blocks)
      feed_items_left <= 11'd1024 - {1'b0, block, node};
    else
      feed_items_left <= 11'h7ff;
  end

  assign rd_valid = item_read[0];
  assign rd_set = item_set[0];
  assign rd_pair = item_ib[0];
  assign rd_entry = {item_node[0], item_ib[2:1]};

  // Item delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_read[5:1] <= '0;
      item_drain[5:1] <= '0;
      item_hand[5:1] <= '0;
      item_layer[5:1] <= '0;
      item_batch_end[3:1] <= '0;
      item_wgt[2:1] <= '0;
    end else begin
      item_read[5:1] <= item_read[4:0];
      item_drain[5:1] <= item_drain[4:0];
      item_hand[5:1] <= item_hand[4:0];
      item_layer[5:1] <= item_layer[4:0];
      item_batch_end[3:1] <= item_batch_end[2:0];
      item_wgt[2:1] <= item_wgt[1:0];
    end
  end

  always_ff @(posedge clk) begin
    item_node[5:1] <= item_node[4:0];
    item_set[3:1] <= item_set[2:0];
    item_wblock[2:1] <= item_wblock[1:0];
  end

  // Weight read, timed to meet the activation at tile 0
  assign wgt_read_valid = item_wgt[2];
  assign wgt_read_word = {item_wblock[2], item_node[2]};

  // Set release once the batch's last read data has arrived
  always_ff @(posedge clk) begin
    if (!rst_n)
      set_release <= 1'b0;
    else
      set_release <= item_batch_end[3];
  end

  always_ff @(posedge clk) begin
    release_set <= item_set[3];
  end

  // Aggregate capture
  clock_gate u_gate_capture (
    .clk        (clk),
    .enable     (item_read[3]),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    aggregate_q <= rd_data;
  end

  // Requantization
  // The first stage shifts each aggregate by feed_shift and keeps the guard bit and a sticky bit
  // below it. requant32 with a shift of 2 then rounds and saturates that value exactly as
  // requant32 would the aggregate with feed_shift, in half the depth.
  clock_gate u_gate_scale (
    .clk        (clk),
    .enable     (item_read[4] | item_drain[4]),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (scale_clk)
  );

  clock_gate u_gate_act (
    .clk        (clk),
    .enable     (item_read[5] | item_drain[5]),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (act_clk)
  );

  assign sticky_mask = 14'(((16'd1 << feed_shift) - 16'd1) >> 1);

  for (genvar lane = 0; lane < PE_ROWS; lane++) begin : g_lane
    logic signed [15:0] aggregate;
    logic signed [17:0] shifted;
    logic               sticky;
    logic signed [17:0] scaled_q;

    assign aggregate = aggregate_q[16*lane +: 16];
    assign shifted = $signed({aggregate, 2'b00}) >>> feed_shift;
    assign sticky = |(aggregate[13:0] & sticky_mask);

    always_ff @(posedge scale_clk) begin
      if (item_drain[4])
        scaled_q <= '0;
      else
        scaled_q <= {shifted[17:1], shifted[0] | sticky};
    end

    always_ff @(posedge act_clk) begin
      w_act_data[8*lane +: 8] <= requant32(32'(scaled_q), 5'd2);
    end
  end

  // Tile 0 outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_act_valid <= 1'b0;
      w_act_first <= 1'b0;
      w_act_hand <= 1'b0;
      w_act_drain <= 1'b0;
      w_act_layer <= 1'b0;
    end else begin
      w_act_valid <= item_read[5] | item_drain[5];
      w_act_first <= (item_read[5] | item_drain[5]) & (item_node[5] == 4'd0);
      w_act_hand <= item_hand[5];
      w_act_drain <= item_drain[5];
      w_act_layer <= item_layer[5];
    end
  end

  always_ff @(posedge act_clk) begin
    w_act_node <= item_node[5];
  end

  always_ff @(posedge clk) begin
    w_cfg_shift <= tile_shift;
  end

  // Completion, one cycle after the last drain item
  always_ff @(posedge clk) begin
    if (!rst_n)
      feed_done <= 1'b0;
    else
      feed_done <= (w_act_drain & (w_act_node == 4'd15)) | (layer_start & layer_empty);
  end

endmodule
