// Stream checker at the head of the skid buffer.
// Every beat is checked against the window order before anything else. In-order
// samples of a live window go to the conditioner, and an offending beat
// abandons the window and raises an error, then starts the next window if it is
// sample (0, 0) or goes to the configuration decoder if it is a packet. The
// head is held while a first sample would make a fourth outstanding window or
// while a packet comes too soon after the latest window.
module srp_top_check
  import srp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        head_valid,
  input  logic        head_config,
  input  logic [31:0] head_data,
  input  logic [4:0]  head_channel,
  input  logic [5:0]  head_bin,
  input  logic [7:0]  head_window,
  output logic        head_pop,
  output logic        config_take,
  output logic        last_allowed,

  input  logic        report_done,

  output logic        smp_valid,
  output logic        smp_last,
  output logic [31:0] beat_data,
  output logic [4:0]  beat_channel,
  output logic [5:0]  beat_bin,
  output logic [7:0]  beat_window,
  output logic [7:0]  beat_tag,
  output logic        error_valid,
  output logic [1:0]  error_cause
);

  localparam int POSITION_BITS = 11;
  localparam int CONFIG_WAIT = WINDOW_CYCLES + 128;

  // The timer reads 0 two cycles after the port transfer of a last sample.
  // The port decides one cycle ahead, and a packet at the head was taken at
  // least one cycle before, which gives the two offsets below.
  localparam int SPACING_LIMIT = WINDOW_CYCLES - 3;
  localparam int CONFIG_LIMIT = CONFIG_WAIT - 1;
  localparam int TIMER_BITS = $clog2(CONFIG_WAIT);

  logic                     live;
  logic [7:0]               tag;
  logic [POSITION_BITS-1:0] expected;
  logic [1:0]               outstanding;
  logic [TIMER_BITS-1:0]    timer;

  logic [POSITION_BITS-1:0] position;
  logic                     at_origin;
  logic                     same_tag;
  logic                     in_order;
  logic                     take;
  logic                     last;
  logic                     abandon;
  logic                     start;
  logic                     hold;

  // Beat classification
  assign position = {head_channel, head_bin};
  assign at_origin = position == '0;
  assign same_tag = head_window == tag;
  assign start = !head_config && at_origin;
  assign in_order = !head_config && live && same_tag && position == expected;
  assign take = in_order || start;
  assign last = in_order && &expected;
  assign abandon = live && !in_order;

  // Admission rules
  assign hold = head_config ? timer != TIMER_BITS'(CONFIG_LIMIT) : (start && !live && &outstanding);
  assign head_pop = head_valid && !hold;
  assign config_take = head_pop && head_config;
  assign last_allowed = timer >= TIMER_BITS'(SPACING_LIMIT);

  // Window state
  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 1'b0;
    end else if (head_pop) begin
      live <= take && !last;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && take) begin
      expected <= position + 1'b1;
    end
    if (head_pop && start) begin
      tag <= head_window;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(head_pop && start) - 2'(head_pop && abandon) - 2'(report_done);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= TIMER_BITS'(CONFIG_LIMIT);
    end else if (head_pop && last) begin
      timer <= '0;
    end else if (timer != TIMER_BITS'(CONFIG_LIMIT)) begin
      timer <= timer + 1'b1;
    end
  end

  // Conditioner samples and error details
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      smp_last <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      smp_valid <= head_pop && take;
      smp_last <= head_pop && last;
      error_valid <= head_pop && abandon;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= head_data;
    beat_channel <= head_channel;
    beat_bin <= head_bin;
    beat_window <= head_window;
    beat_tag <= tag;
    error_cause <= head_config ? 2'd3 : (same_tag ? 2'd1 : 2'd2);
  end

endmodule
