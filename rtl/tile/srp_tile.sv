// Steering tile of one wave speed.
// Every west chain is registered at the pins, and bc_, cf_ and bi_ leave east
// from those registers. Each cycle the tile takes one channel group, turns
// its delays into phasors and multiplies them with the current bin in the
// lanes, and once per candidate it adds the beam power into a ring of 64
// accumulators. During the last bin the rounded powers join the pw_ chain in
// the tile's own slot.
module srp_tile
  import srp_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,
  // Scan is stitched by the flow, so scan_en and scan_in have no RTL load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,
  input  logic [2:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]         scan_out,
  input  logic               bist_mode,
  input  logic [1:0]         tile_id,

  input  logic               bc_valid_in,
  input  logic [3:0]         bc_pair_in,
  input  logic [31:0]        bc_data_in,
  input  logic               bc_start_in,
  input  logic               cf_valid_in,
  input  logic [1:0]         cf_kind_in,
  input  logic [11:0]        cf_index_in,
  input  logic [31:0]        cf_data_in,
  input  logic               bi_valid_in,
  input  logic               bi_write_in,
  input  logic [7:0]         bi_addr_in,
  input  logic               bi_value_in,
  input  logic [MACROS-1:0]  bs_fail_in,
  input  logic               pw_valid_in,
  input  logic [7:0]         pw_candidate_in,
  input  logic [31:0]        pw_power_in,

  output logic               bc_valid_out,
  output logic [3:0]         bc_pair_out,
  output logic [31:0]        bc_data_out,
  output logic               bc_start_out,
  output logic               cf_valid_out,
  output logic [1:0]         cf_kind_out,
  output logic [11:0]        cf_index_out,
  output logic [31:0]        cf_data_out,
  output logic               bi_valid_out,
  output logic               bi_write_out,
  output logic [7:0]         bi_addr_out,
  output logic               bi_value_out,
  output logic [MACROS-1:0]  bs_fail_out,
  output logic               pw_valid_out,
  output logic [7:0]         pw_candidate_out,
  output logic [31:0]        pw_power_out
);

  logic                                rst_q;

  logic                                bc_valid_q;
  logic [3:0]                          bc_pair_q;
  logic [31:0]                         bc_data_q;
  logic                                bc_start_q;
  logic                                cf_valid_q;
  logic [1:0]                          cf_kind_q;
  logic [11:0]                         cf_index_q;
  logic [31:0]                         cf_data_q;
  logic                                bi_valid_q;
  logic                                bi_write_q;
  logic [7:0]                          bi_addr_q;
  logic                                bi_value_q;
  logic [MACROS-1:0]                   bs_fail_q;
  logic                                pw_valid_q;
  logic [7:0]                          pw_candidate_q;
  logic [31:0]                         pw_power_q;

  logic [15:0]                         bin_base;
  logic                                row_write;
  logic [7:0]                          row_address;
  logic [127:0]                        row_data;

  logic                                steer_read;
  logic [7:0]                          steer_address;
  logic [15:0]                         bin_step;
  logic                                copy;
  logic [GROUP_BITS-1:0]               group;
  // A four-lane tile takes whole rows and leaves half unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                half;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                beam_start;
  logic                                advance;
  logic                                fresh;
  logic                                insert;
  logic [5:0]                          position;

  logic                                delay_enable;
  logic [7:0]                          delay_address;
  logic [127:0]                        read_data;
  logic                                delay_fail;
  logic [ROW_GROUPS-1:0][GROUP_CHANNELS-1:0][15:0] delay_q;
  logic [GROUP_CHANNELS-1:0][15:0]     delay;

  logic [GROUP_CHANNELS-1:0][15:0]     sample;
  logic [GROUP_CHANNELS-1:0][7:0]      cosine;
  logic [GROUP_CHANNELS-1:0][7:0]      sine;
  logic [GROUP_CHANNELS-1:0][16:0]     product_i;
  logic [GROUP_CHANNELS-1:0][16:0]     product_q;
  logic [40:0]                         power;
  logic [31:0]                         final_power;

  // Reset pin register
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // West pin registers
  always_ff @(posedge clk) begin
    if (rst_q) begin
      bc_valid_q <= 1'b0;
      bc_start_q <= 1'b0;
      cf_valid_q <= 1'b0;
      bi_valid_q <= 1'b0;
      pw_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid_in;
      bc_start_q <= bc_start_in;
      cf_valid_q <= cf_valid_in;
      bi_valid_q <= bi_valid_in;
      pw_valid_q <= pw_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    bc_pair_q <= bc_pair_in;
    bc_data_q <= bc_data_in;
    cf_kind_q <= cf_kind_in;
    cf_index_q <= cf_index_in;
    cf_data_q <= cf_data_in;
    bi_write_q <= bi_write_in;
    bi_addr_q <= bi_addr_in;
    bi_value_q <= bi_value_in;
    bs_fail_q <= bs_fail_in;
    pw_candidate_q <= pw_candidate_in;
    pw_power_q <= pw_power_in;
  end

  // Forwarded chains
  assign bc_valid_out = bc_valid_q;
  assign bc_pair_out = bc_pair_q;
  assign bc_data_out = bc_data_q;
  assign bc_start_out = bc_start_q;
  assign cf_valid_out = cf_valid_q;
  assign cf_kind_out = cf_kind_q;
  assign cf_index_out = cf_index_q;
  assign cf_data_out = cf_data_q;
  assign bi_valid_out = bi_valid_q;
  assign bi_write_out = bi_write_q;
  assign bi_addr_out = bi_addr_q;
  assign bi_value_out = bi_value_q;

  assign scan_out = '0;

  // Configuration
  srp_tile_config u_config (
    .clk(clk),
    .rst(rst_q),
    .test_mode(test_mode),
    .tile_id(tile_id),
    .cf_valid(cf_valid_q),
    .cf_kind(cf_kind_q),
    .cf_index(cf_index_q),
    .cf_data(cf_data_q),
    .bin_base(bin_base),
    .row_write(row_write),
    .row_address(row_address),
    .row_data(row_data)
  );

  // Schedule
  srp_tile_sequencer u_sequencer (
    .clk(clk),
    .rst(rst_q),
    .start(bc_start_q),
    .bin_base(bin_base),
    .steer_read(steer_read),
    .steer_address(steer_address),
    .bin_step(bin_step),
    .copy(copy),
    .group(group),
    .half(half),
    .beam_start(beam_start),
    .advance(advance),
    .fresh(fresh),
    .insert(insert),
    .position(position)
  );

  // Delay table
  assign delay_enable = steer_read || row_write;
  assign delay_address = row_write ? row_address : steer_address;

  srp_ram_collar #(.WIDTH(128)) u_ram_delay (
    .clk(clk),
    .rst(rst_q),
    .bist_mode(bist_mode),
    .func_enable(delay_enable),
    .func_write(row_write),
    .func_addr(delay_address),
    .func_data(row_data),
    .read_data(read_data),
    .bi_valid(bi_valid_q),
    .bi_write(bi_write_q),
    .bi_addr(bi_addr_q),
    .bi_value(bi_value_q),
    .fail(delay_fail)
  );

  // Read data register at the macro pins
  always_ff @(posedge clk) begin
    delay_q <= read_data;
  end

  // Half row select
  // A two-lane tile reads each row for two groups, and the odd group takes
  // the upper four delays. The select sits behind the register, so the macro
  // read path is the same at both lane counts.
  if (ROW_GROUPS > 1) begin : g_half
    assign delay = delay_q[half];
  end else begin : g_whole
    assign delay = delay_q[0];
  end

  // Samples of the current bin
  srp_tile_samples u_samples (
    .clk(clk),
    .test_mode(test_mode),
    .write(bc_valid_q),
    .pair(bc_pair_q),
    .data(bc_data_q),
    .copy(copy),
    .group(group),
    .sample(sample)
  );

  // Phasor generators
  for (genvar j = 0; j < GROUP_CHANNELS; j++) begin : g_generator
    srp_tile_generator u_generator (
      .clk(clk),
      .delay(delay[j]),
      .step(bin_step),
      .cosine(cosine[j]),
      .sine(sine[j])
    );
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    srp_tile_lane u_lane (
      .clk(clk),
      .sample(sample[2 * l +: 2]),
      .cosine(cosine[2 * l +: 2]),
      .sine(sine[2 * l +: 2]),
      .product_i(product_i[2 * l +: 2]),
      .product_q(product_q[2 * l +: 2])
    );
  end

  // Beam power and accumulators
  srp_tile_beam u_beam (
    .clk(clk),
    .beam_start(beam_start),
    .product_i(product_i),
    .product_q(product_q),
    .power(power)
  );

  srp_tile_ring u_ring (
    .clk(clk),
    .test_mode(test_mode),
    .advance(advance),
    .fresh(fresh),
    .power(power),
    .final_power(final_power)
  );

  // Fail bits
  always_ff @(posedge clk) begin
    for (int i = 0; i < MACROS; i++) begin
      bs_fail_out[i] <= bs_fail_q[i] || (delay_fail && i == FAIL_TILE + int'(tile_id));
    end
  end

  // Power chain
  // A result takes two cycles through every tile, so the results of the
  // west tiles reach this output one to three cycles after the own slot of
  // each position, and no tile holds its results back.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      pw_valid_out <= 1'b0;
    end else begin
      pw_valid_out <= pw_valid_q || insert;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      pw_candidate_out <= {tile_id, position};
      pw_power_out <= final_power;
    end else begin
      pw_candidate_out <= pw_candidate_q;
      pw_power_out <= pw_power_q;
    end
  end

  // The checks wait for the first reset, since the power-on state need not
  // keep them. The flag has no load but the checks, so synthesis drops it.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      checks_armed <= 1'b1;
    end
  end

  // Checks
  row_write_idle: assert property (@(posedge clk) disable iff (rst_q || !checks_armed) !(row_write && steer_read));
  slot_free: assert property (@(posedge clk) disable iff (rst_q || !checks_armed) !(insert && pw_valid_q));

endmodule
