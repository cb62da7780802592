// Data path of one accumulator bank: the read and write registers of its
// register files in both sets, the feature chunk on its way to stage 3, and the
// 8-lane sum or max. Stages 1 and 2 of the control come from acc_control, and
// the bank keeps its own copy of stage 3 to limit the fanout of the selects.
module acc_bank (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              agg_mode,

  // Chunk of the feature beat, and its entry
  input  logic              beat_valid,
  input  logic              beat_set,
  input  logic [5:0]        beat_entry,
  input  logic [63:0]       beat_chunk,

  // Feeder read of this bank's pair
  input  logic              rd_valid,
  input  logic              rd_set,
  input  logic [5:0]        rd_entry,
  input  logic [1:0]        rd_select_next,
  output logic [127:0]      rd_word,

  // Stage 2 control
  input  logic              s2_valid,
  input  logic              s2_set,
  input  logic [5:0]        s2_entry,
  input  logic              s2_written,

  // Register files of both sets
  output logic [1:0]        ram_read_enable,
  output logic [1:0][5:0]   ram_read_address,
  input  logic [1:0][127:0] ram_read_data,
  output logic [1:0]        ram_write_enable,
  output logic [5:0]        ram_write_address,
  output logic [127:0]      ram_write_data
);

  localparam int LANES = 8;

  logic [1:0]   beat_hit;
  logic [1:0]   rd_hit;
  logic [63:0]  s1_chunk;
  logic [63:0]  s2_chunk;
  logic [63:0]  s3_chunk;
  logic         s3_valid;
  logic         s3_set;
  logic [5:0]   s3_entry;
  logic         s3_max;
  logic [1:0]   take_ram;
  logic [1:0]   rd_select;
  logic [127:0] old_value;
  logic [127:0] new_value;

  // Read registers. The feeder only reads a set that takes no beats, so the two never meet.
  assign beat_hit[0] = beat_valid & ~beat_set;
  assign beat_hit[1] = beat_valid & beat_set;
  assign rd_hit[0] = rd_valid & ~rd_set;
  assign rd_hit[1] = rd_valid & rd_set;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ram_read_enable <= 2'b00;
    else
      ram_read_enable <= beat_hit | rd_hit;
  end

  always_ff @(posedge clk) begin
    ram_read_address[0] <= beat_hit[0] ? beat_entry : rd_entry;
    ram_read_address[1] <= beat_hit[1] ? beat_entry : rd_entry;
  end

  // Chunk to stage 3
  always_ff @(posedge clk) begin
    s1_chunk <= beat_chunk;
    s2_chunk <= s1_chunk;
    s3_chunk <= s2_chunk;
  end

  // Stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      rd_select <= 2'b00;
    end else begin
      s3_valid <= s2_valid;
      rd_select <= rd_select_next;
    end
  end

  always_ff @(posedge clk) begin
    s3_set <= s2_set;
    s3_entry <= s2_entry;
    s3_max <= agg_mode & s2_written;
    take_ram[0] <= s2_written & ~s2_set;
    take_ram[1] <= s2_written & s2_set;
  end

  // An unwritten entry reads as zero
  assign old_value = ({128{take_ram[0]}} & ram_read_data[0]) | ({128{take_ram[1]}} & ram_read_data[1]);

  // Sum or max per lane. In max mode the adder forms old minus feature, and its
  // sign picks the larger. A first write runs as a sum with zero.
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

  // Write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_write_enable <= 2'b00;
    end else begin
      ram_write_enable[0] <= s3_valid & ~s3_set;
      ram_write_enable[1] <= s3_valid & s3_set;
    end
  end

  always_ff @(posedge clk) begin
    ram_write_address <= s3_entry;
    ram_write_data <= new_value;
  end

  // Feeder read data, zero for the other pair and for unwritten entries
  assign rd_word = ({128{rd_select[0]}} & ram_read_data[0]) | ({128{rd_select[1]}} & ram_read_data[1]);

endmodule
