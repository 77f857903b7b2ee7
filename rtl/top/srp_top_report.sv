// Report formatter and east output register.
// Window reports wait in a four-entry queue and always go first, and an error
// report waits in a register of its own until the queue is empty. A second
// error while one waits only raises the lost count, which the next window or
// error report carries and then clears. Tags come from the west in a
// two-entry FIFO, since the next window can complete before a report leaves.
module srp_top_report
  import srp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        ports_open,

  input  logic        push_valid,
  input  logic [7:0]  push_tag,

  input  logic        result_valid,
  input  logic [7:0]  result_candidate,
  input  logic [8:0]  result_offset,
  input  logic        result_flag,
  input  logic [31:0] result_power,

  input  logic        error_valid,
  input  logic [7:0]  error_tag,
  input  logic [1:0]  error_cause,
  input  logic [4:0]  error_channel,
  input  logic [5:0]  error_bin,
  input  logic [7:0]  error_window,

  input  logic        status_request,
  input  logic [FAIL_MAP-1:0] chain_fail,
  input  logic        map_fail,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        report_done
);

  localparam int ENTRY_BITS = 58;

  logic [7:0]            tag_entry [2];
  logic                  tag_write;
  logic                  tag_read;

  logic [ENTRY_BITS-1:0] queue_entry [4];
  logic [2:0]            queue_write;
  logic [2:0]            queue_read;
  logic [ENTRY_BITS-1:0] queue_head;

  logic                  error_pending;
  logic [28:0]           error_detail;
  logic [3:0]            lost;
  logic [FAIL_MAP-1:0]   chain_fail_q;

  logic                  free;
  logic                  queued;
  logic                  send_window;
  logic                  send_error;
  logic                  send_status;
  logic                  accept_error;
  logic                  lose_error;
  logic [MACROS-1:0]     status_fail;

  // Tag FIFO
  always_ff @(posedge clk) begin
    if (push_valid) begin
      tag_entry[tag_write] <= push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= 1'b0;
      tag_read <= 1'b0;
    end else begin
      tag_write <= tag_write ^ push_valid;
      tag_read <= tag_read ^ result_valid;
    end
  end

  // Window report queue
  always_ff @(posedge clk) begin
    if (result_valid) begin
      queue_entry[queue_write[1:0]] <= {tag_entry[tag_read], result_candidate, result_offset, result_flag, result_power};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_write <= queue_write + 3'(result_valid);
      queue_read <= queue_read + 3'(send_window);
    end
  end

  assign queue_head = queue_entry[queue_read[1:0]];
  assign queued = queue_write != queue_read;

  // Output priority
  assign free = !out_valid || out_ready;
  assign send_window = free && queued;
  assign send_error = free && !queued && error_pending;
  assign send_status = free && !queued && !error_pending && status_request;

  // Error register and lost count
  assign accept_error = error_valid && (!error_pending || send_error);
  assign lose_error = error_valid && error_pending && !send_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_pending <= 1'b0;
    end else begin
      error_pending <= accept_error || (error_pending && !send_error);
    end
  end

  always_ff @(posedge clk) begin
    if (accept_error) begin
      error_detail <= {error_tag, error_cause, error_channel, error_bin, error_window};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost <= 4'd0;
    end else if (send_window || send_error) begin
      lost <= {3'd0, lose_error};
    end else if (lose_error && lost != 4'd15) begin
      lost <= lost + 1'b1;
    end
  end

  // BIST status
  always_ff @(posedge clk) begin
    chain_fail_q <= chain_fail;
  end

  assign status_fail = {map_fail, chain_fail_q};

  // Output register
  always_ff @(posedge clk) begin
    out_valid <= ports_open && (send_window || send_error || send_status || !free);
  end

  always_ff @(posedge clk) begin
    if (send_window) begin
      out_data <= {2'b01, queue_head[57:32], lost, queue_head[31:0]};
    end else if (send_error) begin
      out_data <= {2'b10, error_detail, 29'd0, lost};
    end else if (send_status) begin
      out_data <= {2'b11, 53'd0, status_fail};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_done <= 1'b0;
    end else begin
      report_done <= out_valid && out_ready && !out_data[63];
    end
  end

endmodule
