// Preload and current sample registers of a bin.
// Broadcast words fill the preload register one channel pair at a time while
// the current register holds the bin being steered. The preload register is
// copied once per bin, and every cycle one channel group of the current bin
// is selected for the lanes.
module srp_tile_samples
  import srp_pkg::*;
(
  input  logic                            clk,
  input  logic                            test_mode,
  input  logic                            write,
  input  logic [3:0]                      pair,
  input  logic [31:0]                     data,
  input  logic                            copy,
  input  logic [GROUP_BITS-1:0]           group,
  output logic [GROUP_CHANNELS-1:0][15:0] sample
);

  localparam int PAIRS = CHANNELS / 2;

  logic [PAIRS-1:0][31:0]                     preload;
  logic                                       current_clk;
  logic [GROUPS-1:0][GROUP_CHANNELS-1:0][15:0] current;

  // Preload, one gate per pair
  for (genvar q = 0; q < PAIRS; q++) begin : g_pair
    logic        pair_clk;
    logic [31:0] word;

    srp_clock_gate u_pair_gate (
      .clk(clk),
      .enable(write && pair == 4'(q)),
      .test_mode(test_mode),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      word <= data;
    end

    assign preload[q] = word;
  end

  // Current bin
  srp_clock_gate u_current_gate (
    .clk(clk),
    .enable(copy),
    .test_mode(test_mode),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= preload;
  end

  // Group select
  always_ff @(posedge clk) begin
    sample <= current[group];
  end

endmodule
