// Phase to 8-bit cosine and sine, from the quarter-wave table
module srp_phasor (
  input  logic [9:0]        phase,
  output logic signed [7:0] cosine,
  output logic signed [7:0] sine
);

  logic [1:0] quadrant;
  logic [6:0] rising;
  logic [6:0] falling;

  assign quadrant = phase[9:8];

  srp_quarter_sine u_rising (
    .index(phase[7:0]),
    .value(rising)
  );

  srp_quarter_sine u_falling (
    .index(~phase[7:0]),
    .value(falling)
  );

  always_comb begin
    case (quadrant)
      2'd0: begin
        sine = $signed({1'b0, rising});
        cosine = $signed({1'b0, falling});
      end
      2'd1: begin
        sine = $signed({1'b0, falling});
        cosine = -$signed({1'b0, rising});
      end
      2'd2: begin
        sine = -$signed({1'b0, rising});
        cosine = -$signed({1'b0, falling});
      end
      default: begin
        sine = -$signed({1'b0, falling});
        cosine = $signed({1'b0, rising});
      end
    endcase
  end

endmodule
