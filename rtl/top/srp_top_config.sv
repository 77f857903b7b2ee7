// Configuration decoder, packets to typed writes on the cf_ chain
module srp_top_config
  import srp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        take,
  input  logic [7:0]  window,
  input  logic [4:0]  channel,
  input  logic [5:0]  bin,
  input  logic [31:0] data,

  output logic        cf_valid,
  output logic [1:0]  cf_kind,
  output logic [11:0] cf_index,
  output logic [31:0] cf_data
);

  logic delay_word;
  logic known;

  // Register select
  assign delay_word = window[7:2] == 6'd1;
  assign known = window[7:1] == 7'd0 || delay_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      cf_valid <= 1'b0;
    end else begin
      cf_valid <= take && known;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cf_kind <= delay_word ? CF_DELAY : (window[0] ? CF_BIN_BASE : CF_COEFFICIENT);
      cf_index <= delay_word ? {window[1:0], bin, channel[4:1]} : {7'd0, channel};
      cf_data <= data;
    end
  end

endmodule
