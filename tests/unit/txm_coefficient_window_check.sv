// Unit check of coefficient acceptance around a load decision, on the configuration and scheduler.
module txm_coefficient_window_check;

  timeunit 1ns;
  timeprecision 1ps;

  import txm_pkg::*;

  localparam int NUM_CARRIERS = 8;
  localparam int SYMBOL_EDGES = 33000;
  localparam int FIRST_OFFSET = -6;          // header edge less the edge that first samples decision_valid
  localparam int LAST_OFFSET = 8;
  localparam int IDLE_SHOWN_OFFSET = 3;      // first header edge that reads the idle flag a decision leaves
  localparam int SETTLE_EDGES = 12;
  localparam logic [1:0] PACKET_SETTINGS = 2'd1;
  localparam logic [1:0] PACKET_COEFFICIENTS = 2'd3;

  // Kinds of step
  localparam int IDLE_AFTER_RESET = 0;
  localparam int IDLE_WITH_SET = 1;
  localparam int IDLE_AFTER_TAILS = 2;
  localparam int ENABLING = 3;
  localparam int TAIL = 4;
  localparam int LAST_TAIL_NO_SET = 5;
  localparam int KINDS = 6;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;
  int   edge_count = 0;

  always #6.313ns clk = ~clk;

  always @(posedge clk) begin
    edge_count++;
  end

  // PARSER SIDE
  // Every input is driven at the falling edge, so each rising edge samples a settled value.
  logic        config_header_valid = 1'b0;
  logic [1:0]  config_header_type = '0;
  logic [2:0]  config_header_carrier = '0;
  logic [5:0]  config_header_tag = '0;
  logic        config_word_valid = 1'b0;
  logic [8:0]  config_word_index = '0;
  logic [15:0] config_word_data = '0;
  logic        config_word_last = 1'b0;
  logic        strobe = 1'b0;

  // DESIGN
  logic [NUM_CARRIERS-1:0]      pending_valid;
  logic [NUM_CARRIERS-1:0][5:0] pending_tag;
  logic                         decision_valid;
  logic [2:0]                   decision_carrier;
  logic [5:0]                   decision_symbol;
  logic                         carriers_idle;
  logic                         active_valid;
  logic                         active_enable;
  logic [1:0]                   active_width;
  logic [1:0]                   active_modulation;
  logic [2:0]                   active_reserved;
  logic [15:0]                  active_clip_threshold;
  logic [15:0]                  active_radius;
  logic [9:0]                   offset;
  logic                         coef_valid;
  logic                         coef_write_enable;
  logic [3:0]                   coef_write_mask;
  logic [7:0]                   coef_write_address;
  logic [31:0]                  coef_write_data;
  logic                         awake;
  logic                         status_present = 1'b0;
  logic [1:0]                   status_burst_type = '0;
  logic [5:0]                   symbol_count;
  logic                         symbol_release;
  logic                         load_start;
  logic [1:0]                   load_frame;
  logic [2:0]                   load_carrier;
  logic                         load_zero;
  logic [1:0]                   load_width;
  logic [1:0]                   load_modulation;
  logic [2:0]                   load_reserved;
  logic [1:0]                   load_burst_type;
  logic                         slot_zero;
  logic [1:0]                   slot_width;
  logic [1:0]                   slot_modulation;
  logic [2:0]                   slot_reserved;
  logic [1:0]                   slot_burst_type;
  logic [15:0]                  slot_clip_threshold;
  logic [15:0]                  slot_radius;
  logic                         pass_start;
  pass_kind_t                   pass_kind;
  logic [1:0]                   pass_frame;
  logic                         filter_start;
  logic [2:0]                   filter_carrier;
  logic                         filter_underrun;
  logic                         block_clear;
  logic [2:0]                   block_clear_carrier;
  logic                         gate_transform;
  logic                         gate_limiter;
  logic                         gate_mapper;
  logic                         gate_filter;

  // Gates and enables as the top has them, with the configuration's activity alone.
  localparam int FRONT_HOLD_CYCLES = 15;

  logic       scheduler_clk;
  logic       config_clk;
  logic       front_activity;
  logic [3:0] front_hold;

  assign front_activity = config_header_valid
                        | config_word_valid
                        | coef_write_enable
                        | decision_valid
                        | active_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_hold <= '0;
    end else if (front_activity) begin
      front_hold <= 4'(FRONT_HOLD_CYCLES);
    end else if (front_hold != '0) begin
      front_hold <= front_hold - 4'd1;
    end
  end

  txm_clock_gate u_scheduler_gate (
    .clk        (clk),
    .enable     (strobe | awake | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (scheduler_clk)
  );

  txm_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (front_activity | (front_hold != '0) | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (config_clk)
  );

  txm_config #(.NUM_CARRIERS(NUM_CARRIERS)) u_config (.clk(config_clk), .*);

  txm_scheduler #(.NUM_CARRIERS(NUM_CARRIERS)) u_scheduler (.clk(scheduler_clk), .*);

  // The slot grid steps the symbol count at each release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
    end else if (symbol_release) begin
      symbol_count <= symbol_count + 6'd1;
    end
  end

  // RESULTS
  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 12) begin
      $display("edge %0d FAIL %s", edge_count, text);
    end
  endtask

  // COEFFICIENT MEMORY
  // Writes are taken at the falling edge, after the configuration's registers have settled.
  logic [31:0] memory [256];
  int          writes = 0;

  always @(negedge clk) begin
    if (rst_n && coef_write_enable) begin
      writes++;
      for (int lane = 0; lane < 4; lane++) begin
        if (coef_write_mask[lane]) begin
          memory[coef_write_address][8 * lane +: 8] = coef_write_data[8 * lane +: 8];
        end
      end
    end
  end

  function automatic logic [15:0] stored_tap(int tap);
    if (tap < 144) begin
      return memory[tap][15:0];
    end else if (tap < 288) begin
      return memory[tap - 144][31:16];
    end else if (tap % 2 == 0) begin
      return memory[144 + (tap - 288) / 2][15:0];
    end else begin
      return memory[144 + (tap - 288) / 2][31:16];
    end
  endfunction

  function automatic logic [15:0] tap_value(int seed, int tap);
    return 16'(tap * 613 + seed * 4099 + 11);
  endfunction

  function automatic bit memory_holds(int seed);
    for (int tap = 0; tap < TAPS; tap++) begin
      if (stored_tap(tap) !== tap_value(seed, tap)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // DECISIONS SEEN
  // An edge number here is the edge at which the configuration samples the signal.
  int decision_edges [NUM_CARRIERS][$];

  always @(negedge clk) begin
    if (rst_n && decision_valid) begin
      decision_edges[decision_carrier].push_back(edge_count + 1);
    end
  end

  // DRIVERS
  task automatic wait_edge(int target);
    if (edge_count >= target) begin
      fail($sformatf("the check is late for edge %0d", target));
    end
    while (edge_count < target) begin
      @(negedge clk);
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    strobe = 1'b0;
    config_header_valid = 1'b0;
    config_word_valid = 1'b0;
    config_word_last = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    foreach (decision_edges[carrier]) begin
      decision_edges[carrier].delete();
    end
    repeat (4) @(negedge clk);
  endtask

  // The strobe is sampled high at edge `at`.
  task automatic pulse_strobe(int at);
    wait_edge(at - 1);
    strobe = 1'b1;
    repeat (8) @(negedge clk);
    strobe = 1'b0;
  endtask

  task automatic send_header(logic [1:0] kind, int carrier, int tag);
    config_header_valid = 1'b1;
    config_header_type = kind;
    config_header_carrier = 3'(carrier);
    config_header_tag = 6'(tag);
    @(negedge clk);
    config_header_valid = 1'b0;
  endtask

  task automatic send_word(int index, logic [15:0] data, bit last);
    config_word_valid = 1'b1;
    config_word_index = 9'(index);
    config_word_data = data;
    config_word_last = last;
    @(negedge clk);
    config_word_valid = 1'b0;
    config_word_last = 1'b0;
  endtask

  task automatic send_settings(int carrier, int tag, bit enable);
    @(negedge clk);
    send_header(PACKET_SETTINGS, carrier, tag);
    send_word(0, 16'd2100, 1'b0);
    send_word(1, {8'd0, enable, 3'd2, 2'd1, 2'd3}, 1'b1);
    repeat (2) @(negedge clk);
  endtask

  // Header sampled at edge `at` and one tap at each edge after it. coef_valid is recorded
  // at every edge from the header's to the last tap's.
  bit valid_trace [$];

  task automatic send_coefficients(int seed, int at);
    wait_edge(at - 1);
    valid_trace.delete();
    send_header(PACKET_COEFFICIENTS, 0, 0);
    valid_trace.push_back(coef_valid);
    for (int tap = 0; tap < TAPS; tap++) begin
      send_word(tap, tap_value(seed, tap), tap == TAPS - 1);
      valid_trace.push_back(coef_valid);
    end
  endtask

  task automatic load_set(int seed);
    int writes_before;
    writes_before = writes;
    send_coefficients(seed, edge_count + 2);
    repeat (SETTLE_EDGES) @(negedge clk);
    if (writes - writes_before != TAPS || coef_valid !== 1'b1 || !memory_holds(seed)) begin
      fail($sformatf("a set loaded with every carrier idle is not in place (%0d writes, valid %b)",
                     writes - writes_before, coef_valid));
    end
  endtask

  // LATENCY
  // The first decision_valid of a schedule is found once, from the strobe edge.
  int decision_latency;

  task automatic find_latency();
    int strobe_edge;
    core_reset();
    strobe_edge = edge_count + 4;
    pulse_strobe(strobe_edge);
    wait_edge(strobe_edge + 200 + SLOT_CYCLES);
    if (decision_edges[0].size() != 1 || decision_edges[1].size() != 1
        || decision_edges[1][0] - decision_edges[0][0] != SLOT_CYCLES) begin
      fail("the decisions of carriers 0 and 1 are not one slot apart");
      decision_latency = 0;
      return;
    end
    decision_latency = decision_edges[0][0] - strobe_edge;
    $display("decision_valid is first sampled %0d edges after the strobe edge", decision_latency);
  endtask

  // STEPS
  // Every step starts from a core reset. Carrier `carrier` is the one decided at the probe.
  function automatic string kind_name(int kind);
    case (kind)
      IDLE_AFTER_RESET: return "idle after a core reset";
      IDLE_WITH_SET: return "idle with a set in place";
      IDLE_AFTER_TAILS: return "idle after tails";
      ENABLING: return "decision that enables";
      TAIL: return "decision that leaves a tail";
      default: return "decision that ends the last tail, no set valid";
    endcase
  endfunction

  function automatic bit accept_wanted(int kind, int header_offset);
    case (kind)
      ENABLING: return header_offset < 0;
      TAIL: return 1'b0;
      LAST_TAIL_NO_SET: return header_offset >= IDLE_SHOWN_OFFSET;
      default: return 1'b1;
    endcase
  endfunction

  function automatic string outcome_name(bit accepted, bit dropped);
    if (accepted) begin
      return "accepted";
    end
    if (dropped) begin
      return "dropped";
    end
    return "neither accepted nor dropped";
  endfunction

  int accepted_count [KINDS];
  int step_count [KINDS];

  task automatic run_step(int kind, int carrier, int header_offset, int seed);
    int strobe_edge;
    int schedules;
    int decision_edge;
    int writes_before;
    bit old_valid;
    bit accepted;
    bit dropped;
    bit wanted;

    core_reset();
    if (kind != IDLE_AFTER_RESET && kind != LAST_TAIL_NO_SET) begin
      load_set(seed + 1000);
    end
    if (kind != IDLE_AFTER_RESET && kind != IDLE_WITH_SET) begin
      send_settings(carrier, 0, 1'b1);
    end

    // Earlier schedules: the carrier is disabled from symbol 1 and has its tails in symbols 1 and 2.
    // With no set valid neither tail is processed, so the load of symbol 2 leaves every carrier idle.
    schedules = kind == TAIL ? 2 : kind == LAST_TAIL_NO_SET ? 3 : kind == IDLE_AFTER_TAILS ? 4 : 1;
    strobe_edge = edge_count + 4;
    for (int schedule = 0; schedule < schedules - 1; schedule++) begin
      pulse_strobe(strobe_edge);
      if (schedule == 0) begin
        wait_edge(strobe_edge + decision_latency + SLOT_CYCLES * carrier + 4);
        send_settings(carrier, 1, 1'b0);
      end
      strobe_edge += SYMBOL_EDGES;
    end

    // probe
    decision_edge = strobe_edge + decision_latency + SLOT_CYCLES * carrier;
    pulse_strobe(strobe_edge);
    old_valid = coef_valid;
    writes_before = writes;
    send_coefficients(seed, decision_edge + header_offset);
    repeat (SETTLE_EDGES) @(negedge clk);

    // Accepted: valid is cleared at the header, stays low to the last tap and rises after
    // it, with every tap written. Dropped: nothing written and valid kept.
    accepted = writes - writes_before == TAPS && coef_valid === 1'b1 && memory_holds(seed);
    dropped = writes == writes_before && coef_valid === old_valid;
    foreach (valid_trace[index]) begin
      accepted &= valid_trace[index] === 1'b0;
      dropped &= valid_trace[index] === old_valid;
    end
    if (old_valid && !memory_holds(seed + 1000)) begin
      dropped = 1'b0;
    end

    wanted = accept_wanted(kind, header_offset);
    step_count[kind]++;
    accepted_count[kind] += accepted;
    if (decision_edges[carrier].size() != schedules || decision_edges[carrier][schedules - 1] != decision_edge) begin
      fail($sformatf("%s, carrier %0d: the decision is not at edge %0d", kind_name(kind), carrier, decision_edge));
    end else if (wanted && !accepted || !wanted && !dropped) begin
      fail($sformatf("%s, carrier %0d, header %0d edges from the decision: %s, expected %s (%0d writes, valid %b to %b)",
                     kind_name(kind), carrier, header_offset, outcome_name(accepted, dropped),
                     outcome_name(wanted, !wanted), writes - writes_before, old_valid, coef_valid));
    end
  endtask

  // MAIN
  initial begin
    int seed;
    foreach (memory[address]) begin
      memory[address] = '0;
    end
    find_latency();
    seed = 1;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int header_offset = FIRST_OFFSET; header_offset <= LAST_OFFSET; header_offset++) begin
        run_step(kind, (header_offset - FIRST_OFFSET) % NUM_CARRIERS, header_offset, seed);
        seed++;
      end
      $display("%s: accepted at %0d of %0d header edges from %0d to %0d", kind_name(kind),
               accepted_count[kind], step_count[kind], FIRST_OFFSET, LAST_OFFSET);
    end
    if (errors == 0) begin
      $display("txm_coefficient_window_check PASS");
    end else begin
      $display("txm_coefficient_window_check FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
