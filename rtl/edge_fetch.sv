// Fetch of a layer's graph and features. For each batch of 16 nodes it reads the
// row pointers into a buffer, then the 32-byte words of column indices that they
// span into a queue, and walks the indices slot by slot to issue one 4-beat
// feature read per neighbor. The row pointers and indices of the next batch are
// read while the current batch's features are still being issued, so the walk
// runs on from one batch into the next. The unit also issues the weight image
// reads and follows each accumulator set from the first feature read of its
// batch to its release by the feeder, and starts the walk of a batch only
// about one read latency before the feeder releases the batch's set.
module edge_fetch
  import gae_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Layer
  input  logic                  layer_start,
  input  logic [15:0]           num_batches,
  input  logic [63:0]           rowptr_base,
  input  logic [63:0]           colidx_base,
  input  logic [63:0]           feat_base,

  // Weight load
  input  logic                  wload_start,
  input  logic [63:0]           wgt_base,

  // Read requests, address bits 63:5, from a register
  output logic                  req_valid,
  output logic [AXI_ID_W-1:0]   req_id,
  output logic [58:0]           req_address,
  output logic [3:0]            req_length,
  input  logic                  req_take,

  // Row pointer and index beats
  input  logic                  meta_valid,
  input  logic [AXI_DATA_W-1:0] meta_data,

  // Feature bursts whose last beat went to an engine in the cycle before
  input  logic                  burst_done,
  input  logic                  burst_set,

  // Read latency of the read port
  input  logic                  latency_valid,
  input  logic [7:0]            latency,

  // Accumulator sets
  input  logic                  set_release,
  input  logic                  release_set,
  input  logic                  feed_set,
  input  logic [10:0]           feed_items_left,
  output logic [1:0]            set_open,
  output logic [1:0]            set_ready
);

  // An index read returns behind the feature beats already outstanding, up to
  // 32 bursts of 4, so about 132 cycles after its address at 100 cycles of
  // latency. The five words queued ahead of it last 160 cycles of the walk.
  localparam int INDEX_DEPTH = 6;
  localparam int INDEX_BITS = $clog2(INDEX_DEPTH);

  // The last beat of a batch leaves the read buffer in cycle c and its
  // burst_done follows in c+1. Its engine presents the last chunk in cycle c+4,
  // and the macros take that write at the end of cycle c+8. set_ready rises in
  // cycle c+8, so a feeder read issued in that very cycle samples the macro one
  // edge after the write.
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

  // A batch's walk starts once the feeder has at most the read latency plus
  // this many items left before it releases the set. The first feature beat
  // then reaches the read buffer 7 cycles before the set opens.
  localparam logic [10:0] RELEASE_LEAD = 11'd12;

  logic                                req_load;
  logic                                request_clk;
  logic                                pick_valid;
  logic [AXI_ID_W-1:0]                 pick_id;
  logic [58:0]                         pick_address;
  logic [3:0]                          pick_length;
  logic                                take_second;
  logic                                take_pointer;
  logic                                take_index;
  logic                                take_feature;
  logic                                take_weight;

  // Row pointers
  logic [15:0]                         pointer_batch;
  logic                                pointer_more;
  logic                                pointer_request;
  logic                                pointer_second;
  logic                                pointer_pending;
  logic [2:0]                          pointer_skip;
  logic [1:0]                          pointer_beat;
  logic [57:0]                         pointer_address;
  logic                                pointer_arrival;
  logic [2:0]                          next_clk;
  logic [7:0][31:0]                    next_first;
  logic [7:0][31:0]                    next_second;
  logic [31:0]                         next_last;
  logic [16:0][31:0]                   next_word;
  logic                                next_full;
  logic                                next_index;

  // Indices
  logic                                index_arrival;
  logic [INDEX_DEPTH-1:0]              index_clk;
  logic [INDEX_DEPTH-1:0][255:0]       index_beat;
  logic [INDEX_BITS-1:0]               index_write;
  logic [INDEX_BITS-1:0]               index_read;
  logic [2:0]                          index_count;
  logic [2:0]                          index_credit;
  logic [2:0]                          index_inflight;
  logic [29:0]                         index_word;
  logic [29:0]                         index_end;
  logic                                index_busy;
  logic [29:0]                         index_next;
  logic                                index_request;
  logic                                index_take_over;
  logic                                index_pop;
  logic [58:0]                         index_address;

  // Walk
  logic                                walk_set;
  logic                                walk_active;
  logic                                walk_start;
  logic                                walk_end;
  logic                                slot_done;
  logic                                slot_next;
  logic                                end_clk;
  logic [15:0][31:0]                   slot_end;
  logic [31:0]                         position;
  logic [3:0]                          slot;
  logic                                position_used;
  logic                                stage_load;
  logic                                stage_clk;
  logic                                stage_valid;
  logic [31:0]                         stage_node;
  logic                                stage_set;
  logic [3:0]                          stage_slot;
  logic [56:0]                         feature_address;

  // Weights
  logic                                weight_active;
  logic [4:0]                          weight_burst;
  logic [54:0]                         weight_address;

  // Sets
  logic [5:0]                          bursts_total;
  logic [1:0][5:0]                     bursts_set;
  logic [1:0]                          set_issuing;
  logic [1:0]                          set_issued;
  logic [1:0]                          set_idle;
  logic [1:0]                          received;
  logic [1:0][2:0]                     drain;
  logic                                latency_known;
  logic [10:0]                         release_lead;
  logic [10:0]                         latency_lead;
  logic                                release_near;
  logic [1:0]                          release_due;

  // Row pointer reads: two beats at 64b and one at 64b + 64
  assign pointer_request = pointer_more & ~pointer_pending & ~next_full & ~next_index;
  assign pointer_address = rowptr_base[63:6] + {42'd0, pointer_batch} + {57'd0, pointer_second};

  // Index beats issued before the row pointers arrive first
  assign pointer_arrival = meta_valid & pointer_pending & (pointer_skip == 3'd0);
  assign index_arrival = meta_valid & ~pointer_arrival;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_batch <= 16'd0;
      pointer_more <= 1'b0;
      pointer_second <= 1'b0;
      pointer_pending <= 1'b0;
      pointer_skip <= 3'd0;
      pointer_beat <= 2'd0;
    end else begin
      if (layer_start)
        pointer_batch <= 16'd0;
      else if (take_second)
        pointer_batch <= pointer_batch + 16'd1;

      // A flag rather than a compare in the request select, which is timing critical
      if (layer_start)
        pointer_more <= (num_batches != 16'd0);
      else if (take_second)
        pointer_more <= (pointer_batch + 16'd1 != num_batches);

      if (take_pointer)
        pointer_second <= 1'b1;
      else if (take_second)
        pointer_second <= 1'b0;

      if (take_pointer)
        pointer_pending <= 1'b1;
      else if (pointer_arrival && (pointer_beat == 2'd2))
        pointer_pending <= 1'b0;

      if (take_pointer)
        pointer_skip <= index_inflight - {2'd0, index_arrival};
      else if (index_arrival && pointer_pending)
        pointer_skip <= pointer_skip - 3'd1;

      if (take_pointer)
        pointer_beat <= 2'd0;
      else if (pointer_arrival)
        pointer_beat <= pointer_beat + 2'd1;
    end
  end

  // Row pointers of the next batch: word 0 is the first index, word k + 1 the end of slot k
  for (genvar part = 0; part < 3; part++) begin : g_next
    clock_gate u_next_gate (
      .clk        (clk),
      .enable     (pointer_arrival & (pointer_beat == 2'(part))),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gclk       (next_clk[part])
    );
  end

  always_ff @(posedge next_clk[0]) begin
    next_first <= meta_data;
  end

  always_ff @(posedge next_clk[1]) begin
    next_second <= meta_data;
  end

  always_ff @(posedge next_clk[2]) begin
    next_last <= meta_data[31:0];
  end

  assign next_word = {next_last, next_second, next_first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= 1'b0;
      next_index <= 1'b0;
    end else begin
      if (pointer_arrival && (pointer_beat == 2'd2))
        next_full <= 1'b1;
      else if (walk_start)
        next_full <= 1'b0;

      if (pointer_arrival && (pointer_beat == 2'd2))
        next_index <= 1'b1;
      else if (index_take_over)
        next_index <= 1'b0;
    end
  end

  // Index reads, one word at a time while the queue has room
  assign index_request = index_busy & (index_credit != 3'd0);
  assign index_take_over = next_index & ~index_busy;
  assign index_address = colidx_base[63:5] + {29'd0, index_word};
  assign index_next = index_word + 30'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_busy <= 1'b0;
    end else if (index_take_over) begin
      index_busy <= (next_word[16] != next_word[0]);
    end else if (take_index) begin
      index_busy <= (index_next != index_end);
    end
  end

  always_ff @(posedge clk) begin
    if (index_take_over) begin
      index_word <= {1'b0, next_word[0][31:3]};
      index_end <= {1'b0, next_word[16][31:3]} + {29'd0, (next_word[16][2:0] != 3'd0)};
    end else if (take_index) begin
      index_word <= index_next;
    end
  end

  // Index queue
  for (genvar entry = 0; entry < INDEX_DEPTH; entry++) begin : g_index
    clock_gate u_index_gate (
      .clk        (clk),
      .enable     (index_arrival & (index_write == INDEX_BITS'(entry))),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gclk       (index_clk[entry])
    );

    logic [255:0] beat;

    always_ff @(posedge index_clk[entry]) begin
      beat <= meta_data;
    end

    assign index_beat[entry] = beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_write <= '0;
      index_read <= '0;
      index_count <= 3'd0;
      index_credit <= 3'(INDEX_DEPTH);
      index_inflight <= 3'd0;
    end else begin
      if (index_arrival)
        index_write <= (index_write == INDEX_BITS'(INDEX_DEPTH - 1)) ? '0 : index_write + 1'b1;
      if (index_pop)
        index_read <= (index_read == INDEX_BITS'(INDEX_DEPTH - 1)) ? '0 : index_read + 1'b1;
      index_count <= index_count + {2'd0, index_arrival} - {2'd0, index_pop};
      index_credit <= index_credit - {2'd0, take_index} + {2'd0, index_pop};
      index_inflight <= index_inflight + {2'd0, take_index} - {2'd0, index_arrival};
    end
  end

  // Walk of the current batch
  assign walk_start = ~walk_active & next_full & set_idle[walk_set] & release_due[walk_set];
  assign slot_done = (position == slot_end[0]);
  assign slot_next = walk_active & slot_done & (slot != 4'd15);
  assign walk_end = walk_active & slot_done & (slot == 4'd15);
  assign stage_load = walk_active & ~slot_done & (index_count != 3'd0) & (~stage_valid | take_feature) & (bursts_total != 6'd32);

  // A word is dropped after its last index, or at the end of the batch when the batch ends inside it
  assign index_pop = (stage_load & (position[2:0] == 3'd7)) | (walk_end & position_used & (position[2:0] != 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_set <= 1'b0;
    end else begin
      if (walk_start)
        walk_active <= 1'b1;
      else if (walk_end)
        walk_active <= 1'b0;

      if (layer_start)
        walk_set <= 1'b0;
      else if (walk_end)
        walk_set <= ~walk_set;
    end
  end

  // Slot ends shift down as slots finish, so slot_end[0] is always the current
  // one. The top word reloads from the buffer on every shift, which may by then
  // hold the next batch, but it cannot reach slot_end[0] within 15 shifts.
  clock_gate u_end_gate (
    .clk        (clk),
    .enable     (walk_start | slot_next),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (end_clk)
  );

  always_ff @(posedge end_clk) begin
    if (walk_start)
      slot_end[14:0] <= next_word[15:1];
    else
      slot_end[14:0] <= slot_end[15:1];
    slot_end[15] <= next_word[16];
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      position <= next_word[0];
      slot <= 4'd0;
      position_used <= 1'b0;
    end else begin
      if (stage_load)
        position <= position + 32'd1;
      if (slot_next)
        slot <= slot + 4'd1;
      if (stage_load)
        position_used <= 1'b1;
    end
  end

  // Feature read waiting for the read port
  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_load),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_node <= index_beat[index_read][32*position[2:0] +: 32];
    stage_set <= walk_set;
    stage_slot <= slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else if (stage_load)
      stage_valid <= 1'b1;
    else if (take_feature)
      stage_valid <= 1'b0;
  end

  assign feature_address = feat_base[63:7] + {25'd0, stage_node};

  // Weight image: 32 bursts of 16 beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_active <= 1'b0;
      weight_burst <= 5'd0;
    end else if (wload_start) begin
      weight_active <= 1'b1;
      weight_burst <= 5'd0;
    end else if (take_weight) begin
      weight_burst <= weight_burst + 5'd1;
      if (weight_burst == 5'd31)
        weight_active <= 1'b0;
    end
  end

  assign weight_address = wgt_base[63:9] + {50'd0, weight_burst};

  // Request select, row pointers and indices first. A request counts as taken
  // when it enters the request register.
  assign req_load = ~req_valid | req_take;

  always_comb begin
    pick_valid = 1'b1;
    pick_id = ARID_META;
    pick_address = {pointer_address, 1'b0};
    pick_length = 4'd0;
    take_second = 1'b0;
    take_pointer = 1'b0;
    take_index = 1'b0;
    take_feature = 1'b0;
    take_weight = 1'b0;
    if (pointer_second) begin
      take_second = req_load;
    end else if (pointer_request) begin
      pick_length = 4'd1;
      take_pointer = req_load;
    end else if (index_request) begin
      pick_address = index_address;
      take_index = req_load;
    end else if (stage_valid) begin
      pick_id = {1'b0, stage_set, stage_slot};
      pick_address = {feature_address, 2'd0};
      pick_length = 4'd3;
      take_feature = req_load;
    end else if (weight_active) begin
      pick_id = ARID_WEIGHTS;
      pick_address = {weight_address, 4'd0};
      pick_length = 4'd15;
      take_weight = req_load;
    end else begin
      pick_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_valid <= 1'b0;
    else if (req_load)
      req_valid <= pick_valid;
  end

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (req_load),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_id <= pick_id;
    req_address <= pick_address;
    req_length <= pick_length;
  end

  // Feature bursts outstanding, counted from the walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_total <= 6'd0;
      bursts_set <= '0;
    end else begin
      bursts_total <= bursts_total + {5'd0, stage_load} - {5'd0, burst_done};
      for (int set = 0; set < 2; set++) begin
        bursts_set[set] <= bursts_set[set] + {5'd0, stage_load & (walk_set == 1'(set))} - {5'd0, burst_done & (burst_set == 1'(set))};
      end
    end
  end

  // Release timing. A batch's feature reads wait until the feeder is within
  // the read latency of releasing the batch's set. Beats that arrive earlier
  // block the read buffer and, with interleaved read data, the last beats of
  // the batch before, which the feeder needs next. The latency is the least
  // seen in the layer, and before the first one the walk does not wait.
  assign latency_lead = {3'd0, latency} + RELEASE_LEAD;
  assign release_near = ~latency_known | (feed_items_left <= release_lead);

  always_ff @(posedge clk) begin
    if (!rst_n || layer_start)
      latency_known <= 1'b0;
    else if (latency_valid)
      latency_known <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (latency_valid && (!latency_known || (latency_lead < release_lead)))
      release_lead <= latency_lead;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_due <= 2'b00;
    end else begin
      for (int set = 0; set < 2; set++)
        release_due[set] <= set_open[set] | (release_near & (feed_set == 1'(set)));
    end
  end

  // Set life: issuing, issued, received and draining, ready for the feeder, released
  assign set_idle = ~set_issuing & ~set_issued;
  assign received = set_issued & set_open & {(bursts_set[1] == 6'd0), (bursts_set[0] == 6'd0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_issuing <= 2'b00;
      set_issued <= 2'b00;
      set_open <= 2'b11;
      set_ready <= 2'b00;
      drain <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (walk_start && (walk_set == 1'(set)))
          set_issuing[set] <= 1'b1;
        else if (walk_end && (walk_set == 1'(set)))
          set_issuing[set] <= 1'b0;

        if (walk_end && (walk_set == 1'(set)))
          set_issued[set] <= 1'b1;
        else if (received[set])
          set_issued[set] <= 1'b0;

        if (received[set])
          set_open[set] <= 1'b0;
        else if (set_release && (release_set == 1'(set)))
          set_open[set] <= 1'b1;

        if (received[set])
          drain[set] <= DRAIN_CYCLES;
        else if (drain[set] != 3'd0)
          drain[set] <= drain[set] - 3'd1;

        if (drain[set] == 3'd1)
          set_ready[set] <= 1'b1;
        else if (set_release && (release_set == 1'(set)))
          set_ready[set] <= 1'b0;
      end
    end
  end

endmodule
