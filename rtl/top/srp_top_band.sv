// Register stage of the south band between the west and east regions
module srp_top_band (
  input  logic       clk,
  input  logic       rst,

  input  logic       west_push,
  input  logic       west_error,
  input  logic [7:0] west_tag,
  input  logic [1:0] west_cause,
  input  logic [4:0] west_channel,
  input  logic [5:0] west_bin,
  input  logic [7:0] west_window,
  input  logic       west_status_request,
  input  logic       east_report_done,

  output logic       east_push,
  output logic       east_error,
  output logic [7:0] east_tag,
  output logic [1:0] east_cause,
  output logic [4:0] east_channel,
  output logic [5:0] east_bin,
  output logic [7:0] east_window,
  output logic       east_status_request,
  output logic       west_report_done
);

  always_ff @(posedge clk) begin
    if (rst) begin
      east_push <= 1'b0;
      east_error <= 1'b0;
      east_status_request <= 1'b0;
      west_report_done <= 1'b0;
    end else begin
      east_push <= west_push;
      east_error <= west_error;
      east_status_request <= west_status_request;
      west_report_done <= east_report_done;
    end
  end

  always_ff @(posedge clk) begin
    east_tag <= west_tag;
    east_cause <= west_cause;
    east_channel <= west_channel;
    east_bin <= west_bin;
    east_window <= west_window;
  end

endmodule
