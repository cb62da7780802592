// Aggregation engine of eight INT16 lanes. It holds one feature beat and, in
// the four cycles after a load, presents chunk j of it to bank j as the
// crossbar brings that bank round. Three cycles later the bank returns the old
// entry, the lanes add the chunk to it or keep the larger, and the result
// register drives the write back through the crossbar. On the first update of
// an entry in a batch the bank returns zero and the lanes add, which replaces it.
module agg_engine #(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         agg_mode,

  // Beat from the read port
  input  logic         load,
  input  logic         load_set,
  input  logic [5:0]   load_entry,
  input  logic         load_written,
  input  logic [255:0] load_data,

  // Cycle number modulo 4, one-hot
  input  logic [3:0]   phase,

  // Update request to the bank of this cycle
  output logic         request_valid,
  output logic         request_set,
  output logic [5:0]   request_entry,
  output logic         request_written,

  // Old entry of the update started three cycles ago, and its result
  input  logic [127:0] old_value,
  output logic [127:0] result
);

  localparam int LANES = 8;

  logic         beat_clk;
  logic         busy;
  logic [1:0]   beat_cycle;
  logic         beat_set;
  logic [5:0]   beat_entry;
  logic         beat_written;
  logic [255:0] beat_data;
  logic [63:0]  chunk;

  logic [63:0]  s1_chunk;
  logic [63:0]  s2_chunk;
  logic [63:0]  s3_chunk;
  logic         s1_written;
  logic         s2_written;
  logic         s3_max;
  logic [127:0] new_value;

  // Beat register
  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_set <= load_set;
    beat_entry <= load_entry;
    beat_written <= load_written;
    beat_data <= load_data;
  end

  // Busy for the four cycles after a load
  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (load)
      busy <= 1'b1;
    else if (beat_cycle == 2'd3)
      busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load)
      beat_cycle <= 2'd0;
    else
      beat_cycle <= beat_cycle + 2'd1;
  end

  assign request_valid = busy;
  assign request_set = beat_set;
  assign request_entry = beat_entry;
  assign request_written = beat_written;

  // Chunk of this cycle's bank, (cycle + ENGINE) mod 4
  always_comb begin
    chunk = '0;
    for (int bank = 0; bank < 4; bank++)
      chunk = chunk | ({64{phase[(bank - ENGINE) & 3]}} & beat_data[64*bank +: 64]);
  end

  // Chunk and mode, in step with the bank's read
  always_ff @(posedge clk) begin
    s1_chunk <= chunk;
    s2_chunk <= s1_chunk;
    s3_chunk <= s2_chunk;
    s1_written <= beat_written;
    s2_written <= s1_written;
    s3_max <= agg_mode & s2_written;
  end

  // Lanes. In max mode the adder forms old minus feature, and its sign picks
  // the larger. A first update runs as a sum with the zero of an unwritten entry.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] old_lane;
    logic [15:0] feature;
    logic [16:0] operand;
    logic [16:0] total;

    assign old_lane = old_value[16*lane +: 16];
    assign feature = {{8{s3_chunk[8*lane+7]}}, s3_chunk[8*lane +: 8]};
    assign operand = {feature[15], feature} ^ {17{s3_max}};
    assign total = {old_lane[15], old_lane} + operand + {16'd0, s3_max};
    assign new_value[16*lane +: 16] = s3_max ? (total[16] ? feature : old_lane) : total[15:0];
  end

  // Result register
  always_ff @(posedge clk) begin
    result <= new_value;
  end

endmodule
