// Self-checking top-level testbench of Mackenzie-SRP
`timescale 1ns/1ps

module srp_tb;

  import srp_pkg::LANES;

  // limits of the interface
  localparam longint WINDOW_PERIOD = 65536 / LANES;
  localparam longint LATENCY_LIMIT = WINDOW_PERIOD + 96;
  localparam longint CONFIG_HOLD = WINDOW_PERIOD + 128;
  localparam longint BIST_LIMIT = 12000;
  localparam int MAX_OUTSTANDING = 3;
  localparam int LAST_INDEX = 2047;

  // limits of the bench
  localparam int STIM_WORDS = 1 << 20;
  localparam int EXPECT_WORDS = 1 << 16;
  localparam int MAX_REPORTS = 4096;
  localparam int PENDING_DEPTH = 8;
  localparam int POWER_ON_CYCLES = 8;
  localparam int TAIL_CYCLES = 4096;
  localparam longint STALL_LIMIT = 5 * WINDOW_PERIOD / 2;
  localparam longint CYCLE_LIMIT = 2_000_000;
  localparam logic [63:0] EMPTY_WORD = '1;

  localparam logic [1:0] KIND_WINDOW = 2'b01;
  localparam logic [1:0] KIND_ERROR = 2'b10;
  localparam logic [1:0] KIND_BIST = 2'b11;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_mode = 1'b0;
  logic in_valid = 1'b0;
  wire in_ready;
  logic in_config = 1'b0;
  logic [31:0] in_data = '0;
  logic [4:0] in_channel = '0;
  logic [5:0] in_bin = '0;
  logic [7:0] in_window = '0;
  wire out_valid;
  logic out_ready = 1'b1;
  wire [63:0] out_data;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  srp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_config(in_config),
    .in_data(in_data),
    .in_channel(in_channel),
    .in_bin(in_bin),
    .in_window(in_window),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock and cycle count
  real period_ns = 0.889;
  real high_ns = 0.444;
  real low_ns = 0.445;
  longint cycle = 0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      // The half periods come from a plusarg, so Verilator cannot prove them nonzero.
      /* verilator lint_off ZERODLY */
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
      /* verilator lint_on ZERODLY */
    end
  end

  // A process woken by a rising edge reads the index of that edge here. The
  // driver, woken by the falling edge, reads the index of the next rising edge.
  always @(posedge clk) cycle <= cycle + 1;

  // run selection
  string test_name = "";
  bit bist_run = 1'b0;
  bit workload_run = 1'b0;
  bit backpressure_run = 1'b0;
  int fault_bit = -1;
  logic [8:0] fault_bits = '0;
  bit failed = 1'b0;

  task automatic fail(string reason);
    if (!failed) $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    failed = 1'b1;
    $finish;
  endtask

  // case files
  logic [63:0] stim [STIM_WORDS];
  logic [63:0] expect_words [EXPECT_WORDS];
  logic [63:0] expect_value [1:3][MAX_REPORTS];
  logic [63:0] expect_mask [1:3][MAX_REPORTS];
  int expect_segment [1:3][MAX_REPORTS];
  int expect_count [1:3] = '{0, 0, 0};
  int expect_next [1:3] = '{0, 0, 0};
  int received [1:3] = '{0, 0, 0};
  int markers = 0;

  task automatic load_cases();
    string stem;
    int kind;
    stem = $sformatf("tests/cases/lanes%0d/%s", LANES, test_name);
    for (int i = 0; i < STIM_WORDS; i++) stim[i] = EMPTY_WORD;
    for (int i = 0; i < EXPECT_WORDS; i++) expect_words[i] = EMPTY_WORD;
    $readmemh({stem, ".stim"}, stim);
    $readmemh({stem, ".expect"}, expect_words);
    if (stim[0] == EMPTY_WORD) fail({"no stimulus read from ", stem, ".stim"});
    if (expect_words[0] == EMPTY_WORD) fail({"no expected reports read from ", stem, ".expect"});

    for (int line = 0; 4 * line < EXPECT_WORDS && expect_words[4 * line] != EMPTY_WORD; line++) begin
      kind = int'(expect_words[4 * line]);
      if (kind == 9) begin
        markers++;
      end else if (kind >= 1 && kind <= 3 && expect_count[kind] < MAX_REPORTS) begin
        expect_value[kind][expect_count[kind]] = expect_words[4 * line + 1];
        expect_mask[kind][expect_count[kind]] = expect_words[4 * line + 2];
        expect_segment[kind][expect_count[kind]] = markers;
        if (expect_words[4 * line + 2][63:62] == 2'b11 && expect_words[4 * line + 1][63:62] != 2'(kind))
          fail($sformatf("line %0d of %s.expect has a report of another kind", line + 1, stem));
        expect_count[kind]++;
      end else begin
        fail($sformatf("line %0d of %s.expect has kind %0d or one report too many", line + 1, stem, kind));
        return;
      end
    end
  endtask

  function automatic bit expectations_met();
    return expect_next[1] == expect_count[1] && expect_next[2] == expect_count[2]
        && expect_next[3] == expect_count[3];
  endfunction

  // port bookkeeping, written only by the monitor

  // reset phase
  longint assert_edges = 0;
  longint release_edges = 1 << 30;
  longint release_edge = 0;
  int segment = 0;

  // west port
  bit window_open = 1'b0;
  logic [7:0] window_tag = '0;
  int next_index = 0;
  int windows_started = 0;
  int windows_abandoned = 0;
  int windows_done = 0;
  int errors_found = 0;
  longint last_sample_edge = 0;
  bit input_held = 1'b0;
  // a beat held at the head of the block's two-entry input buffer
  bit first_held = 1'b0;
  bit config_held = 1'b0;
  longint config_hold_end = 0;
  int beats_behind = 0;
  int middle_hold_cycles = 0;
  bit after_penultimate = 1'b0;

  // completed windows waiting for their reports
  longint pending_edge [PENDING_DEPTH];
  logic [7:0] pending_tag [PENDING_DEPTH];
  longint pending_ready_low [PENDING_DEPTH];
  int windows_reported = 0;

  // east port
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  logic [63:0] last_data = '0;
  int window_reports = 0;
  int errors_accounted = 0;
  longint quiet_cycles = 0;
  longint ready_low_edges = 0;
  bit report_seen = 1'b0;
  longint report_edge = 0;
  longint latency_reference = -1;
  bit bist_seen = 1'b0;
  longint stall_cycles = 0;

  // driver state read by the monitor
  int resets_applied = 0;
  bit drop_on_reset = 1'b0;
  bit waiting_on_block = 1'b0;
  longint ready_low_until = 0;

  // timed beats, counted from the last sample of the latest complete window
  longint offer_reference = 0;
  longint taken_edge = 0;
  logic [63:0] taken_address = '0;

  function automatic int outstanding();
    return windows_started - windows_abandoned - window_reports;
  endfunction

  // Every completed window has been reported, and every error found has been
  // reported or counted as lost. A lost count travels only with a later
  // report, so a quiet east port after the last error also ends the wait.
  function automatic bit reports_drained();
    return window_reports == windows_done && (errors_accounted >= errors_found || quiet_cycles >= 64);
  endfunction

  // driver
  // Inputs change only at falling edges, so the block and the monitor sample
  // settled values at every rising edge.
  task automatic send_beat(longint idle, logic [63:0] address, logic [63:0] data);
    repeat (int'(idle)) @(negedge clk);
    in_valid = 1'b1;
    in_config = address[19];
    in_window = address[18:11];
    in_channel = address[10:6];
    in_bin = address[5:0];
    in_data = data[31:0];
    waiting_on_block = 1'b1;
    while (in_ready !== 1'b1) @(negedge clk);
    taken_edge = cycle;
    taken_address = address;
    @(negedge clk);
    waiting_on_block = 1'b0;
    in_valid = 1'b0;
  endtask

  task automatic send_at(longint offset, logic [63:0] address, logic [63:0] data);
    offer_reference = last_sample_edge;
    if (cycle > offer_reference + offset)
      fail($sformatf("stimulus reaches its beat for T+%0d only at T+%0d", offset, cycle - offer_reference));
    while (cycle < offer_reference + offset) @(negedge clk);
    send_beat(0, address, data);
  endtask

  // The beat sent last must have been transferred at this offset from the
  // reference of the latest timed beat.
  task automatic check_taken(longint offset);
    string beat;
    beat = taken_address[19] ? $sformatf("configuration packet to register %h", taken_address[18:11])
                             : $sformatf("sample (%0d, %0d)", taken_address[10:6], taken_address[5:0]);
    if (taken_edge - offer_reference != offset)
      fail($sformatf("%s taken at T+%0d, expected at T+%0d", beat, taken_edge - offer_reference, offset));
    else
      $display("srp_tb %s: %s taken at T+%0d", test_name, beat, offset);
  endtask

  task automatic wait_reports();
    waiting_on_block = 1'b1;
    while (!reports_drained()) @(negedge clk);
    waiting_on_block = 1'b0;
  endtask

  task automatic apply_reset(longint length, logic [63:0] mode);
    if (length < 4) fail("stimulus holds reset for fewer than 4 cycles");
    if (mode > 1) fail("unknown reset mode in the stimulus");
    if (mode == 0) begin
      wait_reports();
      repeat (64) @(negedge clk);
    end
    resets_applied++;
    drop_on_reset = mode == 1;
    in_valid = 1'b0;
    rst_n = 1'b0;
    repeat (int'(length)) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // The process below also writes out_ready at this edge, in either order, so
  // both compute the same value.
  always @(negedge clk) out_ready = cycle >= ready_low_until;

  task automatic hold_out_ready(longint length);
    if (cycle + length > ready_low_until) ready_low_until = cycle + length;
    out_ready = cycle >= ready_low_until;
  endtask

  task automatic run_stimulus();
    logic [63:0] op, arg, address, data;
    for (int line = 0; ; line++) begin
      if (4 * line + 3 >= STIM_WORDS || stim[4 * line] == EMPTY_WORD) begin
        fail("stimulus has no end command");
        return;
      end
      op = stim[4 * line];
      arg = stim[4 * line + 1];
      address = stim[4 * line + 2];
      data = stim[4 * line + 3];
      case (op)
        0: return;
        1: send_beat(longint'(arg), address, data);
        2: apply_reset(longint'(arg), address);
        3: hold_out_ready(longint'(arg));
        4: repeat (int'(arg)) @(negedge clk);
        5: wait_reports();
        6: send_at(longint'(arg), address, data);
        7: check_taken(longint'(arg));
        default: begin
          fail($sformatf("unknown command %0d on line %0d of the stimulus", op, line + 1));
          return;
        end
      endcase
    end
  endtask

  task automatic run_bist();
    expect_value[3][0] = {KIND_BIST, 62'd0};
    expect_value[3][0][8:0] = fault_bits;
    expect_mask[3][0] = '1;
    expect_segment[3][0] = 0;
    expect_count[3] = 1;

    // Offer an ignored configuration packet all along, since nothing may be
    // taken while bist_mode is high.
    in_valid = 1'b1;
    in_config = 1'b1;
    in_window = 8'hff;
    waiting_on_block = 1'b1;
    while (!expectations_met()) @(negedge clk);
    waiting_on_block = 1'b0;
  endtask

  initial begin : driver
    if (!$value$plusargs("test=%s", test_name)) fail("no +test given");
    bist_run = test_name == "bist" || test_name == "bist_fault";
    workload_run = test_name == "workload";
    backpressure_run = test_name == "backpressure";
    if (test_name == "bist_fault") begin
      // +fault_bit names one failing macro, +fault_bits a mask of several
      if ($value$plusargs("fault_bit=%d", fault_bit)) begin
        if (fault_bit < 0 || fault_bit > 8) fail("+fault_bit must be 0 to 8");
        else fault_bits[fault_bit] = 1'b1;
      end else if (!$value$plusargs("fault_bits=%h", fault_bits) || fault_bits == '0) begin
        fail("bist_fault needs +fault_bit or a non-zero +fault_bits");
      end
    end
    if (workload_run) $display("FIGURE lanes %0d", LANES);
    if (bist_run) bist_mode = 1'b1;
    else load_cases();

    repeat (POWER_ON_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    if (bist_run) run_bist();
    else run_stimulus();

    // end
    if (!bist_run && resets_applied != markers)
      fail($sformatf("stimulus has %0d resets, expected reports %0d markers", resets_applied, markers));
    waiting_on_block = 1'b1;
    while (!(expectations_met() && reports_drained())) @(negedge clk);
    waiting_on_block = 1'b0;
    repeat (TAIL_CYCLES) @(negedge clk);

    if (backpressure_run && !input_held)
      fail("no first sample was held at the limit of outstanding windows");
    if (errors_accounted != errors_found)
      fail($sformatf("%0d errors found, %0d reported or counted as lost", errors_found, errors_accounted));
    $display("srp_tb %s: %0d window, %0d error and %0d BIST reports in %0d cycles",
             test_name, received[1], received[2], received[3], cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // Reports still expected from before a reset are dropped after an immediate
  // reset and are missing after a reset that waited for them.
  task automatic close_segment();
    for (int kind = 1; kind <= 3; kind++)
      while (expect_next[kind] < expect_count[kind] && expect_segment[kind][expect_next[kind]] < resets_applied) begin
        if (!drop_on_reset)
          fail($sformatf("expected report %0d of kind %0d not received before reset", expect_next[kind], kind));
        expect_next[kind]++;
      end
    segment = resets_applied;

    window_open = 1'b0;
    windows_started = 0;
    windows_abandoned = 0;
    windows_done = 0;
    windows_reported = 0;
    errors_found = 0;
    window_reports = 0;
    errors_accounted = 0;
    report_seen = 1'b0;
    last_valid = 1'b0;
    first_held = 1'b0;
    config_held = 1'b0;
  endtask

  // reset timing
  task automatic watch_reset();
    if (rst_n !== 1'b1) begin
      if (assert_edges >= 4 && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("in_ready or out_valid high at edge %0d of reset", assert_edges));
      assert_edges++;
      release_edges = 1 << 30;
      return;
    end

    if (assert_edges > 0) begin
      close_segment();
      release_edge = cycle;
      release_edges = 0;
      assert_edges = 0;
    end else if (release_edges < (1 << 30)) begin
      release_edges++;
    end
    if (release_edges <= 8 && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready or out_valid high at edge %0d after release", release_edges));
    if (release_edges == 9 && !bist_mode && in_ready !== 1'b1)
      fail("in_ready not high after edge 8 of the release");
    if (release_edges >= 8 && ($isunknown(in_ready) || $isunknown(out_valid)
                               || (out_valid === 1'b1 && $isunknown(out_data))))
      fail("unknown value on the ports after reset");
  endtask

  // west port
  task automatic start_window();
    if (outstanding() >= MAX_OUTSTANDING) begin
      first_held = 1'b1;
      beats_behind = 0;
    end
    windows_started++;
    window_open = 1'b1;
    window_tag = in_window;
    next_index = 1;
  endtask

  task automatic abandon_window();
    windows_abandoned++;
    errors_found++;
    quiet_cycles = 0;
    window_open = 1'b0;
  endtask

  task automatic complete_window();
    int slot;
    if (windows_done > 0 && cycle - last_sample_edge < WINDOW_PERIOD)
      fail($sformatf("last samples only %0d cycles apart", cycle - last_sample_edge));
    if (windows_done - windows_reported >= PENDING_DEPTH) fail("too many windows without a report");
    slot = windows_done % PENDING_DEPTH;
    pending_edge[slot] = cycle;
    pending_tag[slot] = window_tag;
    pending_ready_low[slot] = ready_low_edges;
    windows_done++;
    last_sample_edge = cycle;
    window_open = 1'b0;
  endtask

  task automatic watch_west();
    int index;
    // A first sample or a configuration packet that must wait is held at the
    // head of the block's input buffer, so at most one beat follows it.
    if (first_held && outstanding() <= MAX_OUTSTANDING) first_held = 1'b0;
    if (config_held && cycle >= config_hold_end) config_held = 1'b0;
    if (in_valid === 1'b1 && in_ready !== 1'b1 && first_held)
      input_held = 1'b1;

    // Samples in the middle of a window are held only behind a held beat, or
    // for the few cycles the block needs to see a report leave.
    if (in_valid === 1'b1 && in_ready !== 1'b1 && !in_config && window_open && !after_penultimate
        && !first_held && !config_held && in_window == window_tag
        && int'({in_channel, in_bin}) == next_index && release_edges > 8) begin
      middle_hold_cycles++;
      if (middle_hold_cycles > 8) fail("a sample in the middle of a window was held");
    end else begin
      middle_hold_cycles = 0;
    end

    if (in_valid !== 1'b1 || in_ready !== 1'b1) return;
    after_penultimate = !in_config && in_channel == 5'd31 && in_bin == 6'd62;

    if (bist_mode) fail("beat taken while bist_mode is high");
    if (first_held || config_held) begin
      beats_behind++;
      if (beats_behind > 1) begin
        if (first_held) fail("beats taken behind a first sample held with three windows outstanding");
        else fail($sformatf("beats taken behind a configuration packet %0d cycles after a last sample",
                            cycle - last_sample_edge));
      end
    end
    if (in_config) begin
      if (window_open) abandon_window();
      if (windows_done > 0 && cycle - last_sample_edge < CONFIG_HOLD && !config_held) begin
        config_held = 1'b1;
        config_hold_end = last_sample_edge + CONFIG_HOLD;
        beats_behind = 0;
      end
      return;
    end

    index = int'({in_channel, in_bin});
    if (window_open && in_window == window_tag && index == next_index) begin
      if (index == LAST_INDEX) complete_window();
      else next_index++;
    end else begin
      if (window_open) abandon_window();
      if (index == 0) start_window();
    end
  endtask

  // east port
  task automatic check_report(logic [1:0] kind);
    int entry;
    entry = expect_next[kind];
    if (entry >= expect_count[kind] || expect_segment[kind][entry] != segment)
      fail($sformatf("unexpected report %h", out_data));
    else if (((out_data ^ expect_value[kind][entry]) & expect_mask[kind][entry]) != 0)
      fail($sformatf("report %h differs from expected %h (mask %h, entry %0d of kind %0d)",
                     out_data, expect_value[kind][entry], expect_mask[kind][entry], entry, kind));
    expect_next[kind]++;
    received[kind]++;
  endtask

  task automatic report_appears();
    int slot;
    longint latency;
    if (out_data[63:62] == KIND_BIST && !bist_seen) begin
      bist_seen = 1'b1;
      if (test_name == "bist") $display("FIGURE bist_cycles %0d", cycle - release_edge);
      if (cycle - release_edge >= BIST_LIMIT) fail("BIST status report too late");
    end
    if (out_data[63:62] != KIND_WINDOW) return;

    if (windows_reported == windows_done) fail("window report without a completed window");
    slot = windows_reported % PENDING_DEPTH;
    if (out_data[61:54] != pending_tag[slot])
      fail($sformatf("window report tag %h, window tag %h", out_data[61:54], pending_tag[slot]));
    latency = cycle - pending_edge[slot];
    if (ready_low_edges == pending_ready_low[slot]) begin
      $display("FIGURE latency_cycles %0d", latency);
      if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d above %0d", latency, LATENCY_LIMIT));
      if (latency_reference < 0) latency_reference = latency;
      else if (latency != latency_reference)
        fail($sformatf("latency %0d differs from the first window's %0d", latency, latency_reference));
    end
    windows_reported++;

    if (workload_run && report_seen) begin
      $display("FIGURE window_cycles %0d", cycle - report_edge);
      if (cycle - report_edge > WINDOW_PERIOD)
        fail($sformatf("window reports %0d cycles apart", cycle - report_edge));
    end
    report_seen = 1'b1;
    report_edge = cycle;
  endtask

  task automatic report_taken();
    case (out_data[63:62])
      KIND_WINDOW: begin
        check_report(KIND_WINDOW);
        window_reports++;
        errors_accounted += int'(out_data[35:32]);
      end
      KIND_ERROR: begin
        check_report(KIND_ERROR);
        errors_accounted += 1 + int'(out_data[3:0]);
      end
      KIND_BIST: check_report(KIND_BIST);
      default: fail($sformatf("report of kind 0: %h", out_data));
    endcase
  endtask

  task automatic watch_east();
    // A reset may drop a waiting report, so the hold is checked outside reset only.
    if (rst_n === 1'b1 && last_valid && !last_ready) begin
      if (out_valid !== 1'b1) fail("out_valid fell while out_ready was low");
      else if (out_data !== last_data) fail("out_data changed while out_ready was low");
    end
    if (out_valid === 1'b1 && (!last_valid || last_ready)) report_appears();
    if (out_valid === 1'b1 && out_ready === 1'b1) report_taken();

    last_valid = out_valid === 1'b1;
    last_ready = out_ready === 1'b1;
    last_data = out_data;
    quiet_cycles = last_valid ? 0 : quiet_cycles + 1;
  endtask

  // watchdogs
  task automatic watch_time();
    if (cycle >= CYCLE_LIMIT) fail($sformatf("watchdog, run longer than %0d cycles", CYCLE_LIMIT));
    if ((in_valid === 1'b1 && in_ready === 1'b1) || (out_valid === 1'b1 && out_ready === 1'b1)
        || !waiting_on_block)
      stall_cycles = 0;
    else if (out_ready === 1'b1)
      stall_cycles++;
    if (stall_cycles >= STALL_LIMIT)
      fail($sformatf("watchdog, no transfer in %0d cycles with %0d window and %0d error reports open",
                     STALL_LIMIT, expect_count[1] - expect_next[1], expect_count[2] - expect_next[2]));
    if (bist_run && !bist_seen && rst_n === 1'b1 && cycle - release_edge >= BIST_LIMIT)
      fail("no BIST status report");
  endtask

  // monitor
  // The block starts in an unknown state, so its ports mean nothing until the
  // power-on reset has been released.
  bit powered_up = 1'b0;

  always @(posedge clk) begin
    if (out_ready !== 1'b1) ready_low_edges++;
    watch_reset();
    if (rst_n === 1'b1) powered_up = 1'b1;
    if (powered_up) begin
      watch_west();
      watch_east();
    end
    watch_time();
  end

endmodule
