// Control of the four accumulator banks, which take the chunks of a feature beat
// in the same cycle and at the same entry, so one pipeline up to stage 2 and one
// set of written bits serve them all. A beat addresses the macro read in stage 1,
// meets the registered read data in stage 3 and is written from register W, so
// its write lands three edges after its read. Beats of one entry are four beats of
// one ID apart and hence at least four cycles apart, which puts every read after
// the last write to its entry, so no forwarding is needed. The written bits make
// the first beat of an entry in a batch replace the stale value and let the
// feeder read unwritten entries as zero.
module acc_control (
  input  logic            clk,
  input  logic            rst_n,

  // Feature beat
  input  logic            beat_valid,
  input  logic            beat_set,
  input  logic [5:0]      beat_entry,

  // Feeder read
  input  logic            rd_valid,
  input  logic            rd_set,
  input  logic            rd_pair,
  input  logic [5:0]      rd_entry,

  // Set release
  input  logic            clear_valid,
  input  logic            clear_set,

  // Stage 2, to the banks
  output logic            s2_valid,
  output logic            s2_set,
  output logic [5:0]      s2_entry,
  output logic            s2_written,

  // Feeder read data select, per pair and set, one cycle before the data is due
  output logic [1:0][1:0] rd_select_next
);

  logic [1:0][63:0]      written;

  logic                  s1_valid;
  logic                  s1_set;
  logic [5:0]            s1_entry;
  logic                  s1_written;

  logic                  rd_written;
  logic [1:0][1:0]       rd_hit;
  logic [1:0][1:0]       rd_lookup;

  // Stage 1
  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    s1_set <= beat_set;
    s1_entry <= beat_entry;
  end

  // Written bits, set in stage 1 so that every later beat sees them
  assign s1_written = written[s1_set][s1_entry];
  assign rd_written = written[rd_set][rd_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      if (s1_valid)
        written[s1_set][s1_entry] <= 1'b1;
      if (clear_valid)
        written[clear_set] <= '0;
    end
  end

  // Stage 2, while the macros read
  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_set <= s1_set;
    s2_entry <= s1_entry;
    s2_written <= s1_written;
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
