// Multiply lane, two channels of a group
module srp_tile_lane (
  input  logic             clk,
  input  logic [1:0][15:0] sample,
  input  logic [1:0][7:0]  cosine,
  input  logic [1:0][7:0]  sine,
  output logic [1:0][16:0] product_i,
  output logic [1:0][16:0] product_q
);

  for (genvar k = 0; k < 2; k++) begin : g_channel
    logic signed [7:0] x_i;
    logic signed [7:0] x_q;
    logic signed [7:0] w_i;
    logic signed [7:0] w_q;

    assign x_i = sample[k][15:8];
    assign x_q = sample[k][7:0];
    assign w_i = cosine[k];
    assign w_q = sine[k];

    always_ff @(posedge clk) begin
      product_i[k] <= x_i * w_i - x_q * w_q;
      product_q[k] <= x_i * w_q + x_q * w_i;
    end
  end

endmodule
