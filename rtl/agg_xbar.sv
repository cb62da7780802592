// Crossbar between the four engines and the four banks. In cycle cy engine e
// meets bank (cy + e) mod 4, so the engines always address four different banks
// and no bank ever has to turn one away. Requests and, four cycles later, their
// results follow this rotation. The old entries come back in between, three
// cycles after their request, so an engine takes them from the bank it met
// three cycles before, which is the one it meets next.
module agg_xbar (
  input  logic              clk,
  input  logic              rst_n,
  output logic [3:0]        phase,

  // Engine side
  input  logic [3:0]        request_valid,
  input  logic [3:0]        request_set,
  input  logic [3:0][5:0]   request_entry,
  input  logic [3:0]        request_written,
  input  logic [3:0][127:0] engine_result,
  output logic [3:0][127:0] engine_old,

  // Bank side
  output logic [3:0]        chunk_valid,
  output logic [3:0]        chunk_set,
  output logic [3:0][5:0]   chunk_entry,
  output logic [3:0]        chunk_written,
  output logic [3:0][127:0] bank_result,
  input  logic [3:0][127:0] bank_old
);

  // Cycle number modulo 4, one-hot
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 4'b0001;
    else
      phase <= {phase[2:0], phase[3]};
  end

  // Bank b takes engine (b - cy) mod 4
  always_comb begin
    chunk_valid = '0;
    chunk_set = '0;
    chunk_entry = '0;
    chunk_written = '0;
    bank_result = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int engine = 0; engine < 4; engine++) begin
        chunk_valid[bank] = chunk_valid[bank] | (phase[(bank - engine) & 3] & request_valid[engine]);
        chunk_set[bank] = chunk_set[bank] | (phase[(bank - engine) & 3] & request_set[engine]);
        chunk_entry[bank] = chunk_entry[bank] | ({6{phase[(bank - engine) & 3]}} & request_entry[engine]);
        chunk_written[bank] = chunk_written[bank] | (phase[(bank - engine) & 3] & request_written[engine]);
        bank_result[bank] = bank_result[bank] | ({128{phase[(bank - engine) & 3]}} & engine_result[engine]);
      end
    end
  end

  // Engine e takes bank (cy + e + 1) mod 4, the one it met three cycles ago
  always_comb begin
    engine_old = '0;
    for (int engine = 0; engine < 4; engine++) begin
      for (int bank = 0; bank < 4; bank++) begin
        engine_old[engine] = engine_old[engine] | ({128{phase[(bank - engine - 1) & 3]}} & bank_old[bank]);
      end
    end
  end

endmodule
