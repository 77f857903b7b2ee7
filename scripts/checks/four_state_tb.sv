// Four-state reset bench of srp_top
module four_state_tb;

  localparam int RESET_EDGES = 8;
  localparam int CLOSED_EDGE = 3;
  localparam int RUN_EDGES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire in_ready;
  wire out_valid;

  // The data inputs float on purpose, so that an X leaking from them shows.
  srp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .bist_mode(1'b0),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_config(),
    .in_data(),
    .in_channel(),
    .in_bin(),
    .in_window(),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(),
    .scan_in(),
    .scan_out()
  );

  always #5 clk = ~clk;

  int errors = 0;
  int opened = -1;

  initial begin
    // Both ports come straight from registers, so they are unknown until
    // reset reaches them. If not, some register does not start unknown.
    #1;
    if (!$isunknown(in_ready) || !$isunknown(out_valid)) begin
      $display("before the first edge: in_ready %b, out_valid %b, expected unknown", in_ready, out_valid);
      errors++;
    end

    // Edge 0 is the first with rst_n low, and release edge 0 the first with it high
    for (int edge_count = 0; edge_count < RESET_EDGES + RUN_EDGES; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (edge_count == RESET_EDGES - 1) begin
        rst_n = 1'b1;
      end
      if (edge_count >= CLOSED_EDGE && $isunknown({in_ready, out_valid})) begin
        if (errors < 8) begin
          if (edge_count < RESET_EDGES) begin
            $display("after reset edge %0d: in_ready %b, out_valid %b", edge_count, in_ready, out_valid);
          end else begin
            $display("after release edge %0d: in_ready %b, out_valid %b", edge_count - RESET_EDGES, in_ready, out_valid);
          end
        end
        errors++;
      end
      if (edge_count >= RESET_EDGES && opened < 0 && in_ready === 1'b1) begin
        opened = edge_count - RESET_EDGES;
      end
    end

    if (opened < 0) begin
      $display("in_ready never high after release");
    end else begin
      $display("in_ready first high after release edge %0d", opened);
    end
    $display("unknown control outputs in %0d cycles", errors);
    $finish;
  end

endmodule

// Kit clock gate, from its Liberty state table (latch_posedge_precontrol)
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
