// Bin base and delay row staging.
// Delay words of this tile's wave speed are staged by row, and a row goes
// into the delay table in the cycle after its fourth word has arrived. Any
// other delay word, also one of another wave speed, drops the staged words,
// so the four tiles together behave as the single staging of the block. The
// staging is empty again after every row write, so a partial update never
// reaches the table.
module srp_tile_config
  import srp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [1:0]   tile_id,
  input  logic         cf_valid,
  input  logic [1:0]   cf_kind,
  input  logic [11:0]  cf_index,
  input  logic [31:0]  cf_data,
  output logic [15:0]  bin_base,
  output logic         row_write,
  output logic [7:0]   row_address,
  output logic [127:0] row_data
);

  logic       delay_word;
  logic       delay_write;
  logic [7:0] word_row;
  logic [1:0] word;
  logic [3:0] word_valid;
  logic [3:0] next_valid;

  // Bin base
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_base <= '0;
    end else if (cf_valid && cf_kind == CF_BIN_BASE) begin
      bin_base <= cf_data[15:0];
    end
  end

  // Delay word decode
  assign delay_word = cf_valid && cf_kind == CF_DELAY;
  assign delay_write = delay_word && cf_index[11:10] == tile_id;
  assign word_row = {cf_index[9:4], cf_index[3:2]};
  assign word = cf_index[1:0];

  // Staging state
  assign row_write = &word_valid;

  always_comb begin
    next_valid = word_valid;
    if (row_write || (delay_word && !(delay_write && word_row == row_address))) begin
      next_valid = '0;
    end
    if (delay_write) begin
      next_valid[word] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= '0;
    end else begin
      word_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_write) begin
      row_address <= word_row;
    end
  end

  // Staged words, one gate per word
  for (genvar w = 0; w < 4; w++) begin : g_word
    logic        word_clk;
    logic [31:0] value;

    srp_clock_gate u_word_gate (
      .clk(clk),
      .enable(delay_write && word == 2'(w)),
      .test_mode(test_mode),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= cf_data;
    end

    assign row_data[32 * w +: 32] = value;
  end

endmodule
