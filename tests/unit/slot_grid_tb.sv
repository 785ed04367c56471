// Unit check of the slot-grid ring decisions, present marks and read data.
`timescale 1ns / 1ps

module slot_grid_tb;
  import txm_pkg::*;

  parameter int NUM_CARRIERS = 8;      // headers still name all eight carriers

  localparam int SCHEDULES = 150;
  localparam int RESET_AT_SCHEDULE = 75;
  localparam int DECISION_LATENCY_MAX = 4;
  localparam int ERROR_PRINTS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  logic        grid_header_valid = 1'b0;
  logic [2:0]  grid_header_carrier = '0;
  logic [5:0]  grid_header_count = '0;
  logic [1:0]  grid_header_burst_type = '0;
  logic [1:0]  grid_header_decision;
  logic        grid_word_valid = 1'b0;
  logic [3:0]  grid_word_index = '0;
  logic [31:0] grid_word_data = '0;
  logic        grid_done = 1'b0;
  logic        grid_abort = 1'b0;
  logic        decision_valid = 1'b0;
  logic [2:0]  decision_carrier = '0;
  logic        status_present;
  logic [1:0]  status_burst_type;
  logic        symbol_release = 1'b0;
  logic [5:0]  symbol_count;
  logic        grid_read_valid = 1'b0;
  logic [2:0]  grid_read_carrier = '0;
  logic [3:0]  grid_read_word = '0;
  logic [31:0] grid_read_data;
  logic        ring0_port0_enable;
  logic        ring0_port0_write;
  logic [3:0]  ring0_port0_mask;
  logic [8:0]  ring0_port0_address;
  logic [31:0] ring0_port0_write_data;
  logic        ring0_port1_enable;
  logic [8:0]  ring0_port1_address;
  logic [31:0] ring0_port1_read_data = '0;
  logic        ring1_port0_enable;
  logic        ring1_port0_write;
  logic [3:0]  ring1_port0_mask;
  logic [8:0]  ring1_port0_address;
  logic [31:0] ring1_port0_write_data;
  logic        ring1_port1_enable;
  logic [8:0]  ring1_port1_address;
  logic [31:0] ring1_port1_read_data = '0;

  txm_slot_grid #(.NUM_CARRIERS(NUM_CARRIERS)) dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("slot_grid_tb: %0t: %s", $time, message);
    end
  endtask

  // RING MEMORIES
  // Wrapper timing: a request in cycle t is sampled at edge t+1 and its read
  // data is registered at edge t+2.
  logic [31:0] memory0 [512];
  logic [31:0] memory1 [512];
  logic        read_pending0 = 1'b0;
  logic        read_pending1 = 1'b0;
  logic [8:0]  read_address0 = '0;
  logic [8:0]  read_address1 = '0;

  always @(posedge clk) begin
    if (ring0_port0_enable && ring0_port0_write && ring0_port0_mask == 4'hf) begin
      memory0[ring0_port0_address] <= ring0_port0_write_data;
    end
    if (ring1_port0_enable && ring1_port0_write && ring1_port0_mask == 4'hf) begin
      memory1[ring1_port0_address] <= ring1_port0_write_data;
    end
    if (ring0_port0_enable && ring0_port1_enable && ring0_port0_address == ring0_port1_address) begin
      fail("read and write of one address of ring memory 0");
    end
    if (ring1_port0_enable && ring1_port1_enable && ring1_port0_address == ring1_port1_address) begin
      fail("read and write of one address of ring memory 1");
    end
    if (ring1_port0_enable && ring1_port0_address >= 9'd448) begin
      fail("write beyond the ring in memory 1");
    end
    read_pending0 <= ring0_port1_enable;
    read_pending1 <= ring1_port1_enable;
    read_address0 <= ring0_port1_address;
    read_address1 <= ring1_port1_address;
    if (read_pending0) begin
      ring0_port1_read_data <= memory0[read_address0];
    end
    if (read_pending1) begin
      ring1_port1_read_data <= memory1[read_address1];
    end
  end

  // REFERENCE RING
  // Kept by symbol count and carrier, without ring positions. It runs one cycle
  // behind: at each edge it takes the inputs of the cycle before the last one,
  // together with the answers that the unit registered for them.
  bit          stored_present [64][CARRIERS_MAX];
  logic [1:0]  stored_burst_type [64][CARRIERS_MAX];
  logic [31:0] stored_words [64][CARRIERS_MAX][12];
  logic [31:0] loaded_words [CARRIERS_MAX][12];
  bit          loaded [CARRIERS_MAX];
  bit          decided [CARRIERS_MAX];
  int          symbol = 0;
  bit          target_active = 1'b0;
  int          target_count = 0;
  int          target_carrier = 0;
  logic [1:0]  target_burst_type = '0;
  logic [31:0] target_words [12];

  // Inputs of the cycle before
  bit          previous_header_valid = 1'b0;
  int          previous_header_carrier = 0;
  int          previous_header_count = 0;
  logic [1:0]  previous_header_burst_type = '0;
  bit          previous_word_valid = 1'b0;
  int          previous_word_index = 0;
  logic [31:0] previous_word_data = '0;
  bit          previous_done = 1'b0;
  bit          previous_abort = 1'b0;
  bit          previous_decision_valid = 1'b0;
  int          previous_decision_carrier = 0;
  bit          previous_release = 1'b0;
  bit          previous_read_valid = 1'b0;
  int          previous_read_carrier = 0;
  int          previous_read_word = 0;

  // Expected read data, taken two cycles after the request
  localparam int READ_DEPTH = GRID_READ_LATENCY - 1;
  bit          read_expected_valid [READ_DEPTH];
  logic [31:0] read_expected_data [READ_DEPTH];
  int          read_expected_carrier [READ_DEPTH];
  int          read_expected_word [READ_DEPTH];

  int          pending_cycles = 0;

  // Coverage of the rules
  int accepted_ahead = 0;
  int accepted_now = 0;
  int dropped_decided = 0;
  int dropped_late = 0;
  int waited = 0;
  int replaced = 0;
  int aborted = 0;
  int stale = 0;
  int statuses_present = 0;
  int statuses_absent = 0;
  int reads_checked = 0;
  int decided_same_cycle = 0;

  // 0 wait, 1 accept, 2 drop
  function automatic int rule(input int count, input int carrier, input bit decided_now);
    int distance;
    distance = (count - symbol) & 63;
    if (distance >= 1 && distance <= 9) begin
      return 1;
    end else if (distance == 0) begin
      return decided_now ? 2 : 1;
    end else if (distance >= 32) begin
      return 2;
    end
    return 0;
  endfunction

  task automatic reference_reset();
    for (int count = 0; count < 64; count++) begin
      for (int carrier = 0; carrier < CARRIERS_MAX; carrier++) begin
        stored_present[count][carrier] = 1'b0;
      end
    end
    for (int carrier = 0; carrier < CARRIERS_MAX; carrier++) begin
      loaded[carrier] = 1'b0;
      decided[carrier] = 1'b0;
    end
    symbol = 0;
    target_active = 1'b0;
    pending_cycles = 0;
    for (int stage = 0; stage < READ_DEPTH; stage++) begin
      read_expected_valid[stage] = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reference_reset();
      previous_header_valid = 1'b0;
      previous_word_valid = 1'b0;
      previous_done = 1'b0;
      previous_abort = 1'b0;
      previous_decision_valid = 1'b0;
      previous_release = 1'b0;
      previous_read_valid = 1'b0;
    end else begin
      bit decided_now;
      int expected;

      // Read data of the request GRID_READ_LATENCY cycles back
      if (read_expected_valid[READ_DEPTH - 1]) begin
        reads_checked++;
        if (grid_read_data !== read_expected_data[READ_DEPTH - 1]) begin
          fail($sformatf("read data %h of carrier %0d word %0d at S %0d, expected %h", grid_read_data,
                         read_expected_carrier[READ_DEPTH - 1], read_expected_word[READ_DEPTH - 1], symbol,
                         read_expected_data[READ_DEPTH - 1]));
        end
      end
      for (int stage = READ_DEPTH - 1; stage > 0; stage--) begin
        read_expected_valid[stage] = read_expected_valid[stage - 1];
        read_expected_data[stage] = read_expected_data[stage - 1];
        read_expected_carrier[stage] = read_expected_carrier[stage - 1];
        read_expected_word[stage] = read_expected_word[stage - 1];
      end
      read_expected_valid[0] = 1'b0;

      // Cycle before: header decision
      decided_now = decided[previous_header_carrier]
                    || (previous_decision_valid && previous_decision_carrier == previous_header_carrier);
      expected = rule(previous_header_count, previous_header_carrier, decided_now);
      if (grid_header_decision != DECISION_NONE) begin
        pending_cycles = 0;
        if (previous_decision_valid && previous_decision_carrier == previous_header_carrier
            && ((previous_header_count - symbol) & 63) == 0) begin
          decided_same_cycle++;
        end
        if (!previous_header_valid) begin
          fail("decision without a header");
        end else if (expected == 0) begin
          fail($sformatf("decision %0d for a header that must wait (count %0d, S %0d)",
                         grid_header_decision, previous_header_count, symbol));
        end else if (expected == 1 && grid_header_decision != DECISION_ACCEPT) begin
          fail($sformatf("drop of a header to accept (count %0d, carrier %0d, S %0d)",
                         previous_header_count, previous_header_carrier, symbol));
        end else if (expected == 2 && grid_header_decision != DECISION_DROP) begin
          fail($sformatf("accept of a header to drop (count %0d, carrier %0d, S %0d)",
                         previous_header_count, previous_header_carrier, symbol));
        end
      end else if (previous_header_valid && expected != 0 && !previous_release) begin
        pending_cycles++;
        if (pending_cycles > DECISION_LATENCY_MAX) begin
          fail($sformatf("no decision for a header after %0d cycles (count %0d, S %0d)",
                         pending_cycles, previous_header_count, symbol));
        end
      end else if (previous_header_valid && expected == 0) begin
        waited++;
      end else if (!previous_header_valid) begin
        pending_cycles = 0;
      end

      // Cycle before: status answer, taken before that cycle's updates
      if (previous_decision_valid) begin
        bit present;
        present = stored_present[symbol][previous_decision_carrier];
        if (status_present !== present) begin
          fail($sformatf("status present %b for carrier %0d at S %0d, expected %b",
                         status_present, previous_decision_carrier, symbol, present));
        end else if (present && status_burst_type !== stored_burst_type[symbol][previous_decision_carrier]) begin
          fail($sformatf("status burst type %0d for carrier %0d, expected %0d", status_burst_type,
                         previous_decision_carrier, stored_burst_type[symbol][previous_decision_carrier]));
        end
        if (present) begin
          statuses_present++;
        end else begin
          statuses_absent++;
        end
        loaded[previous_decision_carrier] = present;
        for (int word = 0; word < 12; word++) begin
          loaded_words[previous_decision_carrier][word] = stored_words[symbol][previous_decision_carrier][word];
        end
      end

      // Cycle before: read request
      if (previous_read_valid) begin
        if (!loaded[previous_read_carrier]) begin
          fail("stimulus read a carrier without a loaded grid");
        end
        read_expected_valid[0] = 1'b1;
        read_expected_data[0] = loaded_words[previous_read_carrier][previous_read_word];
        read_expected_carrier[0] = previous_read_carrier;
        read_expected_word[0] = previous_read_word;
      end

      // Cycle before: words, end of packet, new packet
      if (previous_word_valid && target_active) begin
        target_words[previous_word_index] = previous_word_data;
      end
      if (previous_done && target_active) begin
        stored_present[target_count][target_carrier] = 1'b1;
        stored_burst_type[target_count][target_carrier] = target_burst_type;
        for (int word = 0; word < 12; word++) begin
          stored_words[target_count][target_carrier][word] = target_words[word];
        end
        target_active = 1'b0;
      end
      if (previous_abort) begin
        target_active = 1'b0;
      end
      if (grid_header_decision == DECISION_ACCEPT) begin
        if (stored_present[previous_header_count][previous_header_carrier]) begin
          replaced++;
        end
        if (((previous_header_count - symbol) & 63) == 0) begin
          accepted_now++;
        end else begin
          accepted_ahead++;
        end
        stored_present[previous_header_count][previous_header_carrier] = 1'b0;
        target_active = 1'b1;
        target_count = previous_header_count;
        target_carrier = previous_header_carrier;
        target_burst_type = previous_header_burst_type;
      end else if (grid_header_decision == DECISION_DROP) begin
        if (((previous_header_count - symbol) & 63) == 0) begin
          dropped_decided++;
        end else begin
          dropped_late++;
        end
      end
      if (previous_decision_valid) begin
        decided[previous_decision_carrier] = 1'b1;
      end

      // Cycle before: release of symbol S
      if (previous_release) begin
        for (int carrier = 0; carrier < CARRIERS_MAX; carrier++) begin
          stored_present[symbol][carrier] = 1'b0;
          decided[carrier] = 1'b0;
          loaded[carrier] = 1'b0;
        end
        if (target_active && target_count == symbol) begin
          target_active = 1'b0;
          stale++;
        end
        symbol = (symbol + 1) & 63;
      end

      // Inputs of the cycle that ends at this edge
      previous_header_valid = grid_header_valid;
      previous_header_carrier = int'(grid_header_carrier);
      previous_header_count = int'(grid_header_count);
      previous_header_burst_type = grid_header_burst_type;
      previous_word_valid = grid_word_valid;
      previous_word_index = int'(grid_word_index);
      previous_word_data = grid_word_data;
      previous_done = grid_done;
      previous_abort = grid_abort;
      previous_decision_valid = decision_valid;
      previous_decision_carrier = int'(decision_carrier);
      previous_release = symbol_release;
      previous_read_valid = grid_read_valid;
      previous_read_carrier = int'(grid_read_carrier);
      previous_read_word = int'(grid_read_word);

      if (int'(symbol_count) != symbol) begin
        fail($sformatf("symbol count %0d, expected %0d", symbol_count, symbol));
      end
    end
  end

  // PARSER STIMULUS
  // Stimulus changes and outputs are sampled at the falling edge, away from the
  // edge the unit samples. Headers are held until the registered decision is
  // seen, and dropped in the cycle after it. Distances favour the rules' edges: the symbol being played,
  // the carrier about to be decided and a full ring.
  bit stimulus_pause = 1'b0;
  bit parser_idle = 1'b1;
  bit scheduler_idle = 1'b1;
  int next_carrier = 0;

  task automatic choose_header(output int carrier, output int count);
    int pick;
    int distance;
    pick = $urandom_range(0, 99);
    carrier = $urandom_range(0, CARRIERS_MAX - 1);
    if (pick < 25) begin
      distance = 0;
      carrier = next_carrier;
    end else if (pick < 35) begin
      distance = 0;
    end else if (pick < 80) begin
      distance = $urandom_range(1, 9);
    end else if (pick < 88) begin
      distance = $urandom_range(10, 12);
    end else begin
      distance = $urandom_range(32, 63);
    end
    count = (symbol + distance) & 63;
  endtask

  initial begin
    @(negedge clk);
    forever begin
      int carrier;
      int count;
      bit slow;
      logic [1:0] decision;
      bit done_with_word;

      while (stimulus_pause) begin
        parser_idle = 1'b1;
        @(negedge clk);
      end
      parser_idle = 1'b0;
      repeat ($urandom_range(0, 1) * $urandom_range(1, 30)) @(negedge clk);

      choose_header(carrier, count);
      grid_header_valid = 1'b1;
      grid_header_carrier = 3'(carrier);
      grid_header_count = 6'(count);
      grid_header_burst_type = 2'($urandom);
      do begin
        @(negedge clk);
        decision = grid_header_decision;
      end while (decision == DECISION_NONE);
      @(negedge clk);
      grid_header_valid = 1'b0;

      if (decision == DECISION_ACCEPT) begin
        int cut;
        cut = ($urandom_range(0, 99) < 6) ? $urandom_range(0, 11) : 12;
        slow = $urandom_range(0, 99) < 8;
        done_with_word = $urandom_range(0, 1) == 0;
        for (int word = 0; word < cut; word++) begin
          if (slow) begin
            repeat ($urandom_range(20, 400)) @(negedge clk);
          end else if ($urandom_range(0, 3) == 0) begin
            repeat ($urandom_range(1, 4)) @(negedge clk);
          end
          grid_word_valid = 1'b1;
          grid_word_index = 4'(word);
          grid_word_data = $urandom;
          grid_done = word == 11 && done_with_word;
          @(negedge clk);
          grid_word_valid = 1'b0;
          grid_done = 1'b0;
        end
        if (cut < 12) begin
          aborted++;
          grid_abort = 1'b1;
          @(negedge clk);
          grid_abort = 1'b0;
        end else if (!done_with_word) begin
          repeat ($urandom_range(0, 2)) @(negedge clk);
          grid_done = 1'b1;
          @(negedge clk);
          grid_done = 1'b0;
        end
      end
    end
  end

  // SCHEDULER STIMULUS
  // Decisions in carrier order, the load's twelve reads after a present status,
  // more reads before the release, then the release.
  task automatic read_words(input int carrier);
    for (int word = 0; word < 12; word++) begin
      grid_read_valid = 1'b1;
      grid_read_carrier = 3'(carrier);
      grid_read_word = 4'(word);
      @(negedge clk);
    end
    grid_read_valid = 1'b0;
  endtask

  initial begin
    bit present_carriers [CARRIERS_MAX];

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int schedule = 0; schedule < SCHEDULES; schedule++) begin
      if (schedule == RESET_AT_SCHEDULE) begin
        // A header that waits for a full ring needs releases to finish
        stimulus_pause = 1'b1;
        while (!parser_idle) begin
          repeat (500) @(negedge clk);
          if (!parser_idle) begin
            symbol_release = 1'b1;
            @(negedge clk);
            symbol_release = 1'b0;
          end
        end
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        @(negedge clk);
        if (symbol_count != 6'd0) begin
          fail("symbol count not cleared by reset");
        end
        @(negedge clk);
        stimulus_pause = 1'b0;
      end

      for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
        next_carrier = carrier;
        repeat ($urandom_range(10, 250)) @(negedge clk);

        // Sometimes meet a header for this carrier and symbol around its decision
        if ($urandom_range(0, 99) < 30) begin
          for (int wait_cycle = 0; wait_cycle < 300; wait_cycle++) begin
            if (grid_header_valid && grid_header_decision == DECISION_NONE
                && int'(grid_header_carrier) == carrier && int'(grid_header_count) == symbol) begin
              break;
            end
            @(negedge clk);
          end
          repeat ($urandom_range(0, 2)) @(negedge clk);
        end
        decision_valid = 1'b1;
        decision_carrier = 3'(carrier);
        @(negedge clk);
        decision_valid = 1'b0;
        present_carriers[carrier] = status_present;
        if (present_carriers[carrier]) begin
          repeat ($urandom_range(0, 3)) @(negedge clk);
          read_words(carrier);
        end
      end

      for (int extra = 0; extra < 12; extra++) begin
        int carrier;
        carrier = $urandom_range(0, NUM_CARRIERS - 1);
        repeat ($urandom_range(1, 40)) @(negedge clk);
        if (present_carriers[carrier]) begin
          read_words(carrier);
        end
      end

      repeat ($urandom_range(0, 50)) @(negedge clk);
      symbol_release = 1'b1;
      @(negedge clk);
      symbol_release = 1'b0;
    end

    stimulus_pause = 1'b1;
    repeat (10) @(negedge clk);
    $display("slot_grid_tb: accepted %0d ahead and %0d for the symbol played, dropped %0d decided and %0d late",
             accepted_ahead, accepted_now, dropped_decided, dropped_late);
    $display("slot_grid_tb: %0d waiting cycles, %0d replaced, %0d cut, %0d released in flight",
             waited, replaced, aborted, stale);
    $display("slot_grid_tb: %0d present and %0d absent at decision, %0d reads checked",
             statuses_present, statuses_absent, reads_checked);
    $display("slot_grid_tb: %0d headers decided in the cycle of their load decision", decided_same_cycle);
    if (accepted_ahead == 0 || accepted_now == 0 || dropped_decided == 0 || dropped_late == 0
        || waited == 0 || replaced == 0 || aborted == 0 || stale == 0
        || statuses_present == 0 || statuses_absent == 0 || reads_checked == 0
        || decided_same_cycle == 0) begin
      fail("a rule was never exercised");
    end
    if (errors == 0) begin
      $display("SLOT GRID CHECK PASS");
      $finish;
    end else begin
      $display("SLOT GRID CHECK FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

  initial begin
    #100ms;
    $display("SLOT GRID CHECK FAIL (watchdog)");
    $fatal(1);
  end

endmodule
