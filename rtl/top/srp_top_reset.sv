// Reset synchronizer and distribution pipeline of the south band.
// The synchronized reset closes both ports at once and reaches the partition
// pins four stages later, so the ports are closed before anything behind
// them is reset. The top's own logic takes the same register as a partition
// pin would.
module srp_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_partition,
  output logic rst_logic,
  output logic ports_open
);

  logic       rst_sync;
  logic [5:0] rst_pipe;

  srp_reset_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst_sync)
  );

  always_ff @(posedge clk) begin
    rst_pipe <= {rst_pipe[4:0], rst_sync};
  end

  always_ff @(posedge clk) begin
    rst_logic <= rst_pipe[3];
  end

  assign rst_partition = rst_pipe[3];

  // Stages 5 and 6 only mirror the pin register and the optional second
  // stage inside a partition. Keeping the ports closed while any stage is
  // set also covers the gap that a short pulse leaves behind rst_sync.
  assign ports_open = !rst_sync && !(|rst_pipe);

endmodule
