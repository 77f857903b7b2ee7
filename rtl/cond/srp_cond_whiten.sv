// Whitening, which keeps only the angle of the rotated sample. A 14-step
// CORDIC in vectoring mode measures the angle, one step a stage, and the
// top ten bits of the angle select the 8-bit unit phasor. Step 13 only
// needs the sign of v, so it shares the stage of step 12.
module srp_cond_whiten #(
  parameter int TAG_WIDTH = 12
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,

  input  logic                 valid_in,
  input  logic [TAG_WIDTH-1:0] tag_in,
  input  logic                 zero_in,
  input  logic                 half_in,
  input  logic signed [34:0]   u_in,
  input  logic signed [34:0]   v_in,

  output logic                 valid_out,
  output logic [TAG_WIDTH-1:0] tag_out,
  output logic [15:0]          sample_out
);

  localparam int PIPELINED_STEPS = 12;
  localparam logic [15:0] ANGLES [PIPELINED_STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163, 16'd81, 16'd41, 16'd20, 16'd10, 16'd5
  };
  localparam logic [15:0] ANGLE_12 = 16'd3;
  localparam logic [15:0] ANGLE_13 = 16'd1;

  logic                 valid [PIPELINED_STEPS + 1];
  logic [TAG_WIDTH-1:0] tag [PIPELINED_STEPS + 1];
  logic                 zero [PIPELINED_STEPS + 1];
  logic signed [34:0]   u [PIPELINED_STEPS + 1];
  logic signed [34:0]   v [PIPELINED_STEPS + 1];
  logic [15:0]          z [PIPELINED_STEPS + 1];

  logic                 negative;
  logic signed [34:0]   u_shifted;
  logic signed [34:0]   v_last;
  logic [15:0]          z_last;
  logic                 angle_valid;
  logic [TAG_WIDTH-1:0] angle_tag;
  logic                 angle_zero;
  logic [9:0]           angle;
  logic                 angle_clk;

  logic signed [7:0]    cosine;
  logic signed [7:0]    sine;
  logic                 phasor_clk;

  assign valid[0] = valid_in;
  assign tag[0] = tag_in;
  assign zero[0] = zero_in;
  assign u[0] = u_in;
  assign v[0] = v_in;
  assign z[0] = {half_in, 15'd0};

  // Steps 0 to 11
  for (genvar step = 0; step < PIPELINED_STEPS; step++) begin : g_step
    srp_cond_cordic_step #(
      .TAG_WIDTH(TAG_WIDTH),
      .STEP(step),
      .ANGLE(ANGLES[step])
    ) u_step (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .valid_in(valid[step]),
      .tag_in(tag[step]),
      .zero_in(zero[step]),
      .u_in(u[step]),
      .v_in(v[step]),
      .z_in(z[step]),
      .valid_out(valid[step + 1]),
      .tag_out(tag[step + 1]),
      .zero_out(zero[step + 1]),
      .u_out(u[step + 1]),
      .v_out(v[step + 1]),
      .z_out(z[step + 1])
    );
  end

  // Steps 12 and 13
  assign negative = v[PIPELINED_STEPS] < 0;
  assign u_shifted = u[PIPELINED_STEPS] >>> PIPELINED_STEPS;
  assign v_last = v[PIPELINED_STEPS] + (u_shifted ^ {35{!negative}}) + 35'(!negative);
  assign z_last = z[PIPELINED_STEPS] + (ANGLE_12 ^ {16{negative}}) + 16'(negative);

  srp_clock_gate u_angle_gate (
    .clk(clk),
    .enable(valid[PIPELINED_STEPS]),
    .test_mode(test_mode),
    .gated_clk(angle_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= valid[PIPELINED_STEPS];
    end
  end

  always_ff @(posedge angle_clk) begin
    angle_tag <= tag[PIPELINED_STEPS];
    angle_zero <= zero[PIPELINED_STEPS];
    if (v_last < 0) begin
      angle <= 10'((z_last - ANGLE_13) >> 6);
    end else begin
      angle <= 10'((z_last + ANGLE_13) >> 6);
    end
  end

  // Unit phasor
  srp_phasor u_phasor (
    .phase(angle),
    .cosine(cosine),
    .sine(sine)
  );

  srp_clock_gate u_phasor_gate (
    .clk(clk),
    .enable(angle_valid),
    .test_mode(test_mode),
    .gated_clk(phasor_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= angle_valid;
    end
  end

  always_ff @(posedge phasor_clk) begin
    tag_out <= angle_tag;
    if (angle_zero) begin
      sample_out <= '0;
    end else begin
      sample_out <= {cosine, sine};
    end
  end

endmodule
