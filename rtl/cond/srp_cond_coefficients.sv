// Phase coefficients, one clock gate per channel
module srp_cond_coefficients
  import srp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        write_valid,
  input  logic [1:0]  write_kind,
  input  logic [4:0]  write_channel,
  input  logic [31:0] write_data,

  input  logic [4:0]  read_channel,
  output logic [31:0] coefficient
);

  localparam logic [31:0] IDENTITY = {16'd32767, 16'd0};

  logic [31:0]         bank [CHANNELS];
  logic [CHANNELS-1:0] load;
  logic [CHANNELS-1:0] gated_clk;
  logic                write;

  assign write = write_valid && write_kind == CF_COEFFICIENT;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [31:0] value;

    // The gate is held open during reset, so the identity is loaded through it
    assign load[channel] = rst || (write && write_channel == 5'(channel));

    srp_clock_gate u_gate (
      .clk(clk),
      .enable(load[channel]),
      .test_mode(test_mode),
      .gated_clk(gated_clk[channel])
    );

    always_ff @(posedge gated_clk[channel]) begin
      if (rst) begin
        value <= IDENTITY;
      end else begin
        value <= write_data;
      end
    end

    assign bank[channel] = value;
  end

  assign coefficient = bank[read_channel];

endmodule
