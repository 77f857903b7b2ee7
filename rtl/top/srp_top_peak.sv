// Power map writes, peak search and parabolic refinement.
// Results from tile 3 are registered, written to the power map at their
// candidate index and compared with the running maximum. We count the 256
// results of a window instead of trusting their order, so the first one
// always replaces the maximum and the last one starts the refinement, which
// reads both neighbours back and divides their drops from the peak.
module srp_top_peak (
  input  logic        clk,
  input  logic        rst,

  input  logic        pw_valid_in,
  input  logic [7:0]  pw_candidate_in,
  input  logic [31:0] pw_power_in,
  input  logic        bi_valid_in,
  input  logic        bi_write_in,
  input  logic [7:0]  bi_addr_in,
  input  logic        bi_value_in,

  output logic        map_enable,
  output logic        map_write,
  output logic [7:0]  map_addr,
  output logic [31:0] map_data,
  input  logic [31:0] map_read_data,
  output logic        map_bi_valid,
  output logic        map_bi_write,
  output logic [7:0]  map_bi_addr,
  output logic        map_bi_value,

  output logic        result_valid,
  output logic [7:0]  result_candidate,
  output logic [8:0]  result_offset,
  output logic        result_flag,
  output logic [31:0] result_power
);

  logic        pw_valid;
  logic [7:0]  pw_candidate;
  logic [31:0] pw_power;
  logic [7:0]  count;
  logic [7:0]  best_candidate;
  logic [31:0] best_power;
  logic [5:0]  refine;
  logic [31:0] map_read;
  logic [31:0] drop_low;
  logic [31:0] drop_high;

  logic        replace;
  logic        reading;
  logic [7:0]  neighbour;
  logic [31:0] drop;
  logic        edge_position;
  logic        divide_done;
  logic [8:0]  quotient;

  // Tile 3 capture
  always_ff @(posedge clk) begin
    if (rst) begin
      pw_valid <= 1'b0;
      map_bi_valid <= 1'b0;
    end else begin
      pw_valid <= pw_valid_in;
      map_bi_valid <= bi_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    pw_candidate <= pw_candidate_in;
    pw_power <= pw_power_in;
    map_bi_write <= bi_write_in;
    map_bi_addr <= bi_addr_in;
    map_bi_value <= bi_value_in;
  end

  // Running maximum, lower index on a tie
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 8'd0;
    end else if (pw_valid) begin
      count <= count + 1'b1;
    end
  end

  assign replace = count == 8'd0 || pw_power > best_power || (pw_power == best_power && pw_candidate < best_candidate);

  always_ff @(posedge clk) begin
    if (pw_valid && replace) begin
      best_candidate <= pw_candidate;
      best_power <= pw_power;
    end
  end

  // Refinement steps after the last result
  always_ff @(posedge clk) begin
    if (rst) begin
      refine <= '0;
    end else begin
      refine <= {refine[4:0], pw_valid && &count};
    end
  end

  // Map requests, results first and then the two neighbours
  assign reading = refine[0] || refine[1];
  assign neighbour = refine[0] ? best_candidate - 1'b1 : best_candidate + 1'b1;
  assign map_enable = pw_valid || reading;
  assign map_write = pw_valid;
  assign map_addr = reading ? neighbour : pw_candidate;
  assign map_data = pw_power;

  // Drops from the peak to its neighbours
  always_ff @(posedge clk) begin
    map_read <= map_read_data;
  end

  assign drop = best_power - map_read;

  always_ff @(posedge clk) begin
    if (refine[3]) begin
      drop_low <= drop;
    end
    if (refine[4]) begin
      drop_high <= drop;
    end
  end

  srp_top_divider u_divider (
    .clk(clk),
    .rst(rst),
    .start(refine[5]),
    .a(drop_low),
    .b(drop_high),
    .done(divide_done),
    .quotient(quotient)
  );

  // Offset and flag. Off the edges drop_low is at least 1, because an equal
  // left neighbour has the lower index and would be the peak, so the sum of
  // the drops is never zero there and needs no check.
  assign edge_position = best_candidate[5:0] == 6'd0 || &best_candidate[5:0];

  assign result_valid = divide_done;
  assign result_candidate = best_candidate;
  assign result_power = best_power;
  assign result_flag = edge_position;
  assign result_offset = result_flag ? 9'd0 : quotient;

endmodule
