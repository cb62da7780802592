module mamey_gae
  import gae_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    cfg_clk,
  input  logic                    core_rst_n,
  input  logic                    cfg_rst_n,

  input  logic                    scan_en,
  input  logic                    scan_in,
  output logic                    scan_out,

  // AXI4 manager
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
  input  logic [1:0]              m_axi_bresp,
  output logic                    m_axi_arvalid,
  input  logic                    m_axi_arready,
  output logic [AXI_ID_W-1:0]     m_axi_arid,
  output logic [AXI_ADDR_W-1:0]   m_axi_araddr,
  output logic [7:0]              m_axi_arlen,
  output logic [2:0]              m_axi_arsize,
  output logic [1:0]              m_axi_arburst,
  input  logic                    m_axi_rvalid,
  output logic                    m_axi_rready,
  input  logic [AXI_ID_W-1:0]     m_axi_rid,
  input  logic [AXI_DATA_W-1:0]   m_axi_rdata,
  input  logic [1:0]              m_axi_rresp,
  input  logic                    m_axi_rlast,

  // AXI4-Lite subordinate
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [7:0]              s_axil_awaddr,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  output logic [1:0]              s_axil_bresp,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  input  logic [7:0]              s_axil_araddr,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,

  output logic                    irq
);

  // Resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;
  logic tile_rst_n;

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_out_n(core_rst_sync_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .rst_out_n(cfg_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    tile_rst_n <= core_rst_sync_n;
  end

  // Configuration and commands
  logic                  cmd_toggle;
  logic                  cmd_layer;
  logic                  cfg_in_reset;
  logic                  cfg_agg_mode;
  logic [3:0]            cfg_feed_shift;
  logic [SHIFT_W-1:0]    cfg_tile_shift;
  logic [15:0]           cfg_num_batches;
  logic [AXI_ADDR_W-1:0] cfg_rowptr_base;
  logic [AXI_ADDR_W-1:0] cfg_colidx_base;
  logic [AXI_ADDR_W-1:0] cfg_feat_base;
  logic [AXI_ADDR_W-1:0] cfg_out_base;
  logic [AXI_ADDR_W-1:0] cfg_wgt_base;
  logic                  layer_busy;
  logic                  wload_busy;
  logic                  core_in_reset;
  logic                  done_layer_toggle;
  logic                  done_wload_toggle;
  logic                  error_toggle;
  logic                  error_write;
  logic                  axil_awready;
  logic                  axil_wready;
  logic                  axil_bvalid;
  logic                  axil_arready;
  logic                  axil_rvalid;
  logic                  irq_q;

  cfg_regs u_cfg_regs (
    .clk              (cfg_clk),
    .rst_n            (cfg_rst_sync_n),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .irq              (irq_q),
    .cmd_toggle       (cmd_toggle),
    .cmd_layer        (cmd_layer),
    .cfg_in_reset     (cfg_in_reset),
    .agg_mode         (cfg_agg_mode),
    .feed_shift       (cfg_feed_shift),
    .tile_shift       (cfg_tile_shift),
    .num_batches      (cfg_num_batches),
    .rowptr_base      (cfg_rowptr_base),
    .colidx_base      (cfg_colidx_base),
    .feat_base        (cfg_feat_base),
    .out_base         (cfg_out_base),
    .wgt_base         (cfg_wgt_base),
    .layer_busy       (layer_busy),
    .wload_busy       (wload_busy),
    .core_in_reset    (core_in_reset),
    .done_layer_toggle(done_layer_toggle),
    .done_wload_toggle(done_wload_toggle),
    .error_toggle     (error_toggle),
    .error_write      (error_write)
  );

  // The AXI4-Lite handshakes and irq fall with the pin itself, because the
  // protocol allows no valid while its reset is low and the synchronizer
  // takes two cycles.
  assign s_axil_awready = axil_awready & cfg_rst_n;
  assign s_axil_wready = axil_wready & cfg_rst_n;
  assign s_axil_bvalid = axil_bvalid & cfg_rst_n;
  assign s_axil_arready = axil_arready & cfg_rst_n;
  assign s_axil_rvalid = axil_rvalid & cfg_rst_n;
  assign irq = irq_q & cfg_rst_n;

  // Layer control
  logic                  layer_start;
  logic [15:0]           num_batches;
  logic                  agg_mode;
  logic [3:0]            feed_shift;
  logic [SHIFT_W-1:0]    tile_shift;
  logic [AXI_ADDR_W-1:0] rowptr_base;
  logic [AXI_ADDR_W-1:0] colidx_base;
  logic [AXI_ADDR_W-1:0] feat_base;
  logic [AXI_ADDR_W-1:0] out_base;
  logic                  wload_start;
  logic [AXI_ADDR_W-1:0] wgt_base;
  logic                  wload_done;
  logic                  layer_writes_done;
  logic                  read_axi_error;
  logic                  write_axi_error;

  layer_ctrl u_layer_ctrl (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .cmd_toggle       (cmd_toggle),
    .cmd_layer        (cmd_layer),
    .cfg_in_reset     (cfg_in_reset),
    .cfg_agg_mode     (cfg_agg_mode),
    .cfg_feed_shift   (cfg_feed_shift),
    .cfg_tile_shift   (cfg_tile_shift),
    .cfg_num_batches  (cfg_num_batches),
    .cfg_rowptr_base  (cfg_rowptr_base),
    .cfg_colidx_base  (cfg_colidx_base),
    .cfg_feat_base    (cfg_feat_base),
    .cfg_out_base     (cfg_out_base),
    .cfg_wgt_base     (cfg_wgt_base),
    .layer_busy       (layer_busy),
    .wload_busy       (wload_busy),
    .core_in_reset    (core_in_reset),
    .done_layer_toggle(done_layer_toggle),
    .done_wload_toggle(done_wload_toggle),
    .error_toggle     (error_toggle),
    .error_write      (error_write),
    .layer_start      (layer_start),
    .num_batches      (num_batches),
    .agg_mode         (agg_mode),
    .feed_shift       (feed_shift),
    .tile_shift       (tile_shift),
    .rowptr_base      (rowptr_base),
    .colidx_base      (colidx_base),
    .feat_base        (feat_base),
    .out_base         (out_base),
    .wload_start      (wload_start),
    .wgt_base         (wgt_base),
    .wload_done       (wload_done),
    .layer_writes_done(layer_writes_done),
    .read_axi_error   (read_axi_error),
    .write_axi_error  (write_axi_error)
  );

  // Fetch and aggregation
  logic                  axi_arvalid;
  logic                  axi_rready;
  logic                  wbeat_valid;
  logic [8:0]            wbeat_index;
  logic [AXI_DATA_W-1:0] wbeat_data;
  logic [1:0]            set_ready;
  logic                  set_release;
  logic                  release_set;
  logic [10:0]           feed_items_left;
  logic                  rd_valid;
  logic                  rd_set;
  logic                  rd_pair;
  logic [5:0]            rd_entry;
  logic [2*ACT_W-1:0]    rd_data;

  agg_unit u_agg_unit (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .m_axi_arvalid(axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid   (m_axi_arid),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_arsize (m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (axi_rready),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .layer_start  (layer_start),
    .num_batches  (num_batches),
    .rowptr_base  (rowptr_base),
    .colidx_base  (colidx_base),
    .feat_base    (feat_base),
    .agg_mode     (agg_mode),
    .wload_start  (wload_start),
    .wgt_base     (wgt_base),
    .wload_done   (wload_done),
    .wbeat_valid  (wbeat_valid),
    .wbeat_index  (wbeat_index),
    .wbeat_data   (wbeat_data),
    .axi_error    (read_axi_error),
    .set_ready    (set_ready),
    .set_release  (set_release),
    .release_set  (release_set),
    .feed_items_left(feed_items_left),
    .rd_valid     (rd_valid),
    .rd_set       (rd_set),
    .rd_pair      (rd_pair),
    .rd_entry     (rd_entry),
    .rd_data      (rd_data)
  );

  // Feeder and weights onto tile 0
  logic                  act_valid;
  logic                  act_first;
  logic                  act_hand;
  logic                  act_drain;
  logic                  act_layer;
  logic [3:0]            act_node;
  logic [ACT_W-1:0]      act_data;
  logic [SHIFT_W-1:0]    chain_shift;
  logic                  wgt_valid;
  logic [3:0]            wgt_index;
  logic [ACT_W-1:0]      wgt_data;
  logic                  wgt_read_valid;
  logic [9:0]            wgt_read_word;
  logic [19:0]           blocks_written;

  feeder u_feeder (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .layer_start   (layer_start),
    .num_batches   (num_batches),
    .feed_shift    (feed_shift),
    .tile_shift    (tile_shift),
    .feed_done     (),
    .blocks_written(blocks_written),
    .set_ready     (set_ready),
    .set_release   (set_release),
    .release_set   (release_set),
    .feed_items_left(feed_items_left),
    .rd_valid      (rd_valid),
    .rd_set        (rd_set),
    .rd_pair       (rd_pair),
    .rd_entry      (rd_entry),
    .rd_data       (rd_data),
    .wgt_read_valid(wgt_read_valid),
    .wgt_read_word (wgt_read_word),
    .w_act_valid   (act_valid),
    .w_act_first   (act_first),
    .w_act_hand    (act_hand),
    .w_act_drain   (act_drain),
    .w_act_layer   (act_layer),
    .w_act_node    (act_node),
    .w_act_data    (act_data),
    .w_cfg_shift   (chain_shift)
  );

  weight_store u_weight_store (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .wbeat_valid   (wbeat_valid),
    .wbeat_index   (wbeat_index),
    .wbeat_data    (wbeat_data),
    .wgt_read_valid(wgt_read_valid),
    .wgt_read_word (wgt_read_word),
    .w_wgt_valid   (wgt_valid),
    .w_wgt_index   (wgt_index),
    .w_wgt_data    (wgt_data)
  );

  // Results and embedding writes
  logic                  res_valid;
  logic [POS_W-1:0]      res_tile;
  logic [RES_W-1:0]      res_data;
  logic                  axi_awvalid;
  logic                  axi_wvalid;
  logic                  axi_bready;

  result_collect u_result_collect (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .rst_pin_n        (core_rst_n),
    .scan_en          (scan_en),
    .res_valid        (res_valid),
    .res_tile         (res_tile),
    .res_data         (res_data),
    .layer_start      (layer_start),
    .num_batches      (num_batches),
    .out_base         (out_base),
    .blocks_written   (blocks_written),
    .layer_writes_done(layer_writes_done),
    .axi_error        (write_axi_error),
    .m_axi_awvalid    (axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_wvalid     (axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (axi_bready),
    .m_axi_bresp      (m_axi_bresp)
  );

  // AXI4 valids and readies fall with the pin, as on the AXI4-Lite side
  assign m_axi_arvalid = axi_arvalid & core_rst_n;
  assign m_axi_rready = axi_rready & core_rst_n;
  assign m_axi_awvalid = axi_awvalid & core_rst_n;
  assign m_axi_wvalid = axi_wvalid & core_rst_n;
  assign m_axi_bready = axi_bready & core_rst_n;

  // Tile row
  logic                 chain_act_valid [NUM_TILES+1];
  logic                 chain_act_first [NUM_TILES+1];
  logic                 chain_act_hand  [NUM_TILES+1];
  logic                 chain_act_drain [NUM_TILES+1];
  logic                 chain_act_layer [NUM_TILES+1];
  logic [3:0]           chain_act_node  [NUM_TILES+1];
  logic [ACT_W-1:0]     chain_act_data  [NUM_TILES+1];
  logic                 chain_wgt_valid [NUM_TILES+1];
  logic [3:0]           chain_wgt_index [NUM_TILES+1];
  logic [ACT_W-1:0]     chain_wgt_data  [NUM_TILES+1];
  logic                 chain_res_valid [NUM_TILES+1];
  logic [POS_W-1:0]     chain_res_tile  [NUM_TILES+1];
  logic [RES_W-1:0]     chain_res_data  [NUM_TILES+1];
  logic [SHIFT_W-1:0]   chain_cfg_shift [NUM_TILES+1];
  logic [POS_W-1:0]     chain_pos       [NUM_TILES+1];
  logic                 chain_rst_n     [NUM_TILES+1];
  logic                 chain_scan_en   [NUM_TILES+1];
  logic                 chain_scan_fwd  [NUM_TILES+1];
  logic                 chain_scan_ret  [NUM_TILES+1];

  assign chain_act_valid[0] = act_valid;
  assign chain_act_first[0] = act_first;
  assign chain_act_hand[0] = act_hand;
  assign chain_act_drain[0] = act_drain;
  assign chain_act_layer[0] = act_layer;
  assign chain_act_node[0] = act_node;
  assign chain_act_data[0] = act_data;
  assign chain_wgt_valid[0] = wgt_valid;
  assign chain_wgt_index[0] = wgt_index;
  assign chain_wgt_data[0] = wgt_data;
  assign chain_cfg_shift[0] = chain_shift;
  assign chain_pos[0] = '0;
  assign chain_rst_n[0] = tile_rst_n;
  assign chain_scan_en[0] = scan_en;
  assign chain_scan_fwd[0] = scan_in;
  assign res_valid = chain_res_valid[0];
  assign res_tile = chain_res_tile[0];
  assign res_data = chain_res_data[0];
  assign scan_out = chain_scan_ret[0];

  // Clock tree over the tile row
  // The repeaters under the tiles' band form a tree of equal lengths: a trunk from the leg to the
  // row's middle at tile 4's west edge, halves to tiles 2 and 6, quarters to tiles 1, 3, 5 and 7,
  // and from each of those west edges to the clock pins of the two tiles beside it. The unused
  // repeaters have their inputs tied.
  logic clk_trunk_0;
  logic clk_trunk_1;
  logic clk_row_middle;
  logic clk_west_half;
  logic clk_east_half;
  logic clk_quarter_0;
  logic clk_quarter_1;
  logic clk_pair_0;
  logic clk_pair_1;
  logic clk_pair_2;
  logic clk_pair_3;

  gae_tile u_tile_0 (
    .core_clk     (clk_pair_0),
    .clk_rep_w_in (1'b0),
    .clk_rep_w_out(),
    .clk_rep_c_in (core_clk),
    .clk_rep_c_out(clk_trunk_0),
    .w_act_valid  (chain_act_valid[0]),
    .w_act_first  (chain_act_first[0]),
    .w_act_hand   (chain_act_hand[0]),
    .w_act_drain  (chain_act_drain[0]),
    .w_act_layer  (chain_act_layer[0]),
    .w_act_node   (chain_act_node[0]),
    .w_act_data   (chain_act_data[0]),
    .e_act_valid  (chain_act_valid[1]),
    .e_act_first  (chain_act_first[1]),
    .e_act_hand   (chain_act_hand[1]),
    .e_act_drain  (chain_act_drain[1]),
    .e_act_layer  (chain_act_layer[1]),
    .e_act_node   (chain_act_node[1]),
    .e_act_data   (chain_act_data[1]),
    .w_wgt_valid  (chain_wgt_valid[0]),
    .w_wgt_index  (chain_wgt_index[0]),
    .w_wgt_data   (chain_wgt_data[0]),
    .e_wgt_valid  (chain_wgt_valid[1]),
    .e_wgt_index  (chain_wgt_index[1]),
    .e_wgt_data   (chain_wgt_data[1]),
    .e_res_valid  (chain_res_valid[1]),
    .e_res_tile   (chain_res_tile[1]),
    .e_res_data   (chain_res_data[1]),
    .w_res_valid  (chain_res_valid[0]),
    .w_res_tile   (chain_res_tile[0]),
    .w_res_data   (chain_res_data[0]),
    .w_cfg_shift  (chain_cfg_shift[0]),
    .e_cfg_shift  (chain_cfg_shift[1]),
    .w_pos        (chain_pos[0]),
    .e_pos        (chain_pos[1]),
    .w_rst_n      (chain_rst_n[0]),
    .e_rst_n      (chain_rst_n[1]),
    .w_scan_en    (chain_scan_en[0]),
    .e_scan_en    (chain_scan_en[1]),
    .w_scan_fwd   (chain_scan_fwd[0]),
    .e_scan_fwd   (chain_scan_fwd[1]),
    .e_scan_ret   (chain_scan_ret[1]),
    .w_scan_ret   (chain_scan_ret[0])
  );

  gae_tile u_tile_1 (
    .core_clk     (clk_pair_0),
    .clk_rep_w_in (clk_quarter_0),
    .clk_rep_w_out(clk_pair_0),
    .clk_rep_c_in (1'b0),
    .clk_rep_c_out(),
    .w_act_valid  (chain_act_valid[1]),
    .w_act_first  (chain_act_first[1]),
    .w_act_hand   (chain_act_hand[1]),
    .w_act_drain  (chain_act_drain[1]),
    .w_act_layer  (chain_act_layer[1]),
    .w_act_node   (chain_act_node[1]),
    .w_act_data   (chain_act_data[1]),
    .e_act_valid  (chain_act_valid[2]),
    .e_act_first  (chain_act_first[2]),
    .e_act_hand   (chain_act_hand[2]),
    .e_act_drain  (chain_act_drain[2]),
    .e_act_layer  (chain_act_layer[2]),
    .e_act_node   (chain_act_node[2]),
    .e_act_data   (chain_act_data[2]),
    .w_wgt_valid  (chain_wgt_valid[1]),
    .w_wgt_index  (chain_wgt_index[1]),
    .w_wgt_data   (chain_wgt_data[1]),
    .e_wgt_valid  (chain_wgt_valid[2]),
    .e_wgt_index  (chain_wgt_index[2]),
    .e_wgt_data   (chain_wgt_data[2]),
    .e_res_valid  (chain_res_valid[2]),
    .e_res_tile   (chain_res_tile[2]),
    .e_res_data   (chain_res_data[2]),
    .w_res_valid  (chain_res_valid[1]),
    .w_res_tile   (chain_res_tile[1]),
    .w_res_data   (chain_res_data[1]),
    .w_cfg_shift  (chain_cfg_shift[1]),
    .e_cfg_shift  (chain_cfg_shift[2]),
    .w_pos        (chain_pos[1]),
    .e_pos        (chain_pos[2]),
    .w_rst_n      (chain_rst_n[1]),
    .e_rst_n      (chain_rst_n[2]),
    .w_scan_en    (chain_scan_en[1]),
    .e_scan_en    (chain_scan_en[2]),
    .w_scan_fwd   (chain_scan_fwd[1]),
    .e_scan_fwd   (chain_scan_fwd[2]),
    .e_scan_ret   (chain_scan_ret[2]),
    .w_scan_ret   (chain_scan_ret[1])
  );

  gae_tile u_tile_2 (
    .core_clk     (clk_pair_1),
    .clk_rep_w_in (clk_west_half),
    .clk_rep_w_out(clk_quarter_0),
    .clk_rep_c_in (clk_trunk_0),
    .clk_rep_c_out(clk_trunk_1),
    .w_act_valid  (chain_act_valid[2]),
    .w_act_first  (chain_act_first[2]),
    .w_act_hand   (chain_act_hand[2]),
    .w_act_drain  (chain_act_drain[2]),
    .w_act_layer  (chain_act_layer[2]),
    .w_act_node   (chain_act_node[2]),
    .w_act_data   (chain_act_data[2]),
    .e_act_valid  (chain_act_valid[3]),
    .e_act_first  (chain_act_first[3]),
    .e_act_hand   (chain_act_hand[3]),
    .e_act_drain  (chain_act_drain[3]),
    .e_act_layer  (chain_act_layer[3]),
    .e_act_node   (chain_act_node[3]),
    .e_act_data   (chain_act_data[3]),
    .w_wgt_valid  (chain_wgt_valid[2]),
    .w_wgt_index  (chain_wgt_index[2]),
    .w_wgt_data   (chain_wgt_data[2]),
    .e_wgt_valid  (chain_wgt_valid[3]),
    .e_wgt_index  (chain_wgt_index[3]),
    .e_wgt_data   (chain_wgt_data[3]),
    .e_res_valid  (chain_res_valid[3]),
    .e_res_tile   (chain_res_tile[3]),
    .e_res_data   (chain_res_data[3]),
    .w_res_valid  (chain_res_valid[2]),
    .w_res_tile   (chain_res_tile[2]),
    .w_res_data   (chain_res_data[2]),
    .w_cfg_shift  (chain_cfg_shift[2]),
    .e_cfg_shift  (chain_cfg_shift[3]),
    .w_pos        (chain_pos[2]),
    .e_pos        (chain_pos[3]),
    .w_rst_n      (chain_rst_n[2]),
    .e_rst_n      (chain_rst_n[3]),
    .w_scan_en    (chain_scan_en[2]),
    .e_scan_en    (chain_scan_en[3]),
    .w_scan_fwd   (chain_scan_fwd[2]),
    .e_scan_fwd   (chain_scan_fwd[3]),
    .e_scan_ret   (chain_scan_ret[3]),
    .w_scan_ret   (chain_scan_ret[2])
  );

  gae_tile u_tile_3 (
    .core_clk     (clk_pair_1),
    .clk_rep_w_in (clk_quarter_0),
    .clk_rep_w_out(clk_pair_1),
    .clk_rep_c_in (clk_row_middle),
    .clk_rep_c_out(clk_west_half),
    .w_act_valid  (chain_act_valid[3]),
    .w_act_first  (chain_act_first[3]),
    .w_act_hand   (chain_act_hand[3]),
    .w_act_drain  (chain_act_drain[3]),
    .w_act_layer  (chain_act_layer[3]),
    .w_act_node   (chain_act_node[3]),
    .w_act_data   (chain_act_data[3]),
    .e_act_valid  (chain_act_valid[4]),
    .e_act_first  (chain_act_first[4]),
    .e_act_hand   (chain_act_hand[4]),
    .e_act_drain  (chain_act_drain[4]),
    .e_act_layer  (chain_act_layer[4]),
    .e_act_node   (chain_act_node[4]),
    .e_act_data   (chain_act_data[4]),
    .w_wgt_valid  (chain_wgt_valid[3]),
    .w_wgt_index  (chain_wgt_index[3]),
    .w_wgt_data   (chain_wgt_data[3]),
    .e_wgt_valid  (chain_wgt_valid[4]),
    .e_wgt_index  (chain_wgt_index[4]),
    .e_wgt_data   (chain_wgt_data[4]),
    .e_res_valid  (chain_res_valid[4]),
    .e_res_tile   (chain_res_tile[4]),
    .e_res_data   (chain_res_data[4]),
    .w_res_valid  (chain_res_valid[3]),
    .w_res_tile   (chain_res_tile[3]),
    .w_res_data   (chain_res_data[3]),
    .w_cfg_shift  (chain_cfg_shift[3]),
    .e_cfg_shift  (chain_cfg_shift[4]),
    .w_pos        (chain_pos[3]),
    .e_pos        (chain_pos[4]),
    .w_rst_n      (chain_rst_n[3]),
    .e_rst_n      (chain_rst_n[4]),
    .w_scan_en    (chain_scan_en[3]),
    .e_scan_en    (chain_scan_en[4]),
    .w_scan_fwd   (chain_scan_fwd[3]),
    .e_scan_fwd   (chain_scan_fwd[4]),
    .e_scan_ret   (chain_scan_ret[4]),
    .w_scan_ret   (chain_scan_ret[3])
  );

  gae_tile u_tile_4 (
    .core_clk     (clk_pair_2),
    .clk_rep_w_in (clk_trunk_1),
    .clk_rep_w_out(clk_row_middle),
    .clk_rep_c_in (clk_row_middle),
    .clk_rep_c_out(clk_east_half),
    .w_act_valid  (chain_act_valid[4]),
    .w_act_first  (chain_act_first[4]),
    .w_act_hand   (chain_act_hand[4]),
    .w_act_drain  (chain_act_drain[4]),
    .w_act_layer  (chain_act_layer[4]),
    .w_act_node   (chain_act_node[4]),
    .w_act_data   (chain_act_data[4]),
    .e_act_valid  (chain_act_valid[5]),
    .e_act_first  (chain_act_first[5]),
    .e_act_hand   (chain_act_hand[5]),
    .e_act_drain  (chain_act_drain[5]),
    .e_act_layer  (chain_act_layer[5]),
    .e_act_node   (chain_act_node[5]),
    .e_act_data   (chain_act_data[5]),
    .w_wgt_valid  (chain_wgt_valid[4]),
    .w_wgt_index  (chain_wgt_index[4]),
    .w_wgt_data   (chain_wgt_data[4]),
    .e_wgt_valid  (chain_wgt_valid[5]),
    .e_wgt_index  (chain_wgt_index[5]),
    .e_wgt_data   (chain_wgt_data[5]),
    .e_res_valid  (chain_res_valid[5]),
    .e_res_tile   (chain_res_tile[5]),
    .e_res_data   (chain_res_data[5]),
    .w_res_valid  (chain_res_valid[4]),
    .w_res_tile   (chain_res_tile[4]),
    .w_res_data   (chain_res_data[4]),
    .w_cfg_shift  (chain_cfg_shift[4]),
    .e_cfg_shift  (chain_cfg_shift[5]),
    .w_pos        (chain_pos[4]),
    .e_pos        (chain_pos[5]),
    .w_rst_n      (chain_rst_n[4]),
    .e_rst_n      (chain_rst_n[5]),
    .w_scan_en    (chain_scan_en[4]),
    .e_scan_en    (chain_scan_en[5]),
    .w_scan_fwd   (chain_scan_fwd[4]),
    .e_scan_fwd   (chain_scan_fwd[5]),
    .e_scan_ret   (chain_scan_ret[5]),
    .w_scan_ret   (chain_scan_ret[4])
  );

  gae_tile u_tile_5 (
    .core_clk     (clk_pair_2),
    .clk_rep_w_in (clk_quarter_1),
    .clk_rep_w_out(clk_pair_2),
    .clk_rep_c_in (1'b0),
    .clk_rep_c_out(),
    .w_act_valid  (chain_act_valid[5]),
    .w_act_first  (chain_act_first[5]),
    .w_act_hand   (chain_act_hand[5]),
    .w_act_drain  (chain_act_drain[5]),
    .w_act_layer  (chain_act_layer[5]),
    .w_act_node   (chain_act_node[5]),
    .w_act_data   (chain_act_data[5]),
    .e_act_valid  (chain_act_valid[6]),
    .e_act_first  (chain_act_first[6]),
    .e_act_hand   (chain_act_hand[6]),
    .e_act_drain  (chain_act_drain[6]),
    .e_act_layer  (chain_act_layer[6]),
    .e_act_node   (chain_act_node[6]),
    .e_act_data   (chain_act_data[6]),
    .w_wgt_valid  (chain_wgt_valid[5]),
    .w_wgt_index  (chain_wgt_index[5]),
    .w_wgt_data   (chain_wgt_data[5]),
    .e_wgt_valid  (chain_wgt_valid[6]),
    .e_wgt_index  (chain_wgt_index[6]),
    .e_wgt_data   (chain_wgt_data[6]),
    .e_res_valid  (chain_res_valid[6]),
    .e_res_tile   (chain_res_tile[6]),
    .e_res_data   (chain_res_data[6]),
    .w_res_valid  (chain_res_valid[5]),
    .w_res_tile   (chain_res_tile[5]),
    .w_res_data   (chain_res_data[5]),
    .w_cfg_shift  (chain_cfg_shift[5]),
    .e_cfg_shift  (chain_cfg_shift[6]),
    .w_pos        (chain_pos[5]),
    .e_pos        (chain_pos[6]),
    .w_rst_n      (chain_rst_n[5]),
    .e_rst_n      (chain_rst_n[6]),
    .w_scan_en    (chain_scan_en[5]),
    .e_scan_en    (chain_scan_en[6]),
    .w_scan_fwd   (chain_scan_fwd[5]),
    .e_scan_fwd   (chain_scan_fwd[6]),
    .e_scan_ret   (chain_scan_ret[6]),
    .w_scan_ret   (chain_scan_ret[5])
  );

  gae_tile u_tile_6 (
    .core_clk     (clk_pair_3),
    .clk_rep_w_in (clk_east_half),
    .clk_rep_w_out(clk_quarter_1),
    .clk_rep_c_in (1'b0),
    .clk_rep_c_out(),
    .w_act_valid  (chain_act_valid[6]),
    .w_act_first  (chain_act_first[6]),
    .w_act_hand   (chain_act_hand[6]),
    .w_act_drain  (chain_act_drain[6]),
    .w_act_layer  (chain_act_layer[6]),
    .w_act_node   (chain_act_node[6]),
    .w_act_data   (chain_act_data[6]),
    .e_act_valid  (chain_act_valid[7]),
    .e_act_first  (chain_act_first[7]),
    .e_act_hand   (chain_act_hand[7]),
    .e_act_drain  (chain_act_drain[7]),
    .e_act_layer  (chain_act_layer[7]),
    .e_act_node   (chain_act_node[7]),
    .e_act_data   (chain_act_data[7]),
    .w_wgt_valid  (chain_wgt_valid[6]),
    .w_wgt_index  (chain_wgt_index[6]),
    .w_wgt_data   (chain_wgt_data[6]),
    .e_wgt_valid  (chain_wgt_valid[7]),
    .e_wgt_index  (chain_wgt_index[7]),
    .e_wgt_data   (chain_wgt_data[7]),
    .e_res_valid  (chain_res_valid[7]),
    .e_res_tile   (chain_res_tile[7]),
    .e_res_data   (chain_res_data[7]),
    .w_res_valid  (chain_res_valid[6]),
    .w_res_tile   (chain_res_tile[6]),
    .w_res_data   (chain_res_data[6]),
    .w_cfg_shift  (chain_cfg_shift[6]),
    .e_cfg_shift  (chain_cfg_shift[7]),
    .w_pos        (chain_pos[6]),
    .e_pos        (chain_pos[7]),
    .w_rst_n      (chain_rst_n[6]),
    .e_rst_n      (chain_rst_n[7]),
    .w_scan_en    (chain_scan_en[6]),
    .e_scan_en    (chain_scan_en[7]),
    .w_scan_fwd   (chain_scan_fwd[6]),
    .e_scan_fwd   (chain_scan_fwd[7]),
    .e_scan_ret   (chain_scan_ret[7]),
    .w_scan_ret   (chain_scan_ret[6])
  );

  gae_tile u_tile_7 (
    .core_clk     (clk_pair_3),
    .clk_rep_w_in (clk_quarter_1),
    .clk_rep_w_out(clk_pair_3),
    .clk_rep_c_in (1'b0),
    .clk_rep_c_out(),
    .w_act_valid  (chain_act_valid[7]),
    .w_act_first  (chain_act_first[7]),
    .w_act_hand   (chain_act_hand[7]),
    .w_act_drain  (chain_act_drain[7]),
    .w_act_layer  (chain_act_layer[7]),
    .w_act_node   (chain_act_node[7]),
    .w_act_data   (chain_act_data[7]),
    .e_act_valid  (chain_act_valid[8]),
    .e_act_first  (chain_act_first[8]),
    .e_act_hand   (chain_act_hand[8]),
    .e_act_drain  (chain_act_drain[8]),
    .e_act_layer  (chain_act_layer[8]),
    .e_act_node   (chain_act_node[8]),
    .e_act_data   (chain_act_data[8]),
    .w_wgt_valid  (chain_wgt_valid[7]),
    .w_wgt_index  (chain_wgt_index[7]),
    .w_wgt_data   (chain_wgt_data[7]),
    .e_wgt_valid  (chain_wgt_valid[8]),
    .e_wgt_index  (chain_wgt_index[8]),
    .e_wgt_data   (chain_wgt_data[8]),
    .e_res_valid  (chain_res_valid[8]),
    .e_res_tile   (chain_res_tile[8]),
    .e_res_data   (chain_res_data[8]),
    .w_res_valid  (chain_res_valid[7]),
    .w_res_tile   (chain_res_tile[7]),
    .w_res_data   (chain_res_data[7]),
    .w_cfg_shift  (chain_cfg_shift[7]),
    .e_cfg_shift  (chain_cfg_shift[8]),
    .w_pos        (chain_pos[7]),
    .e_pos        (chain_pos[8]),
    .w_rst_n      (chain_rst_n[7]),
    .e_rst_n      (chain_rst_n[8]),
    .w_scan_en    (chain_scan_en[7]),
    .e_scan_en    (chain_scan_en[8]),
    .w_scan_fwd   (chain_scan_fwd[7]),
    .e_scan_fwd   (chain_scan_fwd[8]),
    .e_scan_ret   (chain_scan_ret[8]),
    .w_scan_ret   (chain_scan_ret[7])
  );

  gae_end_strip u_end_strip (
    .e_res_valid(chain_res_valid[NUM_TILES]),
    .e_res_tile (chain_res_tile[NUM_TILES]),
    .e_res_data (chain_res_data[NUM_TILES]),
    .e_scan_fwd (chain_scan_fwd[NUM_TILES]),
    .e_scan_ret (chain_scan_ret[NUM_TILES])
  );

endmodule
