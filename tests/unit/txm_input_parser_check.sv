// Unit check of the input parser and configuration with good and malformed packets.
module txm_input_parser_check;

  timeunit 1ns;
  timeprecision 1ps;

  import txm_pkg::*;

  localparam int NUM_CARRIERS = 8;
  localparam int GRID = 0;
  localparam int SETTINGS = 1;
  localparam int GLOBAL = 2;
  localparam int COEFFICIENTS = 3;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic coder_rst_n = 1'b1;
  logic flush;
  logic test_enable = 1'b0;

  always #6.313ns clk = ~clk;

  // The coder reset reaches the parser through the flush synchronizer, as in the top.
  txm_flush_sync u_flush_sync (
    .clk(clk),
    .rst_n(rst_n),
    .other_rst_n(coder_rst_n),
    .flush(flush)
  );

  // DESIGN
  logic                         fifo_valid = 1'b0;
  logic [31:0]                  fifo_data = '0;
  logic                         fifo_ready;
  logic                         grid_header_valid;
  logic [2:0]                   grid_header_carrier;
  logic [5:0]                   grid_header_count;
  logic [1:0]                   grid_header_burst_type;
  logic [1:0]                   grid_header_decision = DECISION_NONE;
  logic                         grid_word_valid;
  logic [3:0]                   grid_word_index;
  logic [31:0]                  grid_word_data;
  logic                         grid_done;
  logic                         grid_abort;
  logic [NUM_CARRIERS-1:0]      pending_valid;
  logic [NUM_CARRIERS-1:0][5:0] pending_tag;
  logic                         config_header_valid;
  logic [1:0]                   config_header_type;
  logic [2:0]                   config_header_carrier;
  logic [5:0]                   config_header_tag;
  logic                         config_word_valid;
  logic [8:0]                   config_word_index;
  logic [15:0]                  config_word_data;
  logic                         config_word_last;
  logic                         decision_valid = 1'b0;
  logic [2:0]                   decision_carrier = '0;
  logic [5:0]                   decision_symbol = '0;
  logic                         carriers_idle = 1'b0;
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

  txm_input_parser #(.NUM_CARRIERS(NUM_CARRIERS)) u_parser (.*);

  txm_config #(.NUM_CARRIERS(NUM_CARRIERS)) u_config (.*);

  // COUNTERS
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 12) begin
      $display("cycle %0d FAIL %s", cycle, text);
    end
  endtask

  task automatic expect_equal(string name, int seen, int wanted);
    if (seen != wanted) begin
      fail($sformatf("%s is %0d, expected %0d", name, seen, wanted));
    end
  endtask

  // STREAM SOURCE
  logic [31:0] stream [$];
  int          position = 0;
  int          valid_percent = 70;

  always @(posedge clk) begin
    if (fifo_valid && fifo_ready) begin
      position++;
    end
    if (!(fifo_valid && !fifo_ready)) begin
      if (rst_n && !flush && position < stream.size() && ($urandom % 100) < valid_percent) begin
        fifo_valid <= 1'b1;
        fifo_data <= stream[position];
      end else begin
        fifo_valid <= 1'b0;
      end
    end
  end

  task automatic wait_stream();
    int timeout;
    timeout = 0;
    while ((position < stream.size() || fifo_valid) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 200000) begin
      fail("stream stalled");
    end
    repeat (6) @(posedge clk);
  endtask

  // PACKETS
  function automatic logic [31:0] with_check(logic [31:0] word);
    logic [3:0] check;
    check = '0;
    for (int nibble = 1; nibble < 8; nibble++) begin
      check ^= word[4 * nibble +: 4];
    end
    word[3:0] = check;
    return word;
  endfunction

  function automatic int packet_length(int kind);
    case (kind)
      GRID: return 12;
      SETTINGS: return 2;
      GLOBAL: return 4;
      default: return 432;
    endcase
  endfunction

  function automatic logic [31:0] header(int kind, int carrier, int count, int burst);
    logic [31:0] word;
    word = {1'b1, 3'b101, 2'(kind), 3'(carrier), 6'(count), 2'(burst), 11'(packet_length(kind)), 4'd0};
    return with_check(word);
  endfunction

  task automatic send_settings(int carrier, int tag, int threshold, int width, int modulation,
                               int reserved, int enable);
    stream.push_back(header(SETTINGS, carrier, tag, 0));
    stream.push_back(32'(threshold & 16'hffff));
    stream.push_back({24'd0, 1'(enable), 3'(reserved), 2'(modulation), 2'(width)});
  endtask

  task automatic send_global(int radius0, int radius1, int radius2, int output_offset);
    stream.push_back(header(GLOBAL, 0, 0, 0));
    stream.push_back(32'(radius0));
    stream.push_back(32'(radius1));
    stream.push_back(32'(radius2));
    stream.push_back(32'(output_offset));
  endtask

  function automatic logic [15:0] tap_value(int seed, int tap);
    return 16'(tap * 37 + seed * 1001 + 5);
  endfunction

  task automatic send_coefficients(int seed, int taps);
    stream.push_back(header(COEFFICIENTS, 0, 0, 0));
    for (int tap = 0; tap < taps; tap++) begin
      stream.push_back({16'h7fff & 16'(seed), tap_value(seed, tap)});
    end
  endtask

  task automatic send_grid(int carrier, int count, int burst, int words);
    stream.push_back(header(GRID, carrier, count, burst));
    for (int word = 0; word < words; word++) begin
      stream.push_back({1'b0, 7'(carrier), 6'(count), 2'(burst), 12'(word), 4'(word)});
    end
  endtask

  // SLOT GRID ANSWER
  // Even carriers are accepted and odd ones dropped. Count 63 stands for a full ring
  // and waits 40 cycles. In manual mode the test drives the decision itself.
  bit header_seen = 1'b0;
  int decision_delay = 0;
  bit manual_decision = 1'b0;
  bit manual_accept = 1'b0;

  always @(posedge clk) begin
    grid_header_decision <= DECISION_NONE;
    if (manual_decision) begin
      if (manual_accept) begin
        grid_header_decision <= DECISION_ACCEPT;
        manual_accept = 1'b0;
      end
    end else begin
      if (!grid_header_valid) begin
        header_seen = 1'b0;
      end else if (!header_seen) begin
        header_seen = 1'b1;
        decision_delay = grid_header_count == 6'd63 ? 40 : 1 + $urandom % 5;
      end else if (decision_delay > 0) begin
        decision_delay--;
        if (decision_delay == 0) begin
          grid_header_decision <= grid_header_carrier[0] ? DECISION_DROP : DECISION_ACCEPT;
        end
      end
    end
  end

  // SCHEDULER
  // In automatic mode one decision goes out every 10 cycles, carrier after carrier,
  // and the symbol steps after the last carrier.
  bit auto_schedule = 1'b0;
  int schedule_timer = 0;
  bit decision_request = 1'b0;
  int request_carrier = 0;
  int request_symbol = 0;

  always @(posedge clk) begin
    decision_valid <= 1'b0;
    if (decision_request) begin
      decision_valid <= 1'b1;
      decision_carrier <= 3'(request_carrier);
      decision_symbol <= 6'(request_symbol);
      decision_request = 1'b0;
    end else if (auto_schedule) begin
      schedule_timer++;
      if (schedule_timer == 10) begin
        schedule_timer = 0;
        decision_valid <= 1'b1;
        decision_carrier <= decision_carrier + 3'd1;
        if (decision_carrier == 3'd7) begin
          decision_symbol <= decision_symbol + 6'd1;
        end
      end
    end
  end

  task automatic decide(int carrier, int symbol);
    @(posedge clk);
    #1ps;
    request_carrier = carrier;
    request_symbol = symbol;
    decision_request = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1ps;
    if (!active_valid) begin
      fail("no answer to a decision");
    end
  endtask

  task automatic expect_answer(int enable, int width, int modulation, int reserved,
                               int threshold, int radius);
    expect_equal("active_enable", active_enable, enable);
    expect_equal("active_width", active_width, width);
    expect_equal("active_modulation", active_modulation, modulation);
    expect_equal("active_reserved", active_reserved, reserved);
    expect_equal("active_clip_threshold", active_clip_threshold, threshold);
    expect_equal("active_radius", active_radius, radius);
  endtask

  // COEFFICIENT MEMORY
  logic [31:0] coefficient_memory [256];
  int          coefficient_writes = 0;

  always @(posedge clk) begin
    if (rst_n && coef_write_enable) begin
      coefficient_writes++;
      for (int lane = 0; lane < 4; lane++) begin
        if (coef_write_mask[lane]) begin
          coefficient_memory[coef_write_address][8 * lane +: 8] = coef_write_data[8 * lane +: 8];
        end
      end
    end
  end

  function automatic logic [15:0] stored_tap(int tap);
    if (tap < 144) begin
      return coefficient_memory[tap][15:0];
    end else if (tap < 288) begin
      return coefficient_memory[tap - 144][31:16];
    end else if (tap % 2 == 0) begin
      return coefficient_memory[144 + (tap - 288) / 2][15:0];
    end else begin
      return coefficient_memory[144 + (tap - 288) / 2][31:16];
    end
  endfunction

  // EVENTS SEEN
  string seen [$];
  bit    header_recorded = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (grid_abort) begin
        seen.push_back("grid abort");
      end
      if (!grid_header_valid) begin
        header_recorded = 1'b0;
      end
      if (grid_header_valid && !header_recorded) begin
        header_recorded = 1'b1;
        seen.push_back($sformatf("grid header %0d %0d %0d", grid_header_carrier, grid_header_count,
                                 grid_header_burst_type));
      end
      if (grid_header_valid && grid_header_decision != DECISION_NONE) begin
        header_recorded = 1'b0;
        seen.push_back($sformatf("grid decision %0d", grid_header_decision));
      end
      if (grid_word_valid) begin
        seen.push_back($sformatf("grid word %0d %h", grid_word_index, grid_word_data));
      end
      if (grid_done) begin
        seen.push_back("grid done");
      end
      if (config_header_valid) begin
        seen.push_back($sformatf("config header %0d %0d %0d", config_header_type, config_header_carrier,
                                 config_header_tag));
      end
      if (config_word_valid) begin
        seen.push_back($sformatf("config word %0d %h %0d", config_word_index, config_word_data,
                                 config_word_last));
      end
    end
  end

  // REFERENCE
  // Word by word, as the stream format reads: a valid header starts a packet, a word
  // with bit 31 set ends one, and everything else outside a packet is dropped.
  bit ignore_check = 1'b0;

  function automatic bit reference_header_ok(logic [31:0] word);
    int kind;
    bit unused_clear;
    kind = word[27:26];
    case (kind)
      GRID: unused_clear = 1'b1;
      SETTINGS: unused_clear = word[16:15] == 2'd0;
      default: unused_clear = word[25:15] == 11'd0;
    endcase
    return word[31] == 1'b1
        && word[30:28] == 3'b101
        && (ignore_check || word == with_check(word))
        && word[14:4] == 11'(packet_length(kind))
        && unused_clear;
  endfunction

  string expected [$];

  task automatic reference(int first, int last);
    bit in_packet;
    int kind;
    int length;
    int index;
    bit to_grid;
    bit dropped;
    in_packet = 1'b0;
    for (int k = first; k < last; k++) begin
      logic [31:0] word;
      word = stream[k];
      if (in_packet && word[31]) begin
        if (kind == GRID && to_grid) begin
          expected.push_back("grid abort");
        end
        in_packet = 1'b0;
      end
      if (!in_packet) begin
        if (reference_header_ok(word)) begin
          kind = word[27:26];
          length = packet_length(kind);
          index = 0;
          in_packet = 1'b1;
          if (kind == GRID) begin
            expected.push_back($sformatf("grid header %0d %0d %0d", word[25:23], word[22:17], word[16:15]));
            to_grid = !word[23];
            expected.push_back($sformatf("grid decision %0d", to_grid ? DECISION_ACCEPT : DECISION_DROP));
          end else begin
            expected.push_back($sformatf("config header %0d %0d %0d", kind, word[25:23], word[22:17]));
          end
        end
      end else begin
        if (kind == GRID && to_grid) begin
          expected.push_back($sformatf("grid word %0d %h", index[3:0], word));
          if (index == length - 1) begin
            expected.push_back("grid done");
          end
        end else if (kind != GRID) begin
          expected.push_back($sformatf("config word %0d %h %0d", index[8:0], word[15:0], index == length - 1));
        end
        index++;
        if (index == length) begin
          in_packet = 1'b0;
        end
      end
    end
  endtask

  task automatic compare_events(string phase, int first);
    int count;
    int aborts;
    expected.delete();
    reference(first, stream.size());
    count = expected.size() < seen.size() ? expected.size() : seen.size();
    for (int k = 0; k < count; k++) begin
      if (seen[k] != expected[k]) begin
        fail($sformatf("%s event %0d is '%s', expected '%s'", phase, k, seen[k], expected[k]));
        for (int back = (k > 4 ? k - 4 : 0); back < k; back++) begin
          $display("  event %0d '%s'", back, seen[back]);
        end
        return;
      end
    end
    if (seen.size() != expected.size()) begin
      fail($sformatf("%s: %0d events, expected %0d", phase, seen.size(), expected.size()));
    end
    aborts = 0;
    foreach (seen[k]) begin
      if (seen[k] == "grid abort") begin
        aborts++;
      end
    end
    $display("%s: %0d events compared, %0d aborts", phase, count, aborts);
  endtask

  // MALFORMED WORDS
  function automatic logic [31:0] malformed(int kind);
    logic [31:0] word;
    int          packet;
    packet = $urandom % 4;
    word = header(packet, packet <= SETTINGS ? $urandom % 8 : 0, packet <= SETTINGS ? $urandom % 63 : 0,
                  packet == GRID ? $urandom % 4 : 0);
    case (kind)
      0: word[30:28] = 3'(word[30:28] ^ (1 + $urandom % 7));
      1: word[3:0] = 4'(word[3:0] ^ (1 + $urandom % 15));
      2: word = with_check({word[31:15], 11'(packet_length((packet + 1 + $urandom % 3) % 4)), 4'd0});
      3: begin
        if (packet == SETTINGS) begin
          word = with_check({word[31:17], 2'(1 + $urandom % 3), word[14:0]});
        end else if (packet == GRID) begin
          word = with_check({word[31:15], 11'(11 + 2 * ($urandom % 2)), 4'd0});
        end else begin
          word = with_check({word[31:26], 11'(1 << ($urandom % 11)), word[14:0]});
        end
      end
      default: word = {1'b0, 31'($urandom)};
    endcase
    return word;
  endfunction

  // WATCHDOG
  initial begin
    #50ms;
    $error("CHECK FAIL on the watchdog");
    $finish;
  end

  // TEST
  initial begin
    int first;
    int held;

    ignore_check = $test$plusargs("ignore_check");
    for (int word = 0; word < 256; word++) begin
      coefficient_memory[word] = '0;
    end

    repeat (3) @(posedge clk);
    #1ns;
    if (fifo_ready || grid_header_valid || config_word_valid || coef_write_enable) begin
      fail("outputs active in reset");
    end
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Reset values
    expect_equal("pending_valid", pending_valid, 0);
    expect_equal("coef_valid", coef_valid, 0);
    expect_equal("offset", offset, 0);

    // Global settings
    send_global(100, 200, 300, 517);
    wait_stream();
    expect_equal("offset", offset, 517);

    // Settings wait for their tag
    send_settings(2, 5, 1234, 3, 1, 4, 1);
    wait_stream();
    expect_equal("pending_valid[2]", pending_valid[2], 1);
    expect_equal("pending_tag[2]", pending_tag[2], 5);
    decide(2, 4);
    expect_answer(0, 0, 0, 0, 0, 100);
    expect_equal("pending_valid[2]", pending_valid[2], 1);

    // Same tag replaces
    send_settings(2, 5, 999, 3, 1, 4, 1);
    wait_stream();
    decide(2, 5);
    expect_answer(1, 3, 1, 4, 999, 200);
    expect_equal("pending_valid[2]", pending_valid[2], 0);
    decide(2, 6);
    expect_answer(1, 3, 1, 4, 999, 200);

    // Another tag waits at its header until the bank is taken
    send_settings(2, 10, 1, 1, 2, 0, 1);
    send_settings(2, 11, 2, 2, 2, 7, 0);
    repeat (200) @(posedge clk);
    held = position;
    expect_equal("stream position while waiting", held, stream.size() - 2);
    expect_equal("pending_tag[2] while waiting", pending_tag[2], 10);
    decide(2, 10);
    expect_answer(1, 1, 2, 0, 1, 300);
    wait_stream();
    expect_equal("pending_tag[2]", pending_tag[2], 11);
    expect_equal("pending_valid[2]", pending_valid[2], 1);

    // Back to back settings of one carrier with different tags
    send_settings(5, 20, 7, 0, 0, 0, 1);
    send_settings(5, 21, 8, 0, 0, 0, 1);
    repeat (200) @(posedge clk);
    expect_equal("pending_tag[5] while waiting", pending_tag[5], 20);
    decide(5, 20);
    expect_answer(1, 0, 0, 0, 7, 100);
    wait_stream();
    expect_equal("pending_tag[5]", pending_tag[5], 21);

    // A tag in the past is due at once
    send_settings(4, 60, 4321, 2, 0, 1, 1);
    wait_stream();
    decide(4, 10);
    expect_answer(1, 2, 0, 1, 4321, 100);

    // A tag up to 32 ahead is not
    send_settings(6, 42, 55, 1, 1, 1, 1);
    wait_stream();
    decide(6, 10);
    expect_answer(0, 0, 0, 0, 0, 100);

    // Modulation code 3 drops the packet
    send_settings(3, 0, 77, 1, 3, 1, 1);
    wait_stream();
    expect_equal("pending_valid[3]", pending_valid[3], 0);

    // Coefficients while a carrier is busy are dropped
    carriers_idle = 1'b0;
    send_coefficients(1, 432);
    wait_stream();
    expect_equal("coefficient writes while busy", coefficient_writes, 0);
    expect_equal("coef_valid", coef_valid, 0);

    // A full set while every carrier is idle
    carriers_idle = 1'b1;
    send_coefficients(2, 432);
    wait_stream();
    expect_equal("coefficient writes", coefficient_writes, 432);
    expect_equal("coef_valid", coef_valid, 1);
    for (int tap = 0; tap < 432; tap++) begin
      if (stored_tap(tap) != tap_value(2, tap)) begin
        fail($sformatf("tap %0d stored as %h, expected %h", tap, stored_tap(tap), tap_value(2, tap)));
        break;
      end
    end

    // A set cut by a header stays not valid
    send_coefficients(3, 100);
    send_global(11, 22, 33, 44);
    wait_stream();
    expect_equal("coef_valid after a cut set", coef_valid, 0);
    expect_equal("tap 99", stored_tap(99), tap_value(3, 99));
    expect_equal("tap 100", stored_tap(100), tap_value(2, 100));
    expect_equal("offset", offset, 44);
    decide(2, 12);
    expect_answer(0, 2, 2, 7, 2, 33);
    send_coefficients(4, 432);
    wait_stream();
    expect_equal("coef_valid", coef_valid, 1);

    // Flush in the middle of an accepted grid packet
    seen.delete();
    send_grid(0, 1, 0, 5);
    wait_stream();
    #1ps;
    coder_rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1ps;
    coder_rst_n = 1'b1;
    repeat (6) @(posedge clk);
    first = stream.size();
    send_grid(2, 3, 1, 12);
    wait_stream();
    if (seen.size() < 8 || seen[7] != "grid abort") begin
      fail("no abort after a flush in a grid packet");
    end
    seen = seen[8:$];
    compare_events("after flush", first);

    // Flush while a header waits, with the accept arriving just after
    seen.delete();
    manual_decision = 1'b1;
    send_grid(4, 2, 0, 0);
    wait_stream();
    expect_equal("grid_header_valid", grid_header_valid, 1);
    #1ps;
    coder_rst_n = 1'b0;
    @(posedge clk);
    #1ps;
    // The flush synchronizer takes the reset at this edge, so the header falls at the
    // next one, where the slot grid registers its accept.
    expect_equal("grid_header_valid before the flush acts", grid_header_valid, 1);
    manual_accept = 1'b1;
    @(posedge clk);
    #1ps;
    repeat (3) @(posedge clk);
    #1ps;
    coder_rst_n = 1'b1;
    manual_decision = 1'b0;
    expect_equal("aborts after a withdrawn header", seen.size() == 2 && seen[1] == "grid abort", 1);
    repeat (4) @(posedge clk);
    #1ps;
    expect_equal("flush four edges after the coder reset rises", flush, 0);

    // Random packets, malformed words and cuts, with the scheduler running
    seen.delete();
    first = stream.size();
    auto_schedule = 1'b1;
    for (int packet = 0; packet < 600; packet++) begin
      case ($urandom % 10)
        0, 1, 2: send_grid($urandom % 8, $urandom % 64, $urandom % 4, 12);
        3: send_settings($urandom % 8, $urandom % 64, $urandom, $urandom % 4, $urandom % 4,
                         $urandom % 8, $urandom % 2);
        4: send_global($urandom % 65536, $urandom % 65536, $urandom % 65536, $urandom % 1024);
        5: send_grid($urandom % 8, $urandom % 64, $urandom % 4, $urandom % 12);
        6: stream.push_back(malformed($urandom % 5));
        7: begin
          stream.push_back(malformed($urandom % 4));
          for (int word = 0; word < $urandom % 14; word++) begin
            stream.push_back({1'b0, 31'($urandom)});
          end
        end
        8: send_settings($urandom % 8, $urandom % 64, $urandom, $urandom % 4, 3, 0, 1);
        default: send_coefficients(5, $urandom % 2 == 0 ? 432 : $urandom % 432);
      endcase
    end
    wait_stream();
    compare_events("random", first);

    // Core reset clears the configuration
    rst_n = 1'b0;
    #1ns;
    expect_equal("coef_valid in reset", coef_valid, 0);
    expect_equal("pending_valid in reset", pending_valid, 0);
    expect_equal("offset in reset", offset, 0);
    expect_equal("fifo_ready in reset", fifo_ready, 0);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    auto_schedule = 1'b0;
    decide(2, 0);
    expect_answer(0, 0, 0, 0, 0, 0);

    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $error("CHECK FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
