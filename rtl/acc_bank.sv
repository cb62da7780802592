// Bank side of one accumulator bank's read-modify-write. An update that the
// crossbar presents in cycle t registers its read address, the macro samples it
// at the end of t+1 and the read register at the end of t+2. In t+3 the old
// entry, zero if unwritten, goes to the engine, and the engine's result is
// written from the crossbar at the end of t+4.
//
// A later update of the same entry presented in t+d samples the macro at the
// end of t+d+1. It sees the write only for d >= 4, reads X at d = 3 and the
// stale entry at d = 1 or 2, so updates 1 to 3 cycles apart would need
// forwarding from the result register and two history registers. The engine
// order (see read_port) keeps two updates of one entry at least four cycles
// apart in a bank, so every earlier write is visible and nothing is forwarded.
// The unit testbench checks that spacing.
module acc_bank (
  input  logic              clk,
  input  logic              rst_n,

  // Update from the crossbar
  input  logic              chunk_valid,
  input  logic              chunk_set,
  input  logic [5:0]        chunk_entry,
  input  logic              chunk_written,

  // Old entry to the engine, and its result
  output logic [127:0]      old_value,
  input  logic [127:0]      write_data,

  // Feeder read of this bank's pair
  input  logic              rd_valid,
  input  logic              rd_set,
  input  logic [5:0]        rd_entry,
  input  logic [1:0]        rd_select_next,
  output logic [127:0]      rd_word,

  // Register files of both sets
  output logic [1:0]        ram_read_enable,
  output logic [1:0][5:0]   ram_read_address,
  input  logic [1:0][127:0] ram_read_data,
  output logic [1:0]        ram_write_enable,
  output logic [5:0]        ram_write_address,
  output logic [127:0]      ram_write_data
);

  logic [1:0] chunk_hit;
  logic [1:0] rd_hit;

  logic       s1_valid;
  logic       s1_set;
  logic [5:0] s1_entry;
  logic       s1_written;
  logic       s2_valid;
  logic       s2_set;
  logic [5:0] s2_entry;
  logic       s2_written;
  logic       s3_valid;
  logic       s3_set;
  logic [5:0] s3_entry;
  logic [1:0] take_ram;
  logic [1:0] rd_select;

  // Read address. The feeder only reads a set that takes no updates, so the two never meet.
  assign chunk_hit[0] = chunk_valid & ~chunk_set;
  assign chunk_hit[1] = chunk_valid & chunk_set;
  assign rd_hit[0] = rd_valid & ~rd_set;
  assign rd_hit[1] = rd_valid & rd_set;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ram_read_enable <= 2'b00;
    else
      ram_read_enable <= chunk_hit | rd_hit;
  end

  always_ff @(posedge clk) begin
    ram_read_address[0] <= chunk_hit[0] ? chunk_entry : rd_entry;
    ram_read_address[1] <= chunk_hit[1] ? chunk_entry : rd_entry;
  end

  // Update control to the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= chunk_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_set <= chunk_set;
    s1_entry <= chunk_entry;
    s1_written <= chunk_written;
    s2_set <= s1_set;
    s2_entry <= s1_entry;
    s2_written <= s1_written;
    s3_set <= s2_set;
    s3_entry <= s2_entry;
    take_ram[0] <= s2_written & ~s2_set;
    take_ram[1] <= s2_written & s2_set;
  end

  // An unwritten entry reads as zero
  assign old_value = ({128{take_ram[0]}} & ram_read_data[0]) | ({128{take_ram[1]}} & ram_read_data[1]);

  // Write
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
  end

  assign ram_write_data = write_data;

  // Feeder read data, zero for the other pair and for unwritten entries
  always_ff @(posedge clk) begin
    if (!rst_n)
      rd_select <= 2'b00;
    else
      rd_select <= rd_select_next;
  end

  assign rd_word = ({128{rd_select[0]}} & ram_read_data[0]) | ({128{rd_select[1]}} & ram_read_data[1]);

endmodule
