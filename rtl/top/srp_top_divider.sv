// Restoring divider of the peak refinement, one quotient bit a cycle.
// It gives floor(128 * |a - b| / (a + b)) with the sign of a - b, in 9-bit
// two's complement, and holds it after done. The start cycle forms the sum
// and the magnitude, and the next eight cycles each compare the remainder
// with the sum and double it. A zero sum gives no meaningful quotient.
module srp_top_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        done,
  output logic [8:0]  quotient
);

  logic [32:0] difference;
  logic [32:0] reverse;
  logic [32:0] divisor;
  logic [33:0] remainder;
  logic        negative;
  logic [7:0]  bits;
  logic [3:0]  steps;

  logic [32:0] reduced;
  logic        short;
  logic        fits;

  assign difference = {1'b0, a} - {1'b0, b};
  assign reverse = {1'b0, b} - {1'b0, a};

  // Trial subtraction. A remainder with bit 33 set always exceeds the
  // divisor, and the low 33 bits of the difference are then still exact.
  assign {short, reduced} = {1'b0, remainder[32:0]} - {1'b0, divisor};
  assign fits = remainder[33] || !short;

  // Operands and iteration
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= {1'b0, a} + {1'b0, b};
      negative <= difference[32];
      remainder <= {1'b0, difference[32] ? reverse : difference};
    end else if (steps != 4'd0) begin
      remainder <= {fits ? reduced : remainder[32:0], 1'b0};
      bits <= {bits[6:0], fits};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      steps <= 4'd0;
      done <= 1'b0;
    end else begin
      steps <= start ? 4'd8 : steps - 4'(steps != 4'd0);
      done <= steps == 4'd1;
    end
  end

  assign quotient = negative ? -{1'b0, bits} : {1'b0, bits};

endmodule
