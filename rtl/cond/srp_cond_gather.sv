// Gathers four bins of one channel into a corner-turn word. Bin 4m + i of
// channel ch lands in bits 16i + 15 to 16i of word 16 * (ch >> 1) + m, in
// the even or odd macro of the bank being filled. The banks swap after the
// last sample of a complete window, which also starts the steering.
module srp_cond_gather (
  input  logic        clk,
  input  logic        rst,

  input  logic        valid_in,
  input  logic [11:0] tag_in,
  input  logic [15:0] sample_in,

  output logic [3:0]  write_request,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  output logic        fill_bank,
  output logic        window_done
);

  logic [5:0]  bin;
  logic [4:0]  channel;
  logic        last;
  logic [15:0] slot [3];
  logic        word_done;

  assign bin = tag_in[5:0];
  assign channel = tag_in[10:6];
  assign last = tag_in[11];

  // Bins 4m to 4m + 2 wait here for bin 4m + 3
  for (genvar index = 0; index < 3; index++) begin : g_slot
    always_ff @(posedge clk) begin
      if (valid_in && bin[1:0] == 2'(index)) begin
        slot[index] <= sample_in;
      end
    end
  end

  // Write request, one macro of the filling bank
  assign word_done = valid_in && bin[1:0] == 2'd3;
  assign write_addr = {channel[4:1], bin[5:2]};
  assign write_data = {sample_in, slot[2], slot[1], slot[0]};

  for (genvar macro = 0; macro < 4; macro++) begin : g_request
    assign write_request[macro] = word_done && {fill_bank, channel[0]} == 2'(macro);
  end

  // Bank swap
  assign window_done = valid_in && last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_bank <= 1'b0;
    end else if (window_done) begin
      fill_bank <= !fill_bank;
    end
  end

endmodule
