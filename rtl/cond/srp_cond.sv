// Spectrum conditioner. Every sample is rotated by the phase coefficient of
// its channel, reduced to a unit phasor by a CORDIC and written into a
// corner-turn bank, four bins to a word. Once a window is complete we read
// its bank bin by bin onto the broadcast chain, while the next window fills
// the other bank.
module srp_cond
  import srp_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               bist_mode,

  input  logic               smp_valid_in,
  input  logic [31:0]        smp_data_in,
  input  logic [4:0]         smp_channel_in,
  input  logic [5:0]         smp_bin_in,
  input  logic               smp_last_in,

  input  logic               cf_valid_in,
  input  logic [1:0]         cf_kind_in,
  input  logic [11:0]        cf_index_in,
  input  logic [31:0]        cf_data_in,

  input  logic               bi_valid_in,
  input  logic               bi_write_in,
  input  logic [7:0]         bi_addr_in,
  input  logic               bi_value_in,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */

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

  output logic [1:0]         scan_out
);

  localparam int TAG_WIDTH = 12;

  logic                 rst_q;

  logic                 smp_valid_q;
  logic [31:0]          smp_data_q;
  logic [4:0]           smp_channel_q;
  logic [5:0]           smp_bin_q;
  logic                 smp_last_q;
  logic [TAG_WIDTH-1:0] smp_tag;

  logic [31:0]          coefficient;

  logic                 rotated_valid;
  logic [TAG_WIDTH-1:0] rotated_tag;
  logic                 rotated_zero;
  logic                 rotated_half;
  logic signed [34:0]   rotated_u;
  logic signed [34:0]   rotated_v;

  logic                 phasor_valid;
  logic [TAG_WIDTH-1:0] phasor_tag;
  logic [15:0]          phasor_sample;

  logic [3:0]           write_request;
  logic [7:0]           write_addr;
  logic [63:0]          write_data;
  logic                 fill_bank;
  logic                 window_done;

  logic [1:0]           read_request;
  logic [7:0]           read_addr;
  logic [63:0]          read_data [4];

  logic [3:0]           macro_read;
  logic [3:0]           macro_enable;
  logic [7:0]           bank_addr [2];
  logic [3:0]           fail;
  logic [3:0]           bs_fail_q;

  // The flow stitches the scan chains
  assign scan_out = '0;

  // Pin registers
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      smp_valid_q <= 1'b0;
      cf_valid_out <= 1'b0;
      bi_valid_out <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid_in;
      cf_valid_out <= cf_valid_in;
      bi_valid_out <= bi_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_q <= smp_data_in;
    smp_channel_q <= smp_channel_in;
    smp_bin_q <= smp_bin_in;
    smp_last_q <= smp_last_in;
    cf_kind_out <= cf_kind_in;
    cf_index_out <= cf_index_in;
    cf_data_out <= cf_data_in;
    bi_write_out <= bi_write_in;
    bi_addr_out <= bi_addr_in;
    bi_value_out <= bi_value_in;
  end

  assign smp_tag = {smp_last_q, smp_channel_q, smp_bin_q};

  // Phase correction
  srp_cond_coefficients u_coefficients (
    .clk(clk),
    .rst(rst_q),
    .test_mode(test_mode),
    .write_valid(cf_valid_out),
    .write_kind(cf_kind_out),
    .write_channel(cf_index_out[4:0]),
    .write_data(cf_data_out),
    .read_channel(smp_channel_q),
    .coefficient(coefficient)
  );

  srp_cond_rotate #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_rotate (
    .clk(clk),
    .rst(rst_q),
    .test_mode(test_mode),
    .valid_in(smp_valid_q),
    .tag_in(smp_tag),
    .sample_in(smp_data_q),
    .coefficient_in(coefficient),
    .valid_out(rotated_valid),
    .tag_out(rotated_tag),
    .zero_out(rotated_zero),
    .half_out(rotated_half),
    .u_out(rotated_u),
    .v_out(rotated_v)
  );

  // Whitening
  srp_cond_whiten #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_whiten (
    .clk(clk),
    .rst(rst_q),
    .test_mode(test_mode),
    .valid_in(rotated_valid),
    .tag_in(rotated_tag),
    .zero_in(rotated_zero),
    .half_in(rotated_half),
    .u_in(rotated_u),
    .v_in(rotated_v),
    .valid_out(phasor_valid),
    .tag_out(phasor_tag),
    .sample_out(phasor_sample)
  );

  // Corner turn
  srp_cond_gather u_gather (
    .clk(clk),
    .rst(rst_q),
    .valid_in(phasor_valid),
    .tag_in(phasor_tag),
    .sample_in(phasor_sample),
    .write_request(write_request),
    .write_addr(write_addr),
    .write_data(write_data),
    .fill_bank(fill_bank),
    .window_done(window_done)
  );

  // The filling bank takes the write address, the other one the read address
  assign macro_read = {read_request[1], read_request[1], read_request[0], read_request[0]};
  assign macro_enable = write_request | macro_read;
  assign bank_addr[0] = fill_bank ? read_addr : write_addr;
  assign bank_addr[1] = fill_bank ? write_addr : read_addr;

  // The checks wait for the first reset, since the power-on state need not
  // keep them. The flag has no load but the checks, so synthesis drops it.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      checks_armed <= 1'b1;
    end
  end

  // No macro is read and written in one cycle
  assert property (@(posedge clk) disable iff (rst_q || !checks_armed) (write_request & macro_read) == '0);

  srp_ram_collar #(
    .WIDTH(64)
  ) u_ram_b0e (
    .clk(clk),
    .rst(rst_q),
    .bist_mode(bist_mode),
    .func_enable(macro_enable[0]),
    .func_write(write_request[0]),
    .func_addr(bank_addr[0]),
    .func_data(write_data),
    .read_data(read_data[0]),
    .bi_valid(bi_valid_out),
    .bi_write(bi_write_out),
    .bi_addr(bi_addr_out),
    .bi_value(bi_value_out),
    .fail(fail[0])
  );

  srp_ram_collar #(
    .WIDTH(64)
  ) u_ram_b0o (
    .clk(clk),
    .rst(rst_q),
    .bist_mode(bist_mode),
    .func_enable(macro_enable[1]),
    .func_write(write_request[1]),
    .func_addr(bank_addr[0]),
    .func_data(write_data),
    .read_data(read_data[1]),
    .bi_valid(bi_valid_out),
    .bi_write(bi_write_out),
    .bi_addr(bi_addr_out),
    .bi_value(bi_value_out),
    .fail(fail[1])
  );

  srp_ram_collar #(
    .WIDTH(64)
  ) u_ram_b1e (
    .clk(clk),
    .rst(rst_q),
    .bist_mode(bist_mode),
    .func_enable(macro_enable[2]),
    .func_write(write_request[2]),
    .func_addr(bank_addr[1]),
    .func_data(write_data),
    .read_data(read_data[2]),
    .bi_valid(bi_valid_out),
    .bi_write(bi_write_out),
    .bi_addr(bi_addr_out),
    .bi_value(bi_value_out),
    .fail(fail[2])
  );

  srp_ram_collar #(
    .WIDTH(64)
  ) u_ram_b1o (
    .clk(clk),
    .rst(rst_q),
    .bist_mode(bist_mode),
    .func_enable(macro_enable[3]),
    .func_write(write_request[3]),
    .func_addr(bank_addr[1]),
    .func_data(write_data),
    .read_data(read_data[3]),
    .bi_valid(bi_valid_out),
    .bi_write(bi_write_out),
    .bi_addr(bi_addr_out),
    .bi_value(bi_value_out),
    .fail(fail[3])
  );

  // Steering
  srp_cond_steer u_steer (
    .clk(clk),
    .rst(rst_q),
    .test_mode(test_mode),
    .window_done(window_done),
    .window_bank(fill_bank),
    .read_request(read_request),
    .read_addr(read_addr),
    .read_data(read_data),
    .bc_valid_out(bc_valid_out),
    .bc_pair_out(bc_pair_out),
    .bc_data_out(bc_data_out),
    .bc_start_out(bc_start_out)
  );

  // BIST status
  always_ff @(posedge clk) begin
    bs_fail_q <= fail;
  end

  always_comb begin
    bs_fail_out = '0;
    bs_fail_out[FAIL_COND +: 4] = bs_fail_q;
  end

endmodule
