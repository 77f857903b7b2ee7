// Overwriting model of an ASAP7 fakeram, shared by the three macro models.
// A write replaces the word and a read returns it on the next edge. The read
// data holds while the macro is idle or writing. With +fault_macro=A,B,...,
// every instance whose path (letters and digits only) contains one of the
// names reads bit 0 of word 77 as +fault_stuck (1 unless given), for the BIST
// fault runs.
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
  bit stuck_value;

  // Fault selection by instance path
  initial begin
    string wanted;
    string names;
    string path;
    string letters;
    int stuck;
    faulty = 1'b0;
    stuck_value = 1'b1;
    if ($value$plusargs("fault_stuck=%d", stuck)) begin
      stuck_value = stuck != 0;
    end
    if ($value$plusargs("fault_macro=%s", names)) begin
      path = $sformatf("%m");
      letters = "";
      for (int i = 0; i < path.len(); i++) begin
        byte c;
        c = path[i];
        if ((c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9")) begin
          letters = {letters, string'(c)};
        end
      end
      wanted = "";
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          for (int j = 0; wanted.len() > 0 && j + wanted.len() <= letters.len(); j++) begin
            if (letters.substr(j, j + wanted.len() - 1) == wanted) begin
              faulty = 1'b1;
            end
          end
          wanted = "";
        end else begin
          wanted = {wanted, string'(names[i])};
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
        rd_out[0] <= stuck_value;
      end
    end
  end

endmodule
