// One registered CORDIC vectoring step
module srp_cond_cordic_step #(
  parameter int          TAG_WIDTH = 12,
  parameter int          STEP = 0,
  parameter logic [15:0] ANGLE = 16'd8192
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,

  input  logic                 valid_in,
  input  logic [TAG_WIDTH-1:0] tag_in,
  input  logic                 zero_in,
  input  logic signed [34:0]   u_in,
  input  logic signed [34:0]   v_in,
  input  logic [15:0]          z_in,

  output logic                 valid_out,
  output logic [TAG_WIDTH-1:0] tag_out,
  output logic                 zero_out,
  output logic signed [34:0]   u_out,
  output logic signed [34:0]   v_out,
  output logic [15:0]          z_out
);

  logic               gated_clk;
  logic               negative;
  logic signed [34:0] u_shifted;
  logic signed [34:0] v_shifted;

  srp_clock_gate u_gate (
    .clk(clk),
    .enable(valid_in),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // Add or subtract by conditional inversion, one adder per output
  assign negative = v_in < 0;
  assign u_shifted = u_in >>> STEP;
  assign v_shifted = v_in >>> STEP;

  always_ff @(posedge gated_clk) begin
    tag_out <= tag_in;
    zero_out <= zero_in;
    u_out <= u_in + (v_shifted ^ {35{negative}}) + 35'(negative);
    v_out <= v_in + (u_shifted ^ {35{!negative}}) + 35'(!negative);
    z_out <= z_in + (ANGLE ^ {16{negative}}) + 16'(negative);
  end

endmodule
