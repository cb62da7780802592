// AXI4-Lite register file and interrupt, in the cfg_clk domain. It serves one
// write and one read at a time, turns an accepted CTRL write into a flip of
// cmd_toggle for layer_ctrl and raises IRQ_STATUS bits from the toggles that
// come back from the core. The two clocks are timed as one system, so the
// core's levels and toggles are used directly. They hold for at least two
// core cycles, so none is missed between cfg_clk edges.
module cfg_regs
  import gae_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // AXI4-Lite subordinate
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [7:0]            s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [7:0]            s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  irq,

  // Commands and configuration towards layer_ctrl
  output logic                  cmd_toggle,
  output logic                  cmd_layer,
  output logic                  cfg_in_reset,
  output logic                  agg_mode,
  output logic [3:0]            feed_shift,
  output logic [SHIFT_W-1:0]    tile_shift,
  output logic [15:0]           num_batches,
  output logic [AXI_ADDR_W-1:0] rowptr_base,
  output logic [AXI_ADDR_W-1:0] colidx_base,
  output logic [AXI_ADDR_W-1:0] feat_base,
  output logic [AXI_ADDR_W-1:0] out_base,
  output logic [AXI_ADDR_W-1:0] wgt_base,

  // Status and events from layer_ctrl
  input  logic                  layer_busy,
  input  logic                  wload_busy,
  input  logic                  core_in_reset,
  input  logic                  done_layer_toggle,
  input  logic                  done_wload_toggle,
  input  logic                  error_toggle,
  input  logic                  error_write
);

  // Word addresses
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CTRL = 6'h01;
  localparam logic [5:0] REG_STATUS = 6'h02;
  localparam logic [5:0] REG_IRQ_STATUS = 6'h03;
  localparam logic [5:0] REG_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] REG_LAYER_CFG = 6'h05;
  localparam logic [5:0] REG_NUM_BATCHES = 6'h06;
  localparam logic [5:0] REG_ROWPTR_LO = 6'h08;
  localparam logic [5:0] REG_ROWPTR_HI = 6'h09;
  localparam logic [5:0] REG_COLIDX_LO = 6'h0A;
  localparam logic [5:0] REG_COLIDX_HI = 6'h0B;
  localparam logic [5:0] REG_FEAT_LO = 6'h0C;
  localparam logic [5:0] REG_FEAT_HI = 6'h0D;
  localparam logic [5:0] REG_OUT_LO = 6'h0E;
  localparam logic [5:0] REG_OUT_HI = 6'h0F;
  localparam logic [5:0] REG_WGT_LO = 6'h10;
  localparam logic [5:0] REG_WGT_HI = 6'h11;

  localparam logic [31:0] ID_VALUE = 32'h4D47_4145;

  logic        aw_held;
  logic        w_held;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        aw_fire;
  logic        w_fire;
  logic        write_go;
  logic [5:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [31:0] write_mask;

  logic        ar_fire;
  logic        rvalid_next;
  logic        read_go;
  logic [5:0]  read_addr;
  logic [31:0] read_word;

  logic        done_layer_last;
  logic        done_wload_last;
  logic        error_last;
  logic        done_layer_change;
  logic        done_wload_change;
  logic        error_change;

  logic        layer_pending;
  logic        wload_pending;
  logic        layer_busy_status;
  logic        wload_busy_status;
  logic        ctrl_write;
  logic        cmd_single;
  logic        cmd_blocked;
  logic        cmd_accept;
  logic        cmd_drop;

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;

  logic [31:6] rowptr_lo;
  logic [31:0] rowptr_hi;
  logic [31:5] colidx_lo;
  logic [31:0] colidx_hi;
  logic [31:7] feat_lo;
  logic [31:0] feat_hi;
  logic [31:7] out_lo;
  logic [31:0] out_hi;
  logic [31:9] wgt_lo;
  logic [31:0] wgt_hi;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;
  assign cfg_in_reset = ~rst_n;

  // Write channel
  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign write_go = aw_held & w_held;
  assign aw_held_next = aw_fire | (aw_held & ~write_go);
  assign w_held_next = w_fire | (w_held & ~write_go);
  assign bvalid_next = write_go | (s_axil_bvalid & ~s_axil_bready);

  // The ready flops stay low through the synchronized reset and rise in the
  // first cycle after it, so no handshake is taken while the flops are held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axil_bvalid <= bvalid_next;
      s_axil_awready <= ~aw_held_next & ~bvalid_next;
      s_axil_wready <= ~w_held_next & ~bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      write_addr <= s_axil_awaddr[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (w_fire) begin
      write_data <= s_axil_wdata;
      write_strb <= s_axil_wstrb;
    end
  end

  assign write_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  // Read channel
  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign rvalid_next = read_go | (s_axil_rvalid & ~s_axil_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_go <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      read_go <= ar_fire;
      s_axil_rvalid <= rvalid_next;
      s_axil_arready <= ~ar_fire & ~rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_fire) begin
      read_addr <= s_axil_araddr[7:2];
    end
  end

  always_comb begin
    read_word = 32'd0;
    case (read_addr)
      REG_ID:          read_word = ID_VALUE;
      REG_STATUS:      read_word = {29'd0, core_in_reset, wload_busy_status, layer_busy_status};
      REG_IRQ_STATUS:  read_word = {27'd0, irq_status};
      REG_IRQ_ENABLE:  read_word = {27'd0, irq_enable};
      REG_LAYER_CFG:   read_word = {11'd0, tile_shift, 4'd0, feed_shift, 7'd0, agg_mode};
      REG_NUM_BATCHES: read_word = {16'd0, num_batches};
      REG_ROWPTR_LO:   read_word = rowptr_base[31:0];
      REG_ROWPTR_HI:   read_word = rowptr_base[63:32];
      REG_COLIDX_LO:   read_word = colidx_base[31:0];
      REG_COLIDX_HI:   read_word = colidx_base[63:32];
      REG_FEAT_LO:     read_word = feat_base[31:0];
      REG_FEAT_HI:     read_word = feat_base[63:32];
      REG_OUT_LO:      read_word = out_base[31:0];
      REG_OUT_HI:      read_word = out_base[63:32];
      REG_WGT_LO:      read_word = wgt_base[31:0];
      REG_WGT_HI:      read_word = wgt_base[63:32];
      default:         read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      s_axil_rdata <= read_word;
    end
  end

  // Core events. The last-value copies have no reset and follow the core
  // through a cfg reset, so what completes during it raises no event after.
  always_ff @(posedge clk) begin
    done_layer_last <= done_layer_toggle;
    done_wload_last <= done_wload_toggle;
    error_last <= error_toggle;
  end

  assign done_layer_change = done_layer_toggle ^ done_layer_last;
  assign done_wload_change = done_wload_toggle ^ done_wload_last;
  assign error_change = error_toggle ^ error_last;

  // Command decision
  assign layer_busy_status = layer_pending | layer_busy;
  assign wload_busy_status = wload_pending | wload_busy;
  assign ctrl_write = write_go & (write_addr == REG_CTRL) & write_strb[0];
  assign cmd_single = write_data[0] ^ write_data[1];
  assign cmd_blocked = layer_busy_status | wload_busy_status | core_in_reset;
  assign cmd_accept = ctrl_write & cmd_single & ~cmd_blocked;
  assign cmd_drop = ctrl_write & (write_data[0] | write_data[1]) & ~cmd_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_toggle <= 1'b0;
    end else begin
      cmd_toggle <= cmd_toggle ^ cmd_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_accept) begin
      cmd_layer <= write_data[0];
    end
  end

  // Pending flags cover the time until the core's busy level is seen here.
  // They also hold while that level is high, so a busy bit falls in the cycle
  // its done bit is set even when a cfg reset cleared the flag mid-command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_pending <= 1'b0;
      wload_pending <= 1'b0;
    end else begin
      layer_pending <= (cmd_accept & write_data[0]) | ((layer_pending | layer_busy) & ~done_layer_change & ~core_in_reset);
      wload_pending <= (cmd_accept & write_data[1]) | ((wload_pending | wload_busy) & ~done_wload_change & ~core_in_reset);
    end
  end

  // Interrupts
  assign irq_set[0] = done_layer_change & ~core_in_reset;
  assign irq_set[1] = done_wload_change & ~core_in_reset;
  assign irq_set[2] = error_change & ~core_in_reset;
  assign irq_set[3] = cmd_drop;
  assign irq_set[4] = error_change & error_write & ~core_in_reset;
  assign irq_clear = (write_go & (write_addr == REG_IRQ_STATUS) & write_strb[0]) ? write_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_set | (irq_status & ~irq_clear);
      irq <= |(irq_status & irq_enable);
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 5'd0;
      agg_mode <= 1'b0;
      feed_shift <= 4'd0;
      tile_shift <= '0;
      num_batches <= 16'd0;
    end else begin
      if (write_go && write_addr == REG_IRQ_ENABLE) begin
        irq_enable <= (irq_enable & ~write_mask[4:0]) | (write_data[4:0] & write_mask[4:0]);
      end
      if (write_go && write_addr == REG_LAYER_CFG) begin
        agg_mode <= (agg_mode & ~write_mask[0]) | (write_data[0] & write_mask[0]);
        feed_shift <= (feed_shift & ~write_mask[11:8]) | (write_data[11:8] & write_mask[11:8]);
        tile_shift <= (tile_shift & ~write_mask[20:16]) | (write_data[20:16] & write_mask[20:16]);
      end
      if (write_go && write_addr == REG_NUM_BATCHES) begin
        num_batches <= (num_batches & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
    end
  end

  // Base addresses keep only the bits above their alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rowptr_lo <= '0;
      rowptr_hi <= '0;
      colidx_lo <= '0;
      colidx_hi <= '0;
      feat_lo <= '0;
      feat_hi <= '0;
      out_lo <= '0;
      out_hi <= '0;
      wgt_lo <= '0;
      wgt_hi <= '0;
    end else begin
      if (write_go && write_addr == REG_ROWPTR_LO) begin
        rowptr_lo <= (rowptr_lo & ~write_mask[31:6]) | (write_data[31:6] & write_mask[31:6]);
      end
      if (write_go && write_addr == REG_ROWPTR_HI) begin
        rowptr_hi <= (rowptr_hi & ~write_mask) | (write_data & write_mask);
      end
      if (write_go && write_addr == REG_COLIDX_LO) begin
        colidx_lo <= (colidx_lo & ~write_mask[31:5]) | (write_data[31:5] & write_mask[31:5]);
      end
      if (write_go && write_addr == REG_COLIDX_HI) begin
        colidx_hi <= (colidx_hi & ~write_mask) | (write_data & write_mask);
      end
      if (write_go && write_addr == REG_FEAT_LO) begin
        feat_lo <= (feat_lo & ~write_mask[31:7]) | (write_data[31:7] & write_mask[31:7]);
      end
      if (write_go && write_addr == REG_FEAT_HI) begin
        feat_hi <= (feat_hi & ~write_mask) | (write_data & write_mask);
      end
      if (write_go && write_addr == REG_OUT_LO) begin
        out_lo <= (out_lo & ~write_mask[31:7]) | (write_data[31:7] & write_mask[31:7]);
      end
      if (write_go && write_addr == REG_OUT_HI) begin
        out_hi <= (out_hi & ~write_mask) | (write_data & write_mask);
      end
      if (write_go && write_addr == REG_WGT_LO) begin
        wgt_lo <= (wgt_lo & ~write_mask[31:9]) | (write_data[31:9] & write_mask[31:9]);
      end
      if (write_go && write_addr == REG_WGT_HI) begin
        wgt_hi <= (wgt_hi & ~write_mask) | (write_data & write_mask);
      end
    end
  end

  assign rowptr_base = {rowptr_hi, rowptr_lo, 6'd0};
  assign colidx_base = {colidx_hi, colidx_lo, 5'd0};
  assign feat_base = {feat_hi, feat_lo, 7'd0};
  assign out_base = {out_hi, out_lo, 7'd0};
  assign wgt_base = {wgt_hi, wgt_lo, 9'd0};

endmodule
