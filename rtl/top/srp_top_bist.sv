// March C- command generator and BIST status request.
// After reset the six March elements run over addresses 0 to 255, one
// operation a cycle, and a seventh element of 256 idle cycles lets the last
// compares and the bs_fail chain settle before the status report is asked
// for. The double elements alternate read and write at each address.
module srp_top_bist (
  input  logic       clk,
  input  logic       rst,
  input  logic       ports_open,
  input  logic       bist_mode,

  output logic       bi_valid,
  output logic       bi_write,
  output logic [7:0] bi_addr,
  output logic       bi_value,
  output logic       status_request
);

  localparam logic [2:0] SETTLE = 3'd6;
  localparam logic [2:0] FINISHED = 3'd7;

  logic [2:0] element;
  logic [7:0] address;
  logic       second;

  logic       running;
  logic       double;
  logic       descending;
  logic       address_step;

  // Element decode
  assign running = bist_mode && ports_open && element != FINISHED;
  assign double = element != 3'd0 && element < 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign address_step = !double || second;

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (running) begin
      second <= double && !second;
      if (address_step) begin
        address <= address + 1'b1;
        if (&address) begin
          element <= element + 1'b1;
        end
      end
    end
  end

  // Commands
  always_ff @(posedge clk) begin
    if (rst) begin
      bi_valid <= 1'b0;
      status_request <= 1'b0;
    end else begin
      bi_valid <= running && element < SETTLE;
      status_request <= running && element == SETTLE && &address;
    end
  end

  always_ff @(posedge clk) begin
    bi_write <= element == 3'd0 || second;
    bi_value <= double && second == element[0];
    bi_addr <= descending ? ~address : address;
  end

endmodule
