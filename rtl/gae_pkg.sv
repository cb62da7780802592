package gae_pkg;

  // Array geometry
  localparam int PE_ROWS = 16;
  localparam int PE_COLS = 2;
  localparam int NUM_TILES = 8;
  localparam int FEATURES = 128;
  localparam int BATCH_NODES = 16;
  localparam int BLOCKS_PER_LAYER_ROW = FEATURES / PE_ROWS;
  localparam int WEIGHT_WORDS = FEATURES * FEATURES / PE_ROWS;

  // Chain widths
  localparam int ACT_W = 8 * PE_ROWS;
  localparam int RES_W = 32;
  localparam int POS_W = 3;
  localparam int SHIFT_W = 5;

  // AXI4 manager
  localparam int AXI_DATA_W = 256;
  localparam int AXI_ADDR_W = 64;
  localparam int AXI_ID_W = 6;
  localparam logic [AXI_ID_W-1:0] ARID_META = 6'b100000;
  localparam logic [AXI_ID_W-1:0] ARID_WEIGHTS = 6'b100001;

  // Feature reads in flight
  localparam int MAX_FEATURE_BURSTS = 32;

  // Tile result FIFO, one output block of a tile's own words
  localparam int RESULT_FIFO_DEPTH = 8;

  // Divide by 2^shift, round half to even, saturate to INT8
  function automatic logic signed [7:0] requant32(input logic signed [31:0] value, input logic [4:0] shift);
    logic signed [32:0] floor_q;
    logic [31:0] remainder;
    logic [31:0] half;
    logic round_up;
    logic signed [32:0] rounded;
    floor_q = 33'(value) >>> shift;
    remainder = 32'(value) & ((32'd1 << shift) - 32'd1);
    half = (shift == 5'd0) ? 32'd0 : (32'd1 << (shift - 5'd1));
    round_up = (shift != 5'd0) && ((remainder > half) || ((remainder == half) && floor_q[0]));
    rounded = floor_q + 33'(round_up);
    if (rounded > 33'sd127)
      return 8'sd127;
    else if (rounded < -33'sd128)
      return -8'sd128;
    else
      return rounded[7:0];
  endfunction

endpackage
