// Result words of the tile's own, waiting for a free slot on the chain
module tile_result_fifo
  import gae_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [RES_W-1:0]   push_data,
  input  logic               pop,
  output logic               empty,
  output logic [RES_W-1:0]   head
);

  localparam int PTR_W = 3;

  logic [RES_W-1:0] storage [RESULT_FIFO_DEPTH];
  logic [RESULT_FIFO_DEPTH-1:0] storage_gclk;
  logic [PTR_W:0] write_ptr;
  logic [PTR_W:0] read_ptr;
  logic full;

  assign empty = write_ptr == read_ptr;
  assign full = (write_ptr[PTR_W] != read_ptr[PTR_W]) && (write_ptr[PTR_W-1:0] == read_ptr[PTR_W-1:0]);
  assign head = storage[read_ptr[PTR_W-1:0]];

  // Storage
  for (genvar e = 0; e < RESULT_FIFO_DEPTH; e++) begin : g_entry
    logic [RES_W-1:0] word_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && (write_ptr[PTR_W-1:0] == PTR_W'(e))),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gclk       (storage_gclk[e])
    );

    always_ff @(posedge storage_gclk[e]) begin
      word_q <= push_data;
    end

    assign storage[e] = word_q;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_ptr <= '0;
    else if (push)
      write_ptr <= write_ptr + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_ptr <= '0;
    else if (pop)
      read_ptr <= read_ptr + 1'b1;
  end

  // A push into a full FIFO is lost unless the head leaves in the same cycle
  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(push && full && !pop));

  a_no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pop && empty));

endmodule
