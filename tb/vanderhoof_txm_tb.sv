`timescale 1ps / 1ps

// Testbench that plays one case into the modulator's ports and checks every output sample.
module vanderhoof_txm_tb;

  // CASE FILES
  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 262144;
  localparam int STROBE_DEPTH = 1024;
  localparam int RESET_EVENT_DEPTH = 1024;
  localparam int LAST_EDGE = 400000;

  localparam logic [7:0] KIND_WORD = 8'd1;
  localparam logic [7:0] KIND_STROBE = 8'd2;
  localparam logic [7:0] KIND_CORE_RESET = 8'd3;
  localparam logic [7:0] KIND_CODER_RESET = 8'd4;
  localparam logic [7:0] KIND_BOTH_RESET = 8'd5;
  localparam logic [7:0] KIND_FIGURE_WINDOW = 8'd6;
  localparam logic [7:0] KIND_END = 8'd255;

  localparam int BURST_LENGTH = 144;
  localparam int BURST_WORDS = BURST_LENGTH + 2;

  // TIMING
  localparam longint CODER_PERIOD_PS = 20000;
  localparam longint DRIVE_DELAY_PS = 1000;
  localparam int RELEASE_EDGE = 8;
  localparam int WATCHDOG_EDGES = 1000;
  localparam int RESUME_FIRST_EDGE = 5;                  // coder edges from a core release to the first transfer
  localparam int RESUME_LAST_EDGE = 7;

  // PORTS
  logic        core_clk;
  logic        coder_clk;
  logic        core_rst_n;
  logic        coder_rst_n;
  logic        cin_valid;
  logic [31:0] cin_data;
  logic        cin_ready;
  logic        sym_strobe;
  logic        smp_valid;
  logic        smp_first;
  logic        smp_underrun;
  logic [2:0]  smp_carrier;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // The derivative has the same ports.
`ifdef TXM_SIX_CARRIERS
  vanderhoof_txm6 dut (
`else
  vanderhoof_txm dut (
`endif
      .core_clk    (core_clk),
      .coder_clk   (coder_clk),
      .core_rst_n  (core_rst_n),
      .coder_rst_n (coder_rst_n),
      .cin_valid   (cin_valid),
      .cin_data    (cin_data),
      .cin_ready   (cin_ready),
      .sym_strobe  (sym_strobe),
      .smp_valid   (smp_valid),
      .smp_first   (smp_first),
      .smp_underrun(smp_underrun),
      .smp_carrier (smp_carrier),
      .smp_i       (smp_i),
      .smp_q       (smp_q),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
  );

  // RUN STATE
  string       test_name;
  real         period_ns;
  longint      core_period_ps;
  longint      release_time;
  int          end_edge;
  bit          failed;

  logic [95:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [31:0] expected [0:EXPECT_DEPTH-1];

  int          word_count;
  int          word_index;
  int unsigned word_edge [0:STIMULUS_DEPTH-1];
  logic [31:0] word_data [0:STIMULUS_DEPTH-1];

  int          strobe_count;
  int          strobe_index;
  int unsigned strobe_edge [0:STROBE_DEPTH-1];

  int          reset_event_count;
  longint      reset_event_time [0:RESET_EVENT_DEPTH-1];
  logic [1:0]  reset_event_target [0:RESET_EVENT_DEPTH-1];  // bit 0 core, bit 1 coder
  int          reset_event_step [0:RESET_EVENT_DEPTH-1];    // 1 assert, -1 release
  int          core_reset_holds;
  int          coder_reset_holds;
  longint      core_reset_fall;
  longint      coder_reset_fall;
  longint      core_reset_rise;
  longint      last_transfer_time;
  int          core_reset_number;
  bit          resume_watch;                             // first transfer after a core reset still to come
  bit          resume_offered;                           // a word offered at every coder edge since the release
  int          resume_edges;

  int          burst_count;
  int          burst_index;

  bit          window_given;
  int          window_start;
  int          window_end;
  bit          first_seen;
  int          last_first_edge;
  int          last_first_carrier;
  int          carrier_symbol_cycles;

  // FAILURE
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%s", message);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic string describe(input logic [37:0] outputs);
    return $sformatf("valid %b first %b underrun %b carrier %0d i %0d q %0d",
                     outputs[37], outputs[36], outputs[35], outputs[34:32],
                     $signed(outputs[31:16]), $signed(outputs[15:0]));
  endfunction

  task automatic wait_until(input longint time_ps);
    if (time_ps > $time) begin
      #(time_ps - $time);
    end
  endtask

  // CASE LOADING
  task automatic add_reset(input int unsigned edge_number, input longint delay_ps, input longint length_ps,
                           input logic [1:0] target);
    if (reset_event_count + 2 > RESET_EVENT_DEPTH) begin
      fail("too many resets in the stimulus");
      return;
    end
    reset_event_time[reset_event_count] = longint'(edge_number) * core_period_ps + delay_ps;
    reset_event_target[reset_event_count] = target;
    reset_event_step[reset_event_count] = 1;
    reset_event_time[reset_event_count + 1] = reset_event_time[reset_event_count] + length_ps;
    reset_event_target[reset_event_count + 1] = target;
    reset_event_step[reset_event_count + 1] = -1;
    reset_event_count += 2;
  endtask

  task automatic sort_reset_events();
    longint event_time;
    logic [1:0] event_target;
    int event_step;
    int position;
    for (int index = 1; index < reset_event_count; index++) begin
      event_time = reset_event_time[index];
      event_target = reset_event_target[index];
      event_step = reset_event_step[index];
      position = index;
      while (position > 0 && reset_event_time[position - 1] > event_time) begin
        reset_event_time[position] = reset_event_time[position - 1];
        reset_event_target[position] = reset_event_target[position - 1];
        reset_event_step[position] = reset_event_step[position - 1];
        position--;
      end
      reset_event_time[position] = event_time;
      reset_event_target[position] = event_target;
      reset_event_step[position] = event_step;
    end
  endtask

  task automatic load_stimulus();
    logic [7:0] kind;
    logic [23:0] argument;
    int unsigned edge_number;
    logic [31:0] data;
    int record;

    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      stimulus[index] = '0;
    end
    $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);

    // Both resets start asserted and rise 1 ns after the release edge.
    add_reset(0, 0, release_time, 2'b11);

    end_edge = 0;
    record = 0;
    while (end_edge == 0 && !failed) begin
      if (record == STIMULUS_DEPTH || stimulus[record] === '0) begin
        fail($sformatf("tests/cases/%s.stim is missing or has no END record", test_name));
        return;
      end
      kind = stimulus[record][95:88];
      argument = stimulus[record][87:64];
      edge_number = stimulus[record][63:32];
      data = stimulus[record][31:0];
      if ($isunknown(stimulus[record])) begin
        fail($sformatf("stimulus record %0d is unknown", record));
        return;
      end
      case (kind)
        KIND_WORD: begin
          word_edge[word_count] = edge_number;
          word_data[word_count] = data;
          word_count++;
        end
        KIND_STROBE: begin
          if (strobe_count == STROBE_DEPTH) begin
            fail("too many strobes in the stimulus");
            return;
          end
          if (strobe_count > 0 && edge_number <= strobe_edge[strobe_count - 1]) begin
            fail($sformatf("stimulus record %0d: strobes out of order", record));
            return;
          end
          strobe_edge[strobe_count] = edge_number;
          strobe_count++;
        end
        KIND_CORE_RESET: add_reset(edge_number, longint'(argument), longint'(data), 2'b01);
        KIND_CODER_RESET: add_reset(edge_number, longint'(argument), longint'(data), 2'b10);
        KIND_BOTH_RESET: add_reset(edge_number, longint'(argument), longint'(data), 2'b11);
        KIND_FIGURE_WINDOW: begin
          window_given = 1'b1;
          window_start = int'(edge_number);
          window_end = int'(data);
        end
        KIND_END: begin
          if (edge_number <= RELEASE_EDGE || edge_number > LAST_EDGE) begin
            fail($sformatf("END at edge %0d is outside edges %0d to %0d", edge_number, RELEASE_EDGE + 1, LAST_EDGE));
            return;
          end
          end_edge = int'(edge_number);
        end
        default: begin
          fail($sformatf("stimulus record %0d has unknown kind %0d", record, kind));
          return;
        end
      endcase
      record++;
    end
    sort_reset_events();
  endtask

  // A core reset that cuts a burst leaves its first samples, and the port is 0 from the fall on.
  function automatic int burst_length(input int burst);
    int shown;
    shown = int'(expected[2 + burst * BURST_WORDS][15:8]);
    return shown == 0 ? BURST_LENGTH : shown;
  endfunction

  task automatic load_expected();
    int base;
    int previous_end;

    expected[0] = '1;
    $readmemh({"tests/cases/", test_name, ".expect"}, expected);
    if ($isunknown(expected[0]) || expected[0] > (EXPECT_DEPTH - 1) / BURST_WORDS) begin
      fail($sformatf("tests/cases/%s.expect is missing or too long", test_name));
      return;
    end
    burst_count = int'(expected[0]);

    previous_end = RELEASE_EDGE;
    for (int burst = 0; burst < burst_count; burst++) begin
      base = 1 + burst * BURST_WORDS;
      for (int index = base; index < base + BURST_WORDS; index++) begin
        if ($isunknown(expected[index])) begin
          fail($sformatf("expected burst %0d is incomplete", burst));
          return;
        end
      end
      if (int'(expected[base]) <= previous_end || expected[base + 1][31:16] != 0 || expected[base + 1][7:4] != 0
          || burst_length(burst) > BURST_LENGTH || int'(expected[base]) + burst_length(burst) - 1 > end_edge) begin
        fail($sformatf("expected burst %0d at edge %0d overlaps, is out of order, is too long or ends after the run",
                       burst, expected[base]));
        return;
      end
      previous_end = int'(expected[base]) + burst_length(burst) - 1;
    end
  endtask

  // OUTPUT CHECKS
  task automatic check_outputs(input int edge_number);
    logic [37:0] expected_outputs;
    logic [37:0] observed_outputs;
    int base;
    int offset;

    expected_outputs = '0;
    if (burst_index < burst_count) begin
      base = 1 + burst_index * BURST_WORDS;
      offset = edge_number - int'(expected[base]);
      if (offset >= 0) begin
        expected_outputs = {1'b1, offset == 0, expected[base + 1][3:0], expected[base + 2 + offset]};
        if (offset == burst_length(burst_index) - 1) begin
          burst_index++;
        end
      end
    end

    observed_outputs = {smp_valid, smp_first, smp_underrun, smp_carrier, smp_i, smp_q};
    if (observed_outputs !== expected_outputs) begin
      fail($sformatf("core edge %0d: expected %s, got %s", edge_number,
                     describe(expected_outputs), describe(observed_outputs)));
      return;
    end

    // Throughput figure
    if (window_given && smp_first && edge_number >= window_start && edge_number <= window_end) begin
      if (first_seen && int'(smp_carrier) == last_first_carrier + 1
          && edge_number - last_first_edge > carrier_symbol_cycles) begin
        carrier_symbol_cycles = edge_number - last_first_edge;
      end
      first_seen = 1'b1;
      last_first_edge = edge_number;
      last_first_carrier = int'(smp_carrier);
    end
  endtask

  task automatic finish_run();
    if (window_given) begin
      if (carrier_symbol_cycles == 0) begin
        fail("no bursts of consecutive carriers inside the figure window");
        return;
      end
      $display("FIGURE carrier_symbol_cycles %0d", carrier_symbol_cycles);
    end
    $display("%0d bursts checked, %0d of %0d words taken", burst_count, word_index, word_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // CORE CLOCK AND STROBE
  function automatic logic strobe_at(input int edge_number);
    while (strobe_index < strobe_count && int'(strobe_edge[strobe_index]) < edge_number) begin
      strobe_index++;
    end
    return strobe_index < strobe_count && int'(strobe_edge[strobe_index]) == edge_number;
  endfunction

  task automatic run_core_clock();
    longint edge_time;
    sym_strobe = strobe_at(1);
    for (int edge_number = 1; edge_number <= end_edge; edge_number++) begin
      edge_time = longint'(edge_number) * core_period_ps;
      wait_until(edge_time - 1);
      if (edge_number > RELEASE_EDGE) begin
        check_outputs(edge_number);
      end
      if (failed) begin
        return;
      end
      wait_until(edge_time);
      core_clk = 1'b1;
      wait_until(edge_time + DRIVE_DELAY_PS);
      sym_strobe = strobe_at(edge_number + 1);
      wait_until(edge_time + core_period_ps / 2);
      core_clk = 1'b0;
    end
    finish_run();
  endtask

  // CODER CLOCK AND STREAM
  // A word is offered at the first coder edge after its core edge and held until taken.
  task automatic offer_word(input longint coder_edge_time);
    if (word_index < word_count && longint'(word_edge[word_index]) * core_period_ps < coder_edge_time) begin
      cin_valid = 1'b1;
      cin_data = word_data[word_index];
    end else begin
      cin_valid = 1'b0;
      cin_data = '0;
    end
  endtask

  // After a core reset the stream must come back within the resume edges.
  task automatic watch_resume(input int edge_number, input bit taken);
    if (!resume_watch || $time < core_reset_rise) begin
      return;
    end
    resume_edges++;
    if (taken) begin
      resume_watch = 1'b0;
      if (resume_edges < RESUME_FIRST_EDGE) begin
        fail($sformatf("coder edge %0d: word taken at coder edge %0d after the core release, before edge %0d",
                       edge_number, resume_edges, RESUME_FIRST_EDGE));
        return;
      end
      if (resume_offered && resume_edges > RESUME_LAST_EDGE) begin
        fail($sformatf("coder edge %0d: first word taken at coder edge %0d after the core release, after edge %0d",
                       edge_number, resume_edges, RESUME_LAST_EDGE));
        return;
      end
      $display("core reset %0d: fell %0.3f ns after a coder edge and %0.3f ns after the last transfer, first transfer %h at coder edge %0d after the release",
               core_reset_number, real'(core_reset_fall % CODER_PERIOD_PS) / 1000.0,
               real'(core_reset_fall - last_transfer_time) / 1000.0, cin_data, resume_edges);
      return;
    end
    if (!cin_valid) begin
      resume_offered = 1'b0;
    end
    if (resume_edges >= RESUME_LAST_EDGE) begin
      resume_watch = 1'b0;
      if (resume_offered) begin
        fail($sformatf("coder edge %0d: no word taken by coder edge %0d after the core release",
                       edge_number, RESUME_LAST_EDGE));
      end
    end
  endtask

  task automatic run_coder_clock();
    longint edge_time;
    bit taken;
    offer_word(CODER_PERIOD_PS);
    for (int edge_number = 1; ; edge_number++) begin
      edge_time = longint'(edge_number) * CODER_PERIOD_PS;
      wait_until(edge_time - 1);
      if ($time > release_time) begin
        if ($isunknown(cin_ready)) begin
          fail($sformatf("coder edge %0d: cin_ready is unknown", edge_number));
        end
        if (cin_ready && ((!core_rst_n && core_reset_fall < $time) || (!coder_rst_n && coder_reset_fall < $time))) begin
          fail($sformatf("coder edge %0d: cin_ready is 1 during a reset", edge_number));
        end
      end
      taken = cin_valid && cin_ready === 1'b1;
      watch_resume(edge_number, taken);
      if (taken) begin
        word_index++;
        last_transfer_time = edge_time;
      end
      wait_until(edge_time);
      coder_clk = 1'b1;
      wait_until(edge_time + DRIVE_DELAY_PS);
      offer_word(edge_time + CODER_PERIOD_PS);
      wait_until(edge_time + CODER_PERIOD_PS / 2);
      coder_clk = 1'b0;
    end
  endtask

  // RESETS
  // Events at one time are applied together, so that a release and an assertion never glitch.
  task automatic run_resets();
    int index;
    index = 0;
    while (index < reset_event_count) begin
      wait_until(reset_event_time[index]);
      while (index < reset_event_count && reset_event_time[index] <= $time) begin
        if (reset_event_target[index][0]) begin
          core_reset_holds += reset_event_step[index];
        end
        if (reset_event_target[index][1]) begin
          coder_reset_holds += reset_event_step[index];
        end
        index++;
      end
      if (core_rst_n && core_reset_holds > 0) begin
        core_reset_fall = $time;
        core_reset_number++;
        resume_watch = 1'b0;
      end
      if (coder_rst_n && coder_reset_holds > 0) begin
        coder_reset_fall = $time;
        resume_watch = 1'b0;
      end

      // The resume is judged where the core reset is the last to fall and the last to rise.
      if (!core_rst_n && core_reset_holds == 0 && coder_reset_holds == 0 && coder_reset_fall < core_reset_fall) begin
        core_reset_rise = $time;
        resume_watch = 1'b1;
        resume_offered = 1'b1;
        resume_edges = 0;
      end
      core_rst_n = core_reset_holds == 0;
      coder_rst_n = coder_reset_holds == 0;
    end
  endtask

  // WATCHDOG
  task automatic run_watchdog();
    wait_until(longint'(end_edge + WATCHDOG_EDGES) * core_period_ps);
    fail($sformatf("watchdog: the run did not end at core edge %0d", end_edge));
  endtask

  // MAIN
  initial begin
    core_clk = 1'b0;
    coder_clk = 1'b0;
    core_rst_n = 1'b0;
    coder_rst_n = 1'b0;
    cin_valid = 1'b0;
    cin_data = '0;
    sym_strobe = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    failed = 1'b0;
    word_count = 0;
    word_index = 0;
    strobe_count = 0;
    strobe_index = 0;
    reset_event_count = 0;
    core_reset_holds = 0;
    coder_reset_holds = 0;
    core_reset_fall = 0;
    coder_reset_fall = 0;
    core_reset_rise = 0;
    last_transfer_time = 0;
    core_reset_number = 0;
    resume_watch = 1'b0;
    resume_offered = 1'b0;
    resume_edges = 0;
    burst_count = 0;
    burst_index = 0;
    window_given = 1'b0;
    window_start = 0;
    window_end = 0;
    first_seen = 1'b0;
    last_first_edge = 0;
    last_first_carrier = 0;
    carrier_symbol_cycles = 0;

    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no case given: run with +test=NAME");
    end
    period_ns = 12.626;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns < 4.0) begin
      fail($sformatf("core period %f ns is shorter than the drive and sample offsets allow", period_ns));
    end
    core_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    release_time = RELEASE_EDGE * core_period_ps + DRIVE_DELAY_PS;

    if (!failed) begin
      load_stimulus();
    end
    if (!failed) begin
      load_expected();
    end
    if (!failed) begin
      fork
        run_resets();
        run_core_clock();
        run_coder_clock();
        run_watchdog();
      join_none
    end
  end

endmodule
