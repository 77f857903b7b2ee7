// Steering schedule of a window.
// A row counter starts at bc_start and steps through the channel groups of
// every position and bin, one group a cycle, and requests the delay row that
// holds the group. The flags of each group move down shift registers beside
// the data, so a stage always sees the bin and group of the row it holds, and
// the next window can follow the last group without a gap.
module srp_tile_sequencer
  import srp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic [15:0]           bin_base,
  output logic                  steer_read,
  output logic [7:0]            steer_address,
  output logic [15:0]           bin_step,
  output logic                  copy,
  output logic [GROUP_BITS-1:0] group,
  output logic                  half,
  output logic                  beam_start,
  output logic                  advance,
  output logic                  fresh,
  output logic                  insert,
  output logic [5:0]            position
);

  // Stage n holds the row requested n cycles earlier
  localparam int STEP_STAGE = 2;
  localparam int HALF_STAGE = 3;
  localparam int COPY_STAGE = 4;
  localparam int SELECT_STAGE = 5;
  localparam int BEAM_STAGE = 8;
  localparam int RING_STAGE = 11;

  logic                                  running;
  logic [WINDOW_BITS-1:0]                row;
  logic [WINDOW_BITS-1:BIN_CYCLE_BITS]   row_bin;
  logic [GROUP_BITS-1:0]                 row_group;
  logic [COPY_STAGE:1]                   bin_pipe;
  logic [RING_STAGE:1]                   first_pipe;
  logic [RING_STAGE:1]                   last_pipe;
  logic [SELECT_STAGE:1][GROUP_BITS-1:0] group_pipe;
  logic [BEAM_STAGE:1]                   start_pipe;
  logic [RING_STAGE:1]                   candidate_pipe;

  // Row counter, {bin, position, group}
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running) begin
      running <= !(&row);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row <= '0;
    end else if (running) begin
      row <= row + 1;
    end
  end

  assign row_bin = row[WINDOW_BITS-1:BIN_CYCLE_BITS];
  assign row_group = row[GROUP_BITS-1:0];

  // At two lanes a row holds two groups and is read once for each.
  assign steer_read = running;
  assign steer_address = row[BIN_CYCLE_BITS-1:ROW_GROUP_BITS];

  // Row flags
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_pipe <= '0;
      candidate_pipe <= '0;
    end else begin
      bin_pipe <= {bin_pipe[COPY_STAGE-1:1], running && row[BIN_CYCLE_BITS-1:0] == '0};
      candidate_pipe <= {candidate_pipe[RING_STAGE-1:1], running && &row_group};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[RING_STAGE-1:1], row_bin == '0};
    last_pipe <= {last_pipe[RING_STAGE-1:1], &row_bin};
    group_pipe <= {group_pipe[SELECT_STAGE-1:1], row_group};
    start_pipe <= {start_pipe[BEAM_STAGE-1:1], row_group == '0};
  end

  // Bin step K + b, ready with the delay row
  always_ff @(posedge clk) begin
    if (bin_pipe[STEP_STAGE]) begin
      bin_step <= first_pipe[STEP_STAGE] ? bin_base : bin_step + 1;
    end
  end

  assign copy = bin_pipe[COPY_STAGE];
  assign group = group_pipe[SELECT_STAGE];
  assign beam_start = start_pipe[BEAM_STAGE];
  assign advance = candidate_pipe[RING_STAGE];
  assign fresh = first_pipe[RING_STAGE];

  // Odd group, in step with the delay row register
  assign half = group_pipe[HALF_STAGE][0];

  // Final powers of the last bin
  always_ff @(posedge clk) begin
    if (rst) begin
      insert <= 1'b0;
    end else begin
      insert <= candidate_pipe[RING_STAGE] && last_pipe[RING_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (insert) begin
      position <= position + 1;
    end
  end

endmodule
