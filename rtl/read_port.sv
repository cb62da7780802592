// AXI4 read channels of the fetch unit. Requests go out one at a time through
// the AR register. Read data enters a two-entry buffer, a main register that
// holds the oldest beat and a spare behind it, whose free space gives rready from
// a flip-flop. The oldest beat is passed on by its ID: row pointer and index
// beats to the fetch unit, weight beats to the weight store, feature beats to the
// engines in turn. A feature beat whose accumulator set the feeder has not yet
// released waits in the main register, and the spare fills behind it.
module read_port
  import gae_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Read requests, address bits 63:5
  input  logic                  req_valid,
  input  logic [AXI_ID_W-1:0]   req_id,
  input  logic [58:0]           req_address,
  input  logic [3:0]            req_length,
  output logic                  req_take,

  // AXI4 read address
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic [AXI_ID_W-1:0]   m_axi_arid,
  output logic [AXI_ADDR_W-1:0] m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,

  // AXI4 read data
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [AXI_ID_W-1:0]   m_axi_rid,
  input  logic [AXI_DATA_W-1:0] m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,

  // Sets that take feature beats
  input  logic [1:0]            set_open,

  // Beat at the head of the buffer
  output logic [AXI_DATA_W-1:0] beat_data,
  output logic                  meta_valid,
  output logic                  burst_done,
  output logic                  burst_set,
  output logic                  feature_valid,
  output logic                  feature_set,
  output logic [5:0]            feature_entry,
  output logic [3:0]            engine_load,

  // Weight image
  input  logic                  wload_start,
  output logic                  wbeat_valid,
  output logic [8:0]            wbeat_index,
  output logic                  wload_done,

  // Read latency measured on a read into an idle channel
  output logic                  latency_valid,
  output logic [7:0]            latency,

  output logic                  axi_error
);

  logic                       request_clk;
  logic [58:0]                address;
  logic [3:0]                 length;

  logic                       beat_in;
  logic                       beat_out;
  logic                       main_valid;
  logic                       spare_valid;
  logic                       main_load;
  logic                       spare_load;
  logic                       spare_valid_next;
  logic                       main_clk;
  logic                       spare_clk;
  logic [AXI_ID_W-1:0]        main_id;
  logic [AXI_ID_W-1:0]        spare_id;
  logic [AXI_DATA_W-1:0]      spare_data;
  logic [31:0][1:0]           beat_number;
  logic [1:0]                 head_beat;
  logic [3:0]                 engine_turn;
  logic                       address_take;
  logic [6:0]                 reads_open;
  logic                       read_start;
  logic                       read_end;
  logic                       timing;
  logic [7:0]                 timer;

  // Read address register
  assign req_take = req_valid & ~m_axi_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      m_axi_arvalid <= 1'b0;
    else if (m_axi_arvalid)
      m_axi_arvalid <= ~m_axi_arready;
    else
      m_axi_arvalid <= req_valid;
  end

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (~m_axi_arvalid),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (request_clk)
  );

  always_ff @(posedge request_clk) begin
    m_axi_arid <= req_id;
    address <= req_address;
    length <= req_length;
  end

  assign m_axi_araddr = {address, 5'd0};
  assign m_axi_arlen = {4'd0, length};
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign address_take = m_axi_arvalid & m_axi_arready;

  // Read data buffer. rready is low in reset and while the spare is full.
  assign beat_in = m_axi_rvalid & m_axi_rready;
  assign main_load = (~main_valid | beat_out) & (spare_valid | beat_in);
  assign spare_load = beat_in & main_valid & ~beat_out;
  assign spare_valid_next = spare_valid ? ~beat_out : spare_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      m_axi_rready <= 1'b0;
      axi_error <= 1'b0;
    end else begin
      main_valid <= main_load | (main_valid & ~beat_out);
      spare_valid <= spare_valid_next;
      m_axi_rready <= ~spare_valid_next;
      axi_error <= beat_in & (m_axi_rresp != 2'b00);
    end
  end

  clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_load),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (spare_valid) begin
      main_id <= spare_id;
      beat_data <= spare_data;
    end else begin
      main_id <= m_axi_rid;
      beat_data <= m_axi_rdata;
    end
  end

  clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_load),
    .test_enable(scan_en),
    .rst_n      (rst_n),
    .gclk       (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_id <= m_axi_rid;
    spare_data <= m_axi_rdata;
  end

  // Dispatch of the oldest beat
  assign beat_out = main_valid & (main_id[5] | set_open[main_id[4]]);
  assign meta_valid = beat_out & main_id[5] & ~main_id[0];
  assign wbeat_valid = beat_out & main_id[5] & main_id[0];
  assign feature_valid = beat_out & ~main_id[5];

  // Beat number within the burst, per feature ID. Beats of one entry are
  // therefore always four beats of their ID apart.
  assign head_beat = beat_number[main_id[4:0]];

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_number <= '0;
    else if (feature_valid)
      beat_number[main_id[4:0]] <= head_beat + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      burst_done <= 1'b0;
    else
      burst_done <= feature_valid & (head_beat == 2'd3);
  end

  always_ff @(posedge clk) begin
    burst_set <= main_id[4];
  end

  assign feature_set = main_id[4];
  assign feature_entry = {main_id[3:0], head_beat};

  // Engines in turn, in falling order. Two beats of one entry are m >= 4
  // feature beats apart, so their engines differ by -m mod 4. Engine e meets
  // bank (cycle + e) mod 4 in the four cycles after its load, so the two chunks
  // of a bank come a number of cycles apart that equals m modulo 4 and is at
  // least m - 3, hence at least m. A rising order would allow 3.
  always_ff @(posedge clk) begin
    if (!rst_n)
      engine_turn <= 4'b0001;
    else if (feature_valid)
      engine_turn <= {engine_turn[0], engine_turn[3:1]};
  end

  assign engine_load = {4{feature_valid}} & engine_turn;

  // Read latency. Only a read issued while no other is outstanding is timed, so
  // the first beat that follows is its own and no queue ahead of it adds in.
  // Handshakes and last beats are counted a cycle late, to keep the AXI inputs
  // off the adder, so the timer starts at 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_start <= 1'b0;
      read_end <= 1'b0;
      reads_open <= 7'd0;
      timing <= 1'b0;
      latency_valid <= 1'b0;
    end else begin
      read_start <= address_take;
      read_end <= beat_in & m_axi_rlast;
      reads_open <= reads_open + {6'd0, read_start} - {6'd0, read_end};
      if (beat_in)
        timing <= 1'b0;
      else if (read_start && (reads_open == 7'd0))
        timing <= 1'b1;
      latency_valid <= timing & beat_in;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start && (reads_open == 7'd0))
      timer <= 8'd2;
    else if (timing && (timer != 8'hff))
      timer <= timer + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (timing && beat_in)
      latency <= timer;
  end

  // Weight beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbeat_index <= 9'd0;
      wload_done <= 1'b0;
    end else begin
      if (wload_start)
        wbeat_index <= 9'd0;
      else if (wbeat_valid)
        wbeat_index <= wbeat_index + 9'd1;
      wload_done <= wbeat_valid & (wbeat_index == 9'd511);
    end
  end

endmodule
