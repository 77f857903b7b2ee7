// Phase correction, p = x * k exactly. The first stage takes the sample and
// the coefficient of its channel. Every coefficient half is split into a
// signed high byte and an unsigned low byte, so the second stage holds eight
// 16 x 8 partial products. The third adds them and folds p into the right
// half-plane, forming both signs side by side so that the fold is only a mux.
module srp_cond_rotate #(
  parameter int TAG_WIDTH = 12
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,

  input  logic                 valid_in,
  input  logic [TAG_WIDTH-1:0] tag_in,
  input  logic [31:0]          sample_in,
  input  logic [31:0]          coefficient_in,

  output logic                 valid_out,
  output logic [TAG_WIDTH-1:0] tag_out,
  output logic                 zero_out,
  output logic                 half_out,
  output logic signed [34:0]   u_out,
  output logic signed [34:0]   v_out
);

  logic                 operand_valid;
  logic [TAG_WIDTH-1:0] operand_tag;
  logic [31:0]          sample;
  logic [31:0]          coefficient;
  logic                 operand_clk;

  logic signed [15:0]   sample_i;
  logic signed [15:0]   sample_q;
  logic signed [15:0]   coefficient_i;
  logic signed [15:0]   coefficient_q;

  logic                 partial_valid;
  logic [TAG_WIDTH-1:0] partial_tag;
  logic                 partial_zero;
  logic signed [23:0]   ii_high;
  logic signed [23:0]   ii_low;
  logic signed [23:0]   qq_high;
  logic signed [23:0]   qq_low;
  logic signed [23:0]   iq_high;
  logic signed [23:0]   iq_low;
  logic signed [23:0]   qi_high;
  logic signed [23:0]   qi_low;
  logic                 partial_clk;

  logic signed [32:0]   real_part;
  logic signed [32:0]   real_negated;
  logic signed [32:0]   imag_part;
  logic signed [32:0]   imag_negated;
  logic                 fold;
  logic                 sum_clk;

  // Operand stage
  srp_clock_gate u_operand_gate (
    .clk(clk),
    .enable(valid_in),
    .test_mode(test_mode),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= valid_in;
    end
  end

  always_ff @(posedge operand_clk) begin
    operand_tag <= tag_in;
    sample <= sample_in;
    coefficient <= coefficient_in;
  end

  assign sample_i = sample[31:16];
  assign sample_q = sample[15:0];
  assign coefficient_i = coefficient[31:16];
  assign coefficient_q = coefficient[15:0];

  // Partial products
  srp_clock_gate u_partial_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_mode(test_mode),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  // A complex product is zero exactly when a factor is zero, so the zero
  // sample is flagged here, away from the adders of the next stage.
  always_ff @(posedge partial_clk) begin
    partial_tag <= operand_tag;
    partial_zero <= sample == '0 || coefficient == '0;
    ii_high <= sample_i * $signed(coefficient_i[15:8]);
    ii_low <= sample_i * $signed({1'b0, coefficient_i[7:0]});
    qq_high <= sample_q * $signed(coefficient_q[15:8]);
    qq_low <= sample_q * $signed({1'b0, coefficient_q[7:0]});
    iq_high <= sample_i * $signed(coefficient_q[15:8]);
    iq_low <= sample_i * $signed({1'b0, coefficient_q[7:0]});
    qi_high <= sample_q * $signed(coefficient_i[15:8]);
    qi_low <= sample_q * $signed({1'b0, coefficient_i[7:0]});
  end

  // Sums and fold
  assign real_part = (33'(ii_high) <<< 8) + 33'(ii_low) - (33'(qq_high) <<< 8) - 33'(qq_low);
  assign real_negated = (33'(qq_high) <<< 8) + 33'(qq_low) - (33'(ii_high) <<< 8) - 33'(ii_low);
  assign imag_part = (33'(iq_high) <<< 8) + 33'(iq_low) + (33'(qi_high) <<< 8) + 33'(qi_low);
  assign imag_negated = -(33'(iq_high) <<< 8) - 33'(iq_low) - (33'(qi_high) <<< 8) - 33'(qi_low);
  assign fold = real_part[32];

  srp_clock_gate u_sum_gate (
    .clk(clk),
    .enable(partial_valid),
    .test_mode(test_mode),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= partial_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    tag_out <= partial_tag;
    zero_out <= partial_zero;
    half_out <= fold;
    if (fold) begin
      u_out <= 35'(real_negated);
      v_out <= 35'(imag_negated);
    end else begin
      u_out <= 35'(real_part);
      v_out <= 35'(imag_part);
    end
  end

endmodule
