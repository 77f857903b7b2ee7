// Input skid buffer with a registered in_ready.
// The head entry is what the stream checker sees, and the spare entry takes
// the beat that can still arrive in the cycle after in_ready falls. A window's
// last sample must never wait in here, because its latency to the report is
// fixed, so after a (31, 62) sample we hold the port until the buffer is empty
// and the checker allows the last sample.
module srp_top_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        ports_open,
  input  logic        bist_mode,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_config,
  input  logic [31:0] in_data,
  input  logic [4:0]  in_channel,
  input  logic [5:0]  in_bin,
  input  logic [7:0]  in_window,

  output logic        head_valid,
  output logic        head_config,
  output logic [31:0] head_data,
  output logic [4:0]  head_channel,
  output logic [5:0]  head_bin,
  output logic [7:0]  head_window,
  input  logic        head_pop,
  input  logic        last_allowed
);

  localparam int BEAT_BITS = 52;

  logic [BEAT_BITS-1:0] in_beat;
  logic [BEAT_BITS-1:0] head_beat;
  logic [BEAT_BITS-1:0] spare_beat;
  logic                 spare_valid;
  logic                 after_penultimate;

  logic                 transfer;
  logic                 head_free;
  logic                 next_head_valid;
  logic                 next_spare_valid;
  logic                 next_after_penultimate;

  assign in_beat = {in_config, in_data, in_channel, in_bin, in_window};
  assign {head_config, head_data, head_channel, head_bin, head_window} = head_beat;

  assign transfer = in_valid && in_ready;
  assign head_free = !head_valid || head_pop;

  // Buffer entries
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_beat <= spare_valid ? spare_beat : in_beat;
    end
    if (!spare_valid) begin
      spare_beat <= in_beat;
    end
  end

  assign next_head_valid = !head_free || spare_valid || transfer;
  assign next_spare_valid = (spare_valid && !head_pop) || (head_valid && !head_pop && transfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= next_head_valid;
      spare_valid <= next_spare_valid;
    end
  end

  // Last sample hold
  assign next_after_penultimate = transfer ? (!in_config && in_channel == 5'd31 && in_bin == 6'd62) : after_penultimate;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_penultimate <= 1'b0;
    end else begin
      after_penultimate <= next_after_penultimate;
    end
  end

  // Port ready
  always_ff @(posedge clk) begin
    in_ready <= ports_open && !bist_mode && !next_spare_valid && !(next_after_penultimate && (next_head_valid || !last_allowed));
  end

endmodule
