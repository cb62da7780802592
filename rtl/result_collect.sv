// Collects the result words of tile 0's westward chain and writes the output
// embeddings. Words are placed by counting them per tile into a gather buffer
// of one output block. Once every tile's word for a pair of nodes is in, the
// two nodes go out as 16-byte writes through write_port. Completed blocks are
// counted for the feeder's credit, and write responses for the layer's end.
module result_collect
  import gae_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_pin_n,
  input  logic                    scan_en,

  // Result chain from tile 0
  input  logic                    res_valid,
  input  logic [POS_W-1:0]        res_tile,
  input  logic [RES_W-1:0]        res_data,

  // Layer
  input  logic                    layer_start,
  input  logic [15:0]             num_batches,
  input  logic [AXI_ADDR_W-1:0]   out_base,
  output logic [19:0]             blocks_written,
  output logic                    layer_writes_done,
  output logic                    axi_error,

  // AXI4 write channels
  output logic                    m_axi_awvalid,
  input  logic                    m_axi_awready,
  output logic [AXI_ADDR_W-1:0]   m_axi_awaddr,
  output logic [7:0]              m_axi_awlen,
  output logic [2:0]              m_axi_awsize,
  output logic [1:0]              m_axi_awburst,
  output logic                    m_axi_wvalid,
  input  logic                    m_axi_wready,
  output logic [AXI_DATA_W-1:0]   m_axi_wdata,
  output logic [AXI_DATA_W/8-1:0] m_axi_wstrb,
  output logic                    m_axi_wlast,
  input  logic                    m_axi_bvalid,
  output logic                    m_axi_bready,
  input  logic [1:0]              m_axi_bresp
);

  // A tile's word j holds nodes 2j and 2j+1, so the buffer has one row per
  // node pair and one 32-bit entry per tile in each row.
  localparam int ROWS = BATCH_NODES / 2;
  localparam int ENTRIES = ROWS * NUM_TILES;
  localparam int ROW_W = 3;
  localparam int NODE_W = 4;
  localparam int HALF_WORD = RES_W / 2;

  logic                        word_valid;
  logic [POS_W-1:0]            word_tile;
  logic [RES_W-1:0]            word_data;

  logic [ROW_W-1:0]            word_count [NUM_TILES];
  logic [NUM_TILES-1:0]        tile_hit;
  logic [ENTRIES-1:0]          entry_load;
  logic [ENTRIES-1:0]          arrived;
  logic [RES_W-1:0]            gather [ENTRIES];

  logic [NODE_W-1:0]           write_node;
  logic [2:0]                  write_block;
  logic [ROW_W-1:0]            write_row;
  logic                        row_full;
  logic [ROWS-1:0]             row_retire;
  logic                        issue;
  logic                        block_end;
  logic                        batch_end;
  logic [AXI_ADDR_W-1:7]       node_addr;
  logic [AXI_ADDR_W-1:7]       batch_addr;
  logic [AXI_ADDR_W-1:7]       node_addr_next;
  logic [AXI_DATA_W/2-1:0]     write_data;

  logic                        wr_ready;
  logic                        b_done;
  logic                        inflight;
  logic                        inflight_last;

  logic [6:0]                  resp_count;
  logic                        resp_wrap;
  logic [15:0]                 batches_left;
  logic                        last_batch;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_tile <= res_tile;
    word_data <= res_data;
  end

  // Per-tile word counters
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    assign tile_hit[t] = word_valid & (word_tile == POS_W'(t));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_count[t] <= '0;
      end else if (tile_hit[t]) begin
        word_count[t] <= word_count[t] + 1'b1;
      end
    end

    for (genvar j = 0; j < ROWS; j++) begin : g_row
      assign entry_load[NUM_TILES*j+t] = tile_hit[t] & (word_count[t] == ROW_W'(j));
    end
  end

  // Gather buffer. An entry is marked when its word lands and unmarked when
  // the odd node of its row has been handed to write_port.
  //
  // The buffer holds one output block, and the feeder's credit keeps the next
  // block off it. Words of global block k are handed off only once the feeder
  // has started block k+1 (or the drain block, for the last block), which for
  // k+1 >= 2 it does only when blocks_written >= k. By then every write of
  // block k-1 has had address and data accepted, which is after its data left
  // this buffer, so a word never lands on an entry still waiting to be written.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             gather_clk;
    logic [RES_W-1:0] entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load[e]),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gclk       (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      entry <= word_data;
    end

    assign gather[e] = entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived[e] <= 1'b0;
      end else begin
        arrived[e] <= entry_load[e] | (arrived[e] & ~row_retire[e/NUM_TILES]);
      end
    end
  end

  // The check waits for the reset pin as well, because from a random start the
  // synchronized reset can read high for two cycles before the pin's low arrives.
  gather_free: assert property (@(posedge clk) disable iff (!rst_n || !rst_pin_n) word_valid |-> !arrived[{word_count[word_tile], word_tile}]);

  // Write issue. Each tile's words arrive in row order, so rows fill in order
  // and the nodes are written in order 0 to 15.
  assign write_row = write_node[NODE_W-1:1];
  assign row_full = &arrived[NUM_TILES*write_row +: NUM_TILES];
  assign issue = row_full & wr_ready;
  assign block_end = &write_node;
  assign batch_end = block_end & (&write_block);

  for (genvar j = 0; j < ROWS; j++) begin : g_retire
    assign row_retire[j] = issue & write_node[0] & (write_row == ROW_W'(j));
  end

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_data
    assign write_data[HALF_WORD*t +: HALF_WORD] = gather[NUM_TILES*write_row+t][HALF_WORD*write_node[0] +: HALF_WORD];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_node <= '0;
      write_block <= 3'd0;
    end else if (issue) begin
      write_node <= write_node + 1'b1;
      write_block <= write_block + 3'(block_end);
    end
  end

  // Node address OUT_BASE/128 + 16*batch + node. It returns to the batch's
  // first node after each block but the last of a batch.
  assign node_addr_next = (block_end & ~batch_end) ? batch_addr : node_addr + 1'b1;

  always_ff @(posedge clk) begin
    if (layer_start) begin
      node_addr <= out_base[AXI_ADDR_W-1:7];
      batch_addr <= out_base[AXI_ADDR_W-1:7];
    end else if (issue) begin
      node_addr <= node_addr_next;
      if (batch_end) begin
        batch_addr <= node_addr_next;
      end
    end
  end

  write_port u_write_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_valid     (issue),
    .wr_addr      ({node_addr, write_block[2:1]}),
    .wr_odd       (write_block[0]),
    .wr_data      (write_data),
    .wr_ready     (wr_ready),
    .b_done       (b_done),
    .axi_error    (axi_error),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awaddr (m_axi_awaddr),
    .m_axi_awlen  (m_axi_awlen),
    .m_axi_awsize (m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid (m_axi_wvalid),
    .m_axi_wready (m_axi_wready),
    .m_axi_wdata  (m_axi_wdata),
    .m_axi_wstrb  (m_axi_wstrb),
    .m_axi_wlast  (m_axi_wlast),
    .m_axi_bvalid (m_axi_bvalid),
    .m_axi_bready (m_axi_bready),
    .m_axi_bresp  (m_axi_bresp)
  );

  // Blocks written. write_port is empty again once both halves of the last
  // write were accepted, which ends the write in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 1'b0;
    end else begin
      inflight <= issue | (inflight & ~wr_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      inflight_last <= block_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start) begin
      blocks_written <= 20'd0;
    end else if (inflight && wr_ready && inflight_last) begin
      blocks_written <= blocks_written + 1'b1;
    end
  end

  // Write responses, 128 for each batch
  assign resp_wrap = b_done & (&resp_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_count <= 7'd0;
    end else if (b_done) begin
      resp_count <= resp_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (layer_start) begin
      batches_left <= num_batches;
    end else if (resp_wrap) begin
      batches_left <= batches_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    last_batch <= (batches_left == 16'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_writes_done <= 1'b0;
    end else begin
      layer_writes_done <= resp_wrap & last_batch;
    end
  end

endmodule
