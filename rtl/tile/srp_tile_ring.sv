// Accumulated power of the 64 positions, kept as a ring
module srp_tile_ring
  import srp_pkg::*;
(
  input  logic        clk,
  input  logic        test_mode,
  input  logic        advance,
  input  logic        fresh,
  input  logic [40:0] power,
  output logic [31:0] final_power
);

  logic        ring_clk;
  logic [46:0] ring [POSITIONS];
  logic [46:0] head;

  // Ring
  // The head holds the candidate whose power arrives next, and its new sum
  // enters at the tail, so the ring turns once per candidate.
  srp_clock_gate u_ring_gate (
    .clk(clk),
    .enable(advance),
    .test_mode(test_mode),
    .gated_clk(ring_clk)
  );

  assign head = fresh ? '0 : ring[0];

  always_ff @(posedge ring_clk) begin
    for (int p = 0; p < POSITIONS - 1; p++) begin
      ring[p] <= ring[p + 1];
    end
    ring[POSITIONS - 1] <= head + 47'(power);
  end

  // Rounding
  // The accumulated power stays below 2^46, so the rounded value always fits
  // in 32 bits and needs no saturation.
  assign final_power = ring[POSITIONS - 1][46:15] + 32'(ring[POSITIONS - 1][14]);

endmodule
