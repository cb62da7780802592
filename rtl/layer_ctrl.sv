// Command handling in the core domain. A flip of cmd_toggle from cfg_regs
// starts a layer or a weight load, and the configuration is latched at that
// start and held for agg_unit, the feeder and result_collect until the next
// command. Completion and AXI errors go back to cfg_regs as toggles, and a
// level beside the error toggle tells whether a write response was among the
// errors of its last flip.
module layer_ctrl
  import gae_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // From cfg_regs
  input  logic                  cmd_toggle,
  input  logic                  cmd_layer,
  input  logic                  cfg_in_reset,
  input  logic                  cfg_agg_mode,
  input  logic [3:0]            cfg_feed_shift,
  input  logic [SHIFT_W-1:0]    cfg_tile_shift,
  input  logic [15:0]           cfg_num_batches,
  input  logic [AXI_ADDR_W-1:0] cfg_rowptr_base,
  input  logic [AXI_ADDR_W-1:0] cfg_colidx_base,
  input  logic [AXI_ADDR_W-1:0] cfg_feat_base,
  input  logic [AXI_ADDR_W-1:0] cfg_out_base,
  input  logic [AXI_ADDR_W-1:0] cfg_wgt_base,

  // To cfg_regs
  output logic                  layer_busy,
  output logic                  wload_busy,
  output logic                  core_in_reset,
  output logic                  done_layer_toggle,
  output logic                  done_wload_toggle,
  output logic                  error_toggle,
  output logic                  error_write,

  // Layer, held from layer_start to the next command
  output logic                  layer_start,
  output logic [15:0]           num_batches,
  output logic                  agg_mode,
  output logic [3:0]            feed_shift,
  output logic [SHIFT_W-1:0]    tile_shift,
  output logic [AXI_ADDR_W-1:0] rowptr_base,
  output logic [AXI_ADDR_W-1:0] colidx_base,
  output logic [AXI_ADDR_W-1:0] feat_base,
  output logic [AXI_ADDR_W-1:0] out_base,

  // Weight load
  output logic                  wload_start,
  output logic [AXI_ADDR_W-1:0] wgt_base,
  input  logic                  wload_done,

  // Completion and errors
  input  logic                  layer_writes_done,
  input  logic                  read_axi_error,
  input  logic                  write_axi_error
);

  logic                  cmd_toggle_last;
  logic                  cmd_new;
  logic                  layer_go;
  logic                  wload_go;
  logic                  layer_empty;

  logic                  error_pending;
  logic                  error_recent;
  logic                  error_flip;
  logic                  write_error_pending;

  logic [AXI_ADDR_W-1:6] rowptr_base_q;
  logic [AXI_ADDR_W-1:5] colidx_base_q;
  logic [AXI_ADDR_W-1:7] feat_base_q;
  logic [AXI_ADDR_W-1:7] out_base_q;
  logic [AXI_ADDR_W-1:9] wgt_base_q;

  assign core_in_reset = ~rst_n;

  // Command detection. The inputs from cfg_regs come from its flip-flops
  // and change only at cfg_clk edges, so they are used directly. The copy
  // follows the toggle in either reset, so the toggle's return to zero in a
  // cfg reset, or a command cut off by a core reset, starts nothing.
  always_ff @(posedge clk) begin
    cmd_toggle_last <= cmd_toggle;
  end

  assign cmd_new = ~cfg_in_reset & (cmd_toggle ^ cmd_toggle_last);
  assign layer_go = cmd_new & cmd_layer;
  assign wload_go = cmd_new & ~cmd_layer;
  assign layer_empty = (cfg_num_batches == 16'd0);

  // Layer configuration, latched one core cycle after the toggle flipped. A
  // later register write needs a new AXI4-Lite handshake, so it lands some
  // cfg cycles after that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      num_batches <= 16'd0;
    end else if (layer_go) begin
      num_batches <= cfg_num_batches;
    end
  end

  always_ff @(posedge clk) begin
    if (layer_go) begin
      agg_mode <= cfg_agg_mode;
      feed_shift <= cfg_feed_shift;
      tile_shift <= cfg_tile_shift;
      rowptr_base_q <= cfg_rowptr_base[AXI_ADDR_W-1:6];
      colidx_base_q <= cfg_colidx_base[AXI_ADDR_W-1:5];
      feat_base_q <= cfg_feat_base[AXI_ADDR_W-1:7];
      out_base_q <= cfg_out_base[AXI_ADDR_W-1:7];
    end
  end

  always_ff @(posedge clk) begin
    if (wload_go) begin
      wgt_base_q <= cfg_wgt_base[AXI_ADDR_W-1:9];
    end
  end

  assign rowptr_base = {rowptr_base_q, 6'd0};
  assign colidx_base = {colidx_base_q, 5'd0};
  assign feat_base = {feat_base_q, 7'd0};
  assign out_base = {out_base_q, 7'd0};
  assign wgt_base = {wgt_base_q, 9'd0};

  // Layer and load sequencing. A layer of zero batches starts no unit and
  // reports done at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_start <= 1'b0;
      wload_start <= 1'b0;
      layer_busy <= 1'b0;
      wload_busy <= 1'b0;
      done_layer_toggle <= 1'b0;
      done_wload_toggle <= 1'b0;
    end else begin
      layer_start <= layer_go & ~layer_empty;
      wload_start <= wload_go;
      layer_busy <= (layer_go & ~layer_empty) | (layer_busy & ~layer_writes_done);
      wload_busy <= wload_go | (wload_busy & ~wload_done);
      done_layer_toggle <= done_layer_toggle ^ ((layer_go & layer_empty) | layer_writes_done);
      done_wload_toggle <= done_wload_toggle ^ wload_done;
    end
  end

  // AXI errors. cfg_regs samples the toggle every second core cycle, so it
  // flips at most every other cycle and errors in between are merged.
  assign error_flip = error_pending & ~error_recent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
      error_recent <= 1'b0;
      error_toggle <= 1'b0;
    end else begin
      error_pending <= read_axi_error | write_axi_error | (error_pending & ~error_flip);
      error_recent <= error_flip;
      error_toggle <= error_toggle ^ error_flip;
    end
  end

  // Write errors are merged like all errors and leave the toggle with them.
  // error_write changes only with a flip, so cfg_regs reads it with the
  // toggle in the same cfg_clk cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_error_pending <= 1'b0;
      error_write <= 1'b0;
    end else begin
      write_error_pending <= write_axi_error | (write_error_pending & ~error_flip);
      if (error_flip) begin
        error_write <= write_error_pending;
      end
    end
  end

endmodule
