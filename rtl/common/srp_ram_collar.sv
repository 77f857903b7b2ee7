// Single-port SRAM with its input register, BIST mux and compare.
// The functional request is registered here, next to the macro pins, and
// bist_mode selects the BIST command in front of that register. A BIST read
// is compared one cycle after the macro has clocked it, against the
// background word, and a mismatch sets the sticky fail bit.
module srp_ram_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             bist_mode,

  input  logic             func_enable,
  input  logic             func_write,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_data,
  output logic [WIDTH-1:0] read_data,

  input  logic             bi_valid,
  input  logic             bi_write,
  input  logic [7:0]       bi_addr,
  input  logic             bi_value,
  output logic             fail
);

  logic             enable_q;
  logic             write_q;
  logic [7:0]       addr_q;
  logic [WIDTH-1:0] data_q;
  logic             compare_q;
  logic             expected_q;

  // Macro input register
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else if (bist_mode) begin
      enable_q <= bi_valid;
      write_q <= bi_write;
    end else begin
      enable_q <= func_enable;
      write_q <= func_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_mode) begin
      addr_q <= bi_addr;
      data_q <= {WIDTH{bi_value}};
    end else begin
      addr_q <= func_addr;
      data_q <= func_data;
    end
  end

  // Macro
  if (WIDTH == 128) begin : g_ram
    fakeram_256x128 u_macro (
      .clk(clk),
      .ce_in(enable_q),
      .we_in(write_q),
      .addr_in(addr_q),
      .wd_in(data_q),
      .rd_out(read_data)
    );
  end else if (WIDTH == 64) begin : g_ram
    fakeram_256x64 u_macro (
      .clk(clk),
      .ce_in(enable_q),
      .we_in(write_q),
      .addr_in(addr_q),
      .wd_in(data_q),
      .rd_out(read_data)
    );
  end else begin : g_ram
    fakeram7_256x32 u_macro (
      .clk(clk),
      .ce_in(enable_q),
      .we_in(write_q),
      .addr_in(addr_q),
      .wd_in(data_q),
      .rd_out(read_data)
    );
  end

  // BIST compare
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_q <= 1'b0;
      fail <= 1'b0;
    end else begin
      compare_q <= bist_mode && enable_q && !write_q;
      if (compare_q && read_data != {WIDTH{expected_q}}) begin
        fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    expected_q <= data_q[0];
  end

endmodule
