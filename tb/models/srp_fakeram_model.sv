// Overwriting model of an ASAP7 fakeram, shared by the three macro models.
// A write replaces the word and a read returns it on the next edge. The read
// data holds while the macro is idle or writing. With +fault_macro=NAME, the
// instance whose path (letters and digits only) contains NAME reads bit 0 of
// word 77 as 1, for the BIST fault run.
module srp_fakeram_model #(
  parameter int BITS = 64
) (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0]      addr_in,
  input  logic [BITS-1:0] wd_in,
  output logic [BITS-1:0] rd_out
);

  localparam logic [7:0] FAULT_ADDR = 8'd77;

  logic [BITS-1:0] mem [0:255];
  bit faulty;

  // Fault selection by instance path
  initial begin
    string wanted;
    string path;
    string letters;
    faulty = 1'b0;
    if ($value$plusargs("fault_macro=%s", wanted)) begin
      path = $sformatf("%m");
      letters = "";
      for (int i = 0; i < path.len(); i++) begin
        byte c;
        c = path[i];
        if ((c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9")) begin
          letters = {letters, string'(c)};
        end
      end
      for (int i = 0; i + wanted.len() <= letters.len(); i++) begin
        if (letters.substr(i, i + wanted.len() - 1) == wanted) begin
          faulty = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (faulty && addr_in == FAULT_ADDR) begin
        rd_out[0] <= 1'b1;
      end
    end
  end

endmodule
