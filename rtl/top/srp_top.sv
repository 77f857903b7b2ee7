// Mackenzie-SRP top level.
// The west region takes the input stream, checks the window order and drives
// the conditioner and the configuration and BIST chains. The conditioner and
// the four tiles form one chain from west to east, and the east region turns
// the results of tile 3 into the power map, the peak and the reports. Every
// signal between the two regions passes a register in the south band, next
// to the reset pipeline.
module srp_top
  import srp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_mode,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_config,
  input  logic [31:0] in_data,
  input  logic [4:0]  in_channel,
  input  logic [5:0]  in_bin,
  input  logic [7:0]  in_window,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  // The flow stitches the top's own two chains, so they have no RTL load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Reset
  logic              rst_partition;
  logic              rst_logic;
  logic              ports_open;

  // Skid buffer head
  logic              head_valid;
  logic              head_config;
  logic [31:0]       head_data;
  logic [4:0]        head_channel;
  logic [5:0]        head_bin;
  logic [7:0]        head_window;
  logic              head_pop;
  logic              last_allowed;
  logic              config_take;

  // Checker outputs
  logic              smp_valid;
  logic              smp_last;
  logic [31:0]       beat_data;
  logic [4:0]        beat_channel;
  logic [5:0]        beat_bin;
  logic [7:0]        beat_window;
  logic [7:0]        beat_tag;
  logic              error_valid;
  logic [1:0]        error_cause;

  // West chains into the conditioner
  logic              cf_valid;
  logic [1:0]        cf_kind;
  logic [11:0]       cf_index;
  logic [31:0]       cf_data;
  logic              bi_valid;
  logic              bi_write;
  logic [7:0]        bi_addr;
  logic              bi_value;
  logic              status_request;

  // South band
  logic              east_push;
  logic              east_error;
  logic [7:0]        east_tag;
  logic [1:0]        east_cause;
  logic [4:0]        east_channel;
  logic [5:0]        east_bin;
  logic [7:0]        east_window;
  logic              east_status_request;
  logic              report_done;
  logic              west_report_done;

  // Partition chain, link k enters tile k and link 4 leaves tile 3. Tile 3
  // drives the bc_ and cf_ links and bs_fail bit 8 of link 4 for nothing,
  // because the tiles are one hardened block.
  /* verilator lint_off UNUSEDSIGNAL */
  logic              bc_valid [SPEEDS+1];
  logic [3:0]        bc_pair [SPEEDS+1];
  logic [31:0]       bc_data [SPEEDS+1];
  logic              bc_start [SPEEDS+1];
  logic              cf_link_valid [SPEEDS+1];
  logic [1:0]        cf_link_kind [SPEEDS+1];
  logic [11:0]       cf_link_index [SPEEDS+1];
  logic [31:0]       cf_link_data [SPEEDS+1];
  logic [MACROS-1:0] bs_fail [SPEEDS+1];
  /* verilator lint_on UNUSEDSIGNAL */
  logic              bi_link_valid [SPEEDS+1];
  logic              bi_link_write [SPEEDS+1];
  logic [7:0]        bi_link_addr [SPEEDS+1];
  logic              bi_link_value [SPEEDS+1];
  logic              pw_valid [SPEEDS+1];
  logic [7:0]        pw_candidate [SPEEDS+1];
  logic [31:0]       pw_power [SPEEDS+1];

  // Power map
  logic              map_enable;
  logic              map_write;
  logic [7:0]        map_addr;
  logic [31:0]       map_data;
  logic [31:0]       map_read_data;
  logic              map_bi_valid;
  logic              map_bi_write;
  logic [7:0]        map_bi_addr;
  logic              map_bi_value;
  logic              map_fail;

  // Window results
  logic              result_valid;
  logic [7:0]        result_candidate;
  logic [8:0]        result_offset;
  logic              result_flag;
  logic [31:0]       result_power;

  // South band: reset
  srp_top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_partition(rst_partition),
    .rst_logic(rst_logic),
    .ports_open(ports_open)
  );

  // West region: input, checker, configuration, BIST
  srp_top_input u_input (
    .clk(clk),
    .rst(rst_logic),
    .ports_open(ports_open),
    .bist_mode(bist_mode),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_config(in_config),
    .in_data(in_data),
    .in_channel(in_channel),
    .in_bin(in_bin),
    .in_window(in_window),
    .head_valid(head_valid),
    .head_config(head_config),
    .head_data(head_data),
    .head_channel(head_channel),
    .head_bin(head_bin),
    .head_window(head_window),
    .head_pop(head_pop),
    .last_allowed(last_allowed)
  );

  srp_top_check u_check (
    .clk(clk),
    .rst(rst_logic),
    .head_valid(head_valid),
    .head_config(head_config),
    .head_data(head_data),
    .head_channel(head_channel),
    .head_bin(head_bin),
    .head_window(head_window),
    .head_pop(head_pop),
    .config_take(config_take),
    .last_allowed(last_allowed),
    .report_done(west_report_done),
    .smp_valid(smp_valid),
    .smp_last(smp_last),
    .beat_data(beat_data),
    .beat_channel(beat_channel),
    .beat_bin(beat_bin),
    .beat_window(beat_window),
    .beat_tag(beat_tag),
    .error_valid(error_valid),
    .error_cause(error_cause)
  );

  srp_top_config u_config (
    .clk(clk),
    .rst(rst_logic),
    .take(config_take),
    .window(head_window),
    .channel(head_channel),
    .bin(head_bin),
    .data(head_data),
    .cf_valid(cf_valid),
    .cf_kind(cf_kind),
    .cf_index(cf_index),
    .cf_data(cf_data)
  );

  srp_top_bist u_bist (
    .clk(clk),
    .rst(rst_logic),
    .ports_open(ports_open),
    .bist_mode(bist_mode),
    .bi_valid(bi_valid),
    .bi_write(bi_write),
    .bi_addr(bi_addr),
    .bi_value(bi_value),
    .status_request(status_request)
  );

  // South band: region crossing
  srp_top_band u_band (
    .clk(clk),
    .rst(rst_logic),
    .west_push(smp_last),
    .west_error(error_valid),
    .west_tag(beat_tag),
    .west_cause(error_cause),
    .west_channel(beat_channel),
    .west_bin(beat_bin),
    .west_window(beat_window),
    .west_status_request(status_request),
    .east_report_done(report_done),
    .east_push(east_push),
    .east_error(east_error),
    .east_tag(east_tag),
    .east_cause(east_cause),
    .east_channel(east_channel),
    .east_bin(east_bin),
    .east_window(east_window),
    .east_status_request(east_status_request),
    .west_report_done(west_report_done)
  );

  // Conditioner
  srp_cond u_cond (
    .clk(clk),
    .rst(rst_partition),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .smp_valid_in(smp_valid),
    .smp_data_in(beat_data),
    .smp_channel_in(beat_channel),
    .smp_bin_in(beat_bin),
    .smp_last_in(smp_last),
    .cf_valid_in(cf_valid),
    .cf_kind_in(cf_kind),
    .cf_index_in(cf_index),
    .cf_data_in(cf_data),
    .bi_valid_in(bi_valid),
    .bi_write_in(bi_write),
    .bi_addr_in(bi_addr),
    .bi_value_in(bi_value),
    .scan_in(scan_in[3:2]),
    .bc_valid_out(bc_valid[0]),
    .bc_pair_out(bc_pair[0]),
    .bc_data_out(bc_data[0]),
    .bc_start_out(bc_start[0]),
    .cf_valid_out(cf_link_valid[0]),
    .cf_kind_out(cf_link_kind[0]),
    .cf_index_out(cf_link_index[0]),
    .cf_data_out(cf_link_data[0]),
    .bi_valid_out(bi_link_valid[0]),
    .bi_write_out(bi_link_write[0]),
    .bi_addr_out(bi_link_addr[0]),
    .bi_value_out(bi_link_value[0]),
    .bs_fail_out(bs_fail[0]),
    .scan_out(scan_out[3:2])
  );

  // Steering tiles
  assign pw_valid[0] = 1'b0;
  assign pw_candidate[0] = 8'd0;
  assign pw_power[0] = 32'd0;

  srp_tile u_tile0 (
    .clk(clk),
    .rst(rst_partition),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .tile_id(2'd0),
    .bc_valid_in(bc_valid[0]),
    .bc_pair_in(bc_pair[0]),
    .bc_data_in(bc_data[0]),
    .bc_start_in(bc_start[0]),
    .cf_valid_in(cf_link_valid[0]),
    .cf_kind_in(cf_link_kind[0]),
    .cf_index_in(cf_link_index[0]),
    .cf_data_in(cf_link_data[0]),
    .bi_valid_in(bi_link_valid[0]),
    .bi_write_in(bi_link_write[0]),
    .bi_addr_in(bi_link_addr[0]),
    .bi_value_in(bi_link_value[0]),
    .bs_fail_in(bs_fail[0]),
    .pw_valid_in(pw_valid[0]),
    .pw_candidate_in(pw_candidate[0]),
    .pw_power_in(pw_power[0]),
    .scan_in(scan_in[6:4]),
    .bc_valid_out(bc_valid[1]),
    .bc_pair_out(bc_pair[1]),
    .bc_data_out(bc_data[1]),
    .bc_start_out(bc_start[1]),
    .cf_valid_out(cf_link_valid[1]),
    .cf_kind_out(cf_link_kind[1]),
    .cf_index_out(cf_link_index[1]),
    .cf_data_out(cf_link_data[1]),
    .bi_valid_out(bi_link_valid[1]),
    .bi_write_out(bi_link_write[1]),
    .bi_addr_out(bi_link_addr[1]),
    .bi_value_out(bi_link_value[1]),
    .bs_fail_out(bs_fail[1]),
    .pw_valid_out(pw_valid[1]),
    .pw_candidate_out(pw_candidate[1]),
    .pw_power_out(pw_power[1]),
    .scan_out(scan_out[6:4])
  );

  srp_tile u_tile1 (
    .clk(clk),
    .rst(rst_partition),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .tile_id(2'd1),
    .bc_valid_in(bc_valid[1]),
    .bc_pair_in(bc_pair[1]),
    .bc_data_in(bc_data[1]),
    .bc_start_in(bc_start[1]),
    .cf_valid_in(cf_link_valid[1]),
    .cf_kind_in(cf_link_kind[1]),
    .cf_index_in(cf_link_index[1]),
    .cf_data_in(cf_link_data[1]),
    .bi_valid_in(bi_link_valid[1]),
    .bi_write_in(bi_link_write[1]),
    .bi_addr_in(bi_link_addr[1]),
    .bi_value_in(bi_link_value[1]),
    .bs_fail_in(bs_fail[1]),
    .pw_valid_in(pw_valid[1]),
    .pw_candidate_in(pw_candidate[1]),
    .pw_power_in(pw_power[1]),
    .scan_in(scan_in[9:7]),
    .bc_valid_out(bc_valid[2]),
    .bc_pair_out(bc_pair[2]),
    .bc_data_out(bc_data[2]),
    .bc_start_out(bc_start[2]),
    .cf_valid_out(cf_link_valid[2]),
    .cf_kind_out(cf_link_kind[2]),
    .cf_index_out(cf_link_index[2]),
    .cf_data_out(cf_link_data[2]),
    .bi_valid_out(bi_link_valid[2]),
    .bi_write_out(bi_link_write[2]),
    .bi_addr_out(bi_link_addr[2]),
    .bi_value_out(bi_link_value[2]),
    .bs_fail_out(bs_fail[2]),
    .pw_valid_out(pw_valid[2]),
    .pw_candidate_out(pw_candidate[2]),
    .pw_power_out(pw_power[2]),
    .scan_out(scan_out[9:7])
  );

  srp_tile u_tile2 (
    .clk(clk),
    .rst(rst_partition),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .tile_id(2'd2),
    .bc_valid_in(bc_valid[2]),
    .bc_pair_in(bc_pair[2]),
    .bc_data_in(bc_data[2]),
    .bc_start_in(bc_start[2]),
    .cf_valid_in(cf_link_valid[2]),
    .cf_kind_in(cf_link_kind[2]),
    .cf_index_in(cf_link_index[2]),
    .cf_data_in(cf_link_data[2]),
    .bi_valid_in(bi_link_valid[2]),
    .bi_write_in(bi_link_write[2]),
    .bi_addr_in(bi_link_addr[2]),
    .bi_value_in(bi_link_value[2]),
    .bs_fail_in(bs_fail[2]),
    .pw_valid_in(pw_valid[2]),
    .pw_candidate_in(pw_candidate[2]),
    .pw_power_in(pw_power[2]),
    .scan_in(scan_in[12:10]),
    .bc_valid_out(bc_valid[3]),
    .bc_pair_out(bc_pair[3]),
    .bc_data_out(bc_data[3]),
    .bc_start_out(bc_start[3]),
    .cf_valid_out(cf_link_valid[3]),
    .cf_kind_out(cf_link_kind[3]),
    .cf_index_out(cf_link_index[3]),
    .cf_data_out(cf_link_data[3]),
    .bi_valid_out(bi_link_valid[3]),
    .bi_write_out(bi_link_write[3]),
    .bi_addr_out(bi_link_addr[3]),
    .bi_value_out(bi_link_value[3]),
    .bs_fail_out(bs_fail[3]),
    .pw_valid_out(pw_valid[3]),
    .pw_candidate_out(pw_candidate[3]),
    .pw_power_out(pw_power[3]),
    .scan_out(scan_out[12:10])
  );

  srp_tile u_tile3 (
    .clk(clk),
    .rst(rst_partition),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .tile_id(2'd3),
    .bc_valid_in(bc_valid[3]),
    .bc_pair_in(bc_pair[3]),
    .bc_data_in(bc_data[3]),
    .bc_start_in(bc_start[3]),
    .cf_valid_in(cf_link_valid[3]),
    .cf_kind_in(cf_link_kind[3]),
    .cf_index_in(cf_link_index[3]),
    .cf_data_in(cf_link_data[3]),
    .bi_valid_in(bi_link_valid[3]),
    .bi_write_in(bi_link_write[3]),
    .bi_addr_in(bi_link_addr[3]),
    .bi_value_in(bi_link_value[3]),
    .bs_fail_in(bs_fail[3]),
    .pw_valid_in(pw_valid[3]),
    .pw_candidate_in(pw_candidate[3]),
    .pw_power_in(pw_power[3]),
    .scan_in(scan_in[15:13]),
    .bc_valid_out(bc_valid[4]),
    .bc_pair_out(bc_pair[4]),
    .bc_data_out(bc_data[4]),
    .bc_start_out(bc_start[4]),
    .cf_valid_out(cf_link_valid[4]),
    .cf_kind_out(cf_link_kind[4]),
    .cf_index_out(cf_link_index[4]),
    .cf_data_out(cf_link_data[4]),
    .bi_valid_out(bi_link_valid[4]),
    .bi_write_out(bi_link_write[4]),
    .bi_addr_out(bi_link_addr[4]),
    .bi_value_out(bi_link_value[4]),
    .bs_fail_out(bs_fail[4]),
    .pw_valid_out(pw_valid[4]),
    .pw_candidate_out(pw_candidate[4]),
    .pw_power_out(pw_power[4]),
    .scan_out(scan_out[15:13])
  );

  // East region: power map, peak, reports
  srp_top_peak u_peak (
    .clk(clk),
    .rst(rst_logic),
    .pw_valid_in(pw_valid[SPEEDS]),
    .pw_candidate_in(pw_candidate[SPEEDS]),
    .pw_power_in(pw_power[SPEEDS]),
    .bi_valid_in(bi_link_valid[SPEEDS]),
    .bi_write_in(bi_link_write[SPEEDS]),
    .bi_addr_in(bi_link_addr[SPEEDS]),
    .bi_value_in(bi_link_value[SPEEDS]),
    .map_enable(map_enable),
    .map_write(map_write),
    .map_addr(map_addr),
    .map_data(map_data),
    .map_read_data(map_read_data),
    .map_bi_valid(map_bi_valid),
    .map_bi_write(map_bi_write),
    .map_bi_addr(map_bi_addr),
    .map_bi_value(map_bi_value),
    .result_valid(result_valid),
    .result_candidate(result_candidate),
    .result_offset(result_offset),
    .result_flag(result_flag),
    .result_power(result_power)
  );

  srp_ram_collar #(.WIDTH(32)) u_ram_map (
    .clk(clk),
    .rst(rst_logic),
    .bist_mode(bist_mode),
    .func_enable(map_enable),
    .func_write(map_write),
    .func_addr(map_addr),
    .func_data(map_data),
    .read_data(map_read_data),
    .bi_valid(map_bi_valid),
    .bi_write(map_bi_write),
    .bi_addr(map_bi_addr),
    .bi_value(map_bi_value),
    .fail(map_fail)
  );

  srp_top_report u_report (
    .clk(clk),
    .rst(rst_logic),
    .ports_open(ports_open),
    .push_valid(east_push),
    .push_tag(east_tag),
    .result_valid(result_valid),
    .result_candidate(result_candidate),
    .result_offset(result_offset),
    .result_flag(result_flag),
    .result_power(result_power),
    .error_valid(east_error),
    .error_tag(east_tag),
    .error_cause(east_cause),
    .error_channel(east_channel),
    .error_bin(east_bin),
    .error_window(east_window),
    .status_request(east_status_request),
    .chain_fail(bs_fail[SPEEDS][FAIL_MAP-1:0]),
    .map_fail(map_fail),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .report_done(report_done)
  );

  // Top's own scan chains
  assign scan_out[1:0] = 2'b00;

endmodule
