// Written bits of both accumulator sets, one per entry and shared by the four
// banks, because every beat updates the same entry in all of them. A beat looks
// up its bit as it is handed to an engine, and its chunks carry the result, so
// the first beat of an entry in a batch replaces the stale value in every bank.
// The next beat of that entry comes four feature beats later at the earliest
// and finds the bit set. Feeder reads of unwritten entries give zero.
module acc_control (
  input  logic            clk,
  input  logic            rst_n,

  // Feature beat handed to an engine
  input  logic            beat_valid,
  input  logic            beat_set,
  input  logic [5:0]      beat_entry,
  output logic            beat_written,

  // Feeder read
  input  logic            rd_valid,
  input  logic            rd_set,
  input  logic            rd_pair,
  input  logic [5:0]      rd_entry,

  // Set release
  input  logic            clear_valid,
  input  logic            clear_set,

  // Feeder read data select, per pair and set, one cycle before the data is due
  output logic [1:0][1:0] rd_select_next
);

  logic [1:0][63:0] written;
  logic             rd_written;
  logic [1:0][1:0]  rd_hit;
  logic [1:0][1:0]  rd_lookup;

  assign beat_written = written[beat_set][beat_entry];
  assign rd_written = written[rd_set][rd_entry];

  // A beat cannot meet the release of its own set, which opens the set only a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      if (beat_valid)
        written[beat_set][beat_entry] <= 1'b1;
      if (clear_valid)
        written[clear_set] <= '0;
    end
  end

  // Feeder reads look up the written bits in the request cycle, so that a
  // release in that same cycle cannot clear them first
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int set = 0; set < 2; set++) begin
        rd_hit[pair][set] = rd_valid & rd_written & (rd_pair == 1'(pair)) & (rd_set == 1'(set));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_lookup <= '0;
      rd_select_next <= '0;
    end else begin
      rd_lookup <= rd_hit;
      rd_select_next <= rd_lookup;
    end
  end

endmodule
