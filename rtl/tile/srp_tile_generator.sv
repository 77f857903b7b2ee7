// Phasor of one channel delay at the current bin
module srp_tile_generator (
  input  logic              clk,
  input  logic [15:0]       delay,
  input  logic [15:0]       step,
  output logic signed [7:0] cosine,
  output logic signed [7:0] sine
);

  logic [9:0]        low_q;
  logic [7:0]        high_q;
  logic [9:0]        phase_q;
  logic signed [7:0] table_cosine;
  logic signed [7:0] table_sine;

  // Partial products
  // Only the low 16 bits of the phase product count, so the upper byte of
  // the step meets the lower byte of the delay alone, and the six bits below
  // the table index are dropped here.
  always_ff @(posedge clk) begin
    low_q <= 10'((delay * step[7:0]) >> 6);
    high_q <= 8'(delay[7:0] * step[15:8]);
  end

  // Phase
  always_ff @(posedge clk) begin
    phase_q <= low_q + {high_q, 2'b00};
  end

  // Table lookup
  srp_phasor u_phasor (
    .phase(phase_q),
    .cosine(table_cosine),
    .sine(table_sine)
  );

  always_ff @(posedge clk) begin
    cosine <= table_cosine;
    sine <= table_sine;
  end

endmodule
