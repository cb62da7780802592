// Fetch and aggregation. Each feature beat from the AXI4 read channel goes to
// one of four engines, which folds chunk j (features 8j to 8j+7 of the beat)
// into bank j over the next four cycles, through a crossbar that rotates every
// cycle. Each bank keeps two sets of accumulators, so one batch can be
// aggregated while the feeder reads the previous one.
module agg_unit
  import gae_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // AXI4 read channels
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic [AXI_ID_W-1:0]   m_axi_arid,
  output logic [AXI_ADDR_W-1:0] m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [AXI_ID_W-1:0]   m_axi_rid,
  input  logic [AXI_DATA_W-1:0] m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,

  // Layer
  input  logic                  layer_start,
  input  logic [15:0]           num_batches,
  input  logic [63:0]           rowptr_base,
  input  logic [63:0]           colidx_base,
  input  logic [63:0]           feat_base,
  input  logic                  agg_mode,

  // Weight load
  input  logic                  wload_start,
  input  logic [63:0]           wgt_base,
  output logic                  wload_done,
  output logic                  wbeat_valid,
  output logic [8:0]            wbeat_index,
  output logic [AXI_DATA_W-1:0] wbeat_data,

  output logic                  axi_error,

  // Feeder. rd_set holds the set of the feeder's batch in every cycle, read or
  // not, and feed_items_left counts that batch's items still to issue.
  output logic [1:0]            set_ready,
  input  logic                  set_release,
  input  logic                  release_set,
  input  logic [10:0]           feed_items_left,
  input  logic                  rd_valid,
  input  logic                  rd_set,
  input  logic                  rd_pair,
  input  logic [5:0]            rd_entry,
  output logic [255:0]          rd_data
);

  logic                       req_valid;
  logic [AXI_ID_W-1:0]        req_id;
  logic [58:0]                req_address;
  logic [3:0]                 req_length;
  logic                       req_take;
  logic [1:0]                 set_open;
  logic [AXI_DATA_W-1:0]      beat_data;
  logic                       meta_valid;
  logic                       burst_done;
  logic                       burst_set;
  logic                       feature_valid;
  logic                       feature_set;
  logic [5:0]                 feature_entry;
  logic                       feature_written;
  logic [3:0]                 engine_load;
  logic [1:0][1:0]            rd_select_next;
  logic                       latency_valid;
  logic [7:0]                 latency;

  logic [3:0]                 phase;
  logic [3:0]                 request_valid;
  logic [3:0]                 request_set;
  logic [3:0][5:0]            request_entry;
  logic [3:0]                 request_written;
  logic [3:0][127:0]          engine_result;
  logic [3:0][127:0]          engine_old;

  logic [3:0]                 chunk_valid;
  logic [3:0]                 chunk_set;
  logic [3:0][5:0]            chunk_entry;
  logic [3:0]                 chunk_written;
  logic [3:0][127:0]          bank_result;
  logic [3:0][127:0]          bank_old;

  logic [3:0][127:0]          bank_word;
  logic [3:0][1:0]            ram_read_enable;
  logic [3:0][1:0][5:0]       ram_read_address;
  logic [3:0][1:0][127:0]     ram_read_data;
  logic [3:0][1:0]            ram_write_enable;
  logic [3:0][5:0]            ram_write_address;
  logic [3:0][127:0]          ram_write_data;

  edge_fetch u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .layer_start    (layer_start),
    .num_batches    (num_batches),
    .rowptr_base    (rowptr_base),
    .colidx_base    (colidx_base),
    .feat_base      (feat_base),
    .wload_start    (wload_start),
    .wgt_base       (wgt_base),
    .req_valid      (req_valid),
    .req_id         (req_id),
    .req_address    (req_address),
    .req_length     (req_length),
    .req_take       (req_take),
    .meta_valid     (meta_valid),
    .meta_data      (beat_data),
    .burst_done     (burst_done),
    .burst_set      (burst_set),
    .latency_valid  (latency_valid),
    .latency        (latency),
    .set_release    (set_release),
    .release_set    (release_set),
    .feed_set       (rd_set),
    .feed_items_left(feed_items_left),
    .set_open       (set_open),
    .set_ready      (set_ready)
  );

  read_port u_read (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_id         (req_id),
    .req_address    (req_address),
    .req_length     (req_length),
    .req_take       (req_take),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .set_open       (set_open),
    .beat_data      (beat_data),
    .meta_valid     (meta_valid),
    .burst_done     (burst_done),
    .burst_set      (burst_set),
    .feature_valid  (feature_valid),
    .feature_set    (feature_set),
    .feature_entry  (feature_entry),
    .engine_load    (engine_load),
    .wload_start    (wload_start),
    .wbeat_valid    (wbeat_valid),
    .wbeat_index    (wbeat_index),
    .wload_done     (wload_done),
    .latency_valid  (latency_valid),
    .latency        (latency),
    .axi_error      (axi_error)
  );

  assign wbeat_data = beat_data;

  acc_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (feature_valid),
    .beat_set      (feature_set),
    .beat_entry    (feature_entry),
    .beat_written  (feature_written),
    .rd_valid      (rd_valid),
    .rd_set        (rd_set),
    .rd_pair       (rd_pair),
    .rd_entry      (rd_entry),
    .clear_valid   (set_release),
    .clear_set     (release_set),
    .rd_select_next(rd_select_next)
  );

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    agg_engine #(
      .ENGINE(engine)
    ) u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .agg_mode       (agg_mode),
      .load           (engine_load[engine]),
      .load_set       (feature_set),
      .load_entry     (feature_entry),
      .load_written   (feature_written),
      .load_data      (beat_data),
      .phase          (phase),
      .request_valid  (request_valid[engine]),
      .request_set    (request_set[engine]),
      .request_entry  (request_entry[engine]),
      .request_written(request_written[engine]),
      .old_value      (engine_old[engine]),
      .result         (engine_result[engine])
    );
  end

  agg_xbar u_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .phase          (phase),
    .request_valid  (request_valid),
    .request_set    (request_set),
    .request_entry  (request_entry),
    .request_written(request_written),
    .engine_result  (engine_result),
    .engine_old     (engine_old),
    .chunk_valid    (chunk_valid),
    .chunk_set      (chunk_set),
    .chunk_entry    (chunk_entry),
    .chunk_written  (chunk_written),
    .bank_result    (bank_result),
    .bank_old       (bank_old)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    acc_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .chunk_valid      (chunk_valid[bank]),
      .chunk_set        (chunk_set[bank]),
      .chunk_entry      (chunk_entry[bank]),
      .chunk_written    (chunk_written[bank]),
      .old_value        (bank_old[bank]),
      .write_data       (bank_result[bank]),
      .rd_valid         (rd_valid & (rd_pair == 1'(bank / 2))),
      .rd_set           (rd_set),
      .rd_entry         (rd_entry),
      .rd_select_next   (rd_select_next[bank / 2]),
      .rd_word          (bank_word[bank]),
      .ram_read_enable  (ram_read_enable[bank]),
      .ram_read_address (ram_read_address[bank]),
      .ram_read_data    (ram_read_data[bank]),
      .ram_write_enable (ram_write_enable[bank]),
      .ram_write_address(ram_write_address[bank]),
      .ram_write_data   (ram_write_data[bank])
    );
  end

  // Lanes 0 to 7 come from bank 2 * rd_pair and lanes 8 to 15 from the bank
  // after it. The banks of the other pair give zero.
  assign rd_data = {bank_word[1] | bank_word[3], bank_word[0] | bank_word[2]};

  // Register files by set, bank and half, half 0 holding bits 63:0

  acc_ram u_acc_s0_b0_h0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[0][0]),
    .read_address (ram_read_address[0][0]),
    .read_data    (ram_read_data[0][0][63:0]),
    .write_enable (ram_write_enable[0][0]),
    .write_address(ram_write_address[0]),
    .write_data   (ram_write_data[0][63:0])
  );

  acc_ram u_acc_s0_b0_h1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[0][0]),
    .read_address (ram_read_address[0][0]),
    .read_data    (ram_read_data[0][0][127:64]),
    .write_enable (ram_write_enable[0][0]),
    .write_address(ram_write_address[0]),
    .write_data   (ram_write_data[0][127:64])
  );

  acc_ram u_acc_s0_b1_h0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[1][0]),
    .read_address (ram_read_address[1][0]),
    .read_data    (ram_read_data[1][0][63:0]),
    .write_enable (ram_write_enable[1][0]),
    .write_address(ram_write_address[1]),
    .write_data   (ram_write_data[1][63:0])
  );

  acc_ram u_acc_s0_b1_h1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[1][0]),
    .read_address (ram_read_address[1][0]),
    .read_data    (ram_read_data[1][0][127:64]),
    .write_enable (ram_write_enable[1][0]),
    .write_address(ram_write_address[1]),
    .write_data   (ram_write_data[1][127:64])
  );

  acc_ram u_acc_s0_b2_h0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[2][0]),
    .read_address (ram_read_address[2][0]),
    .read_data    (ram_read_data[2][0][63:0]),
    .write_enable (ram_write_enable[2][0]),
    .write_address(ram_write_address[2]),
    .write_data   (ram_write_data[2][63:0])
  );

  acc_ram u_acc_s0_b2_h1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[2][0]),
    .read_address (ram_read_address[2][0]),
    .read_data    (ram_read_data[2][0][127:64]),
    .write_enable (ram_write_enable[2][0]),
    .write_address(ram_write_address[2]),
    .write_data   (ram_write_data[2][127:64])
  );

  acc_ram u_acc_s0_b3_h0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[3][0]),
    .read_address (ram_read_address[3][0]),
    .read_data    (ram_read_data[3][0][63:0]),
    .write_enable (ram_write_enable[3][0]),
    .write_address(ram_write_address[3]),
    .write_data   (ram_write_data[3][63:0])
  );

  acc_ram u_acc_s0_b3_h1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[3][0]),
    .read_address (ram_read_address[3][0]),
    .read_data    (ram_read_data[3][0][127:64]),
    .write_enable (ram_write_enable[3][0]),
    .write_address(ram_write_address[3]),
    .write_data   (ram_write_data[3][127:64])
  );

  acc_ram u_acc_s1_b0_h0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[0][1]),
    .read_address (ram_read_address[0][1]),
    .read_data    (ram_read_data[0][1][63:0]),
    .write_enable (ram_write_enable[0][1]),
    .write_address(ram_write_address[0]),
    .write_data   (ram_write_data[0][63:0])
  );

  acc_ram u_acc_s1_b0_h1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[0][1]),
    .read_address (ram_read_address[0][1]),
    .read_data    (ram_read_data[0][1][127:64]),
    .write_enable (ram_write_enable[0][1]),
    .write_address(ram_write_address[0]),
    .write_data   (ram_write_data[0][127:64])
  );

  acc_ram u_acc_s1_b1_h0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[1][1]),
    .read_address (ram_read_address[1][1]),
    .read_data    (ram_read_data[1][1][63:0]),
    .write_enable (ram_write_enable[1][1]),
    .write_address(ram_write_address[1]),
    .write_data   (ram_write_data[1][63:0])
  );

  acc_ram u_acc_s1_b1_h1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[1][1]),
    .read_address (ram_read_address[1][1]),
    .read_data    (ram_read_data[1][1][127:64]),
    .write_enable (ram_write_enable[1][1]),
    .write_address(ram_write_address[1]),
    .write_data   (ram_write_data[1][127:64])
  );

  acc_ram u_acc_s1_b2_h0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[2][1]),
    .read_address (ram_read_address[2][1]),
    .read_data    (ram_read_data[2][1][63:0]),
    .write_enable (ram_write_enable[2][1]),
    .write_address(ram_write_address[2]),
    .write_data   (ram_write_data[2][63:0])
  );

  acc_ram u_acc_s1_b2_h1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[2][1]),
    .read_address (ram_read_address[2][1]),
    .read_data    (ram_read_data[2][1][127:64]),
    .write_enable (ram_write_enable[2][1]),
    .write_address(ram_write_address[2]),
    .write_data   (ram_write_data[2][127:64])
  );

  acc_ram u_acc_s1_b3_h0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[3][1]),
    .read_address (ram_read_address[3][1]),
    .read_data    (ram_read_data[3][1][63:0]),
    .write_enable (ram_write_enable[3][1]),
    .write_address(ram_write_address[3]),
    .write_data   (ram_write_data[3][63:0])
  );

  acc_ram u_acc_s1_b3_h1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (ram_read_enable[3][1]),
    .read_address (ram_read_address[3][1]),
    .read_data    (ram_read_data[3][1][127:64]),
    .write_enable (ram_write_enable[3][1]),
    .write_address(ram_write_address[3]),
    .write_data   (ram_write_data[3][127:64])
  );

endmodule
