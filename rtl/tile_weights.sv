// Double-buffered weights of one tile. Each column copies its own word of the
// weight chain into a shadow register as the word passes, and the first item
// of a block moves both shadows into the active registers that the products
// read. A shadow load and a swap may meet on one edge, and the active
// registers then take the old shadow.
module tile_weights
  import gae_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [POS_W-1:0]              pos,
  input  logic                          wgt_valid,
  input  logic [3:0]                    wgt_index,
  input  logic [ACT_W-1:0]              wgt_data,
  input  logic                          swap,
  output logic [PE_COLS-1:0][ACT_W-1:0] active
);

  logic [PE_COLS-1:0][ACT_W-1:0] shadow;
  logic [PE_COLS-1:0] shadow_gclk;
  logic active_gclk;

  // Shadow words 2*pos and 2*pos+1
  for (genvar c = 0; c < PE_COLS; c++) begin : g_shadow
    logic load;
    logic [ACT_W-1:0] word_q;

    assign load = wgt_valid && (wgt_index == 4'(PE_COLS * pos + c));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .rst_n      (rst_n),
      .gclk       (shadow_gclk[c])
    );

    always_ff @(posedge shadow_gclk[c]) begin
      word_q <= wgt_data;
    end

    assign shadow[c] = word_q;
  end

  // Active words
  clock_gate u_active_gate (
    .clk        (clk),
    .enable     (swap),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (active_gclk)
  );

  always_ff @(posedge active_gclk) begin
    active <= shadow;
  end

endmodule
