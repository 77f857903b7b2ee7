// Steering sequencer. After a window is complete its bank is read bin by
// bin, 16 channel pairs a bin, and each read gives the even and the odd
// channel of one pair in the same word. A schedule counter gives every bin
// a slot of BIN_CYCLES cycles (256 at four lanes, 512 at two) and reads in
// the first 16 cycles of the slot. Bin 0 is read 32 cycles ahead of bin 1,
// so its words end on the cycle before bc_start_out and the tiles can
// preload it.
module srp_cond_steer
  import srp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        window_done,
  input  logic        window_bank,

  output logic [1:0]  read_request,
  output logic [7:0]  read_addr,
  input  logic [63:0] read_data [4],

  output logic        bc_valid_out,
  output logic [3:0]  bc_pair_out,
  output logic [31:0] bc_data_out,
  output logic        bc_start_out
);

  localparam int BURST_BITS = BIN_CYCLE_BITS - 4;

  // The start pulse takes the schedule position right after the bin 0 burst
  localparam logic [WINDOW_BITS-1:0] IDLE = '1;
  localparam logic [WINDOW_BITS-1:0] PRELOAD = WINDOW_BITS'(BIN_CYCLES - 32);
  localparam logic [WINDOW_BITS-1:0] START = WINDOW_BITS'(BIN_CYCLES - 16);
  localparam logic [BURST_BITS-1:0]  PRELOAD_BURST = BURST_BITS'((BIN_CYCLES - 32) / 16);
  localparam logic [3:0]             READ_LATENCY = 4'd3;

  logic [WINDOW_BITS-1:0] schedule;
  logic                   bank;
  logic [5:0]             bin;
  logic                   read;

  logic        read_valid;
  logic        capture_valid;
  logic [1:0]  capture;
  logic [1:0]  capture_clk;
  logic [63:0] held [4];

  logic        word_valid;
  logic [1:0]  slice;
  logic [63:0] even_word;
  logic [63:0] odd_word;

  // Schedule, idle at all ones
  always_ff @(posedge clk) begin
    if (rst) begin
      schedule <= IDLE;
      bank <= 1'b0;
    end else if (window_done) begin
      schedule <= PRELOAD;
      bank <= window_bank;
    end else if (schedule != IDLE) begin
      schedule <= schedule + WINDOW_BITS'(1);
    end
  end

  // The checks wait for the first reset, since the power-on state need not
  // keep them. The flag has no load but the checks, so synthesis drops it.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !checks_armed) !window_done || schedule == IDLE);

  // Read requests
  assign bin = schedule[WINDOW_BITS-1:BIN_CYCLE_BITS];
  assign read = bin == '0 ? schedule[BIN_CYCLE_BITS-1:4] == PRELOAD_BURST : schedule[BIN_CYCLE_BITS-1:4] == '0;
  assign read_request = {read && bank, read && !bank};
  assign read_addr = {schedule[3:0], bin[5:2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= read;
      capture_valid <= read_valid;
      word_valid <= capture_valid;
    end
  end

  // Read data held at the macro pins, gated per bank
  assign capture = {capture_valid && bank, capture_valid && !bank};

  for (genvar index = 0; index < 2; index++) begin : g_capture
    logic [63:0] even;
    logic [63:0] odd;

    srp_clock_gate u_gate (
      .clk(clk),
      .enable(capture[index]),
      .test_mode(test_mode),
      .gated_clk(capture_clk[index])
    );

    always_ff @(posedge capture_clk[index]) begin
      even <= read_data[2 * index];
      odd <= read_data[2 * index + 1];
    end

    assign held[2 * index] = even;
    assign held[2 * index + 1] = odd;
  end

  // Broadcast. A burst never crosses a bin slot, so the held word is still of
  // the bin in the schedule, and its pair lags the schedule by the read latency.
  assign slice = bin[1:0];
  assign even_word = bank ? held[2] : held[0];
  assign odd_word = bank ? held[3] : held[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid_out <= 1'b0;
      bc_start_out <= 1'b0;
    end else begin
      bc_valid_out <= word_valid;
      bc_start_out <= schedule == START + WINDOW_BITS'(READ_LATENCY);
    end
  end

  always_ff @(posedge clk) begin
    bc_pair_out <= schedule[3:0] - READ_LATENCY;
    bc_data_out <= {odd_word[16 * slice +: 16], even_word[16 * slice +: 16]};
  end

endmodule
