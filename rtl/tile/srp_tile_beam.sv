// Beam of one candidate and its power.
// We add the channel products of a group and accumulate the groups of the
// candidate, which gives beam(c, b) in 21-bit I and Q. Each part is then
// squared as three products of its upper and lower halves, and the last
// stage adds all six into the 41-bit beam power.
module srp_tile_beam
  import srp_pkg::*;
(
  input  logic                            clk,
  input  logic                            beam_start,
  input  logic [GROUP_CHANNELS-1:0][16:0] product_i,
  input  logic [GROUP_CHANNELS-1:0][16:0] product_q,
  output logic [40:0]                     power
);

  logic signed [19:0] sum_i;
  logic signed [19:0] sum_q;
  logic signed [19:0] tree_i;
  logic signed [19:0] tree_q;
  logic signed [20:0] beam_i;
  logic signed [20:0] beam_q;
  logic signed [9:0]  upper_i;
  logic signed [9:0]  upper_q;
  logic signed [11:0] lower_i;
  logic signed [11:0] lower_q;
  logic        [18:0] upper_square_i;
  logic        [18:0] upper_square_q;
  logic        [20:0] cross_i;
  logic        [20:0] cross_q;
  logic        [21:0] lower_square_i;
  logic        [21:0] lower_square_q;

  // Adder tree
  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int k = 0; k < GROUP_CHANNELS; k++) begin
      sum_i = sum_i + 20'(signed'(product_i[k]));
      sum_q = sum_q + 20'(signed'(product_q[k]));
    end
  end

  always_ff @(posedge clk) begin
    tree_i <= sum_i;
    tree_q <= sum_q;
  end

  // Accumulation over the groups
  always_ff @(posedge clk) begin
    beam_i <= (beam_start ? 21'sd0 : beam_i) + tree_i;
    beam_q <= (beam_start ? 21'sd0 : beam_q) + tree_q;
  end

  // Squares in parts
  // With x = 2048 * upper + lower (upper signed, lower unsigned), x^2 is
  // upper^2 * 2^22 + upper * lower * 2^12 + lower^2.
  assign upper_i = beam_i[20:11];
  assign upper_q = beam_q[20:11];
  assign lower_i = {1'b0, beam_i[10:0]};
  assign lower_q = {1'b0, beam_q[10:0]};

  always_ff @(posedge clk) begin
    upper_square_i <= 19'(upper_i * upper_i);
    upper_square_q <= 19'(upper_q * upper_q);
    cross_i <= 21'(upper_i * lower_i);
    cross_q <= 21'(upper_q * lower_q);
    lower_square_i <= 22'(lower_i * lower_i);
    lower_square_q <= 22'(lower_q * lower_q);
  end

  // Beam power
  // The cross terms are negative for a negative part. The sum is taken
  // modulo 2^41, which is exact because the true power is below 2^41.
  always_ff @(posedge clk) begin
    power <= {upper_square_i, 22'd0} + {upper_square_q, 22'd0}
           + {{8{cross_i[20]}}, cross_i, 12'd0} + {{8{cross_q[20]}}, cross_q, 12'd0}
           + {19'd0, lower_square_i} + {19'd0, lower_square_q};
  end

endmodule
