// Unit check of the input FIFO, parser and configuration under coder resets that cut packets in flight.
module txm_stream_flush_check;

  timeunit 1ns;
  timeprecision 1ps;

  import txm_pkg::*;

  localparam int NUM_CARRIERS = 8;
  localparam int GRID = 0;
  localparam int SETTINGS = 1;
  localparam int GLOBAL = 2;
  localparam int COEFFICIENTS = 3;

  localparam realtime CORE_PERIOD = 12.626ns;
  localparam realtime CODER_PERIOD = 20.0ns;
  localparam realtime RESET_MINIMUM = 60.0ns;
  localparam int TRIALS = 600;
  localparam int FRONT_HOLD_CYCLES = 15;
  localparam int LOSS_WINDOW = 9;             // FIFO entries and its output register

  // CLOCKS
  logic core_clk = 1'b0;
  logic coder_clk = 1'b0;

  initial begin
    #3.1ns;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    forever #(CODER_PERIOD / 2) coder_clk = ~coder_clk;
  end

  // RESETS AS IN THE TOP
  logic core_rst_n = 1'b0;
  logic coder_rst_n = 1'b0;
  logic core_reset_n;
  logic coder_reset_n;
  logic core_flush;
  logic coder_flush_n;

  txm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_reset_n)
  );

  txm_reset_sync u_coder_reset_sync (
    .clk(coder_clk),
    .rst_n_in(coder_rst_n),
    .test_mode(1'b0),
    .rst_n_out(coder_reset_n)
  );

  txm_flush_sync u_core_flush_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .other_rst_n(coder_rst_n),
    .flush(core_flush)
  );

  txm_reset_sync u_coder_flush_sync (
    .clk(coder_clk),
    .rst_n_in(core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(coder_flush_n)
  );

  // INTERCONNECT
  logic                         write_valid = 1'b0;
  logic [31:0]                  write_data = '0;
  logic                         write_ready;
  logic                         fifo_valid;
  logic [31:0]                  fifo_data;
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

  // FRONT-END CLOCK GATES AS IN THE TOP
  // The scheduler and slot grid are not here, so their terms of the enable are left out.
  logic       front_activity;
  logic [3:0] front_hold;
  logic       front_enable;
  logic       parser_clk;
  logic       config_clk;

  assign front_activity = fifo_valid
                        | core_flush
                        | grid_header_valid
                        | grid_word_valid
                        | grid_done
                        | grid_abort
                        | config_header_valid
                        | config_word_valid
                        | coef_write_enable
                        | decision_valid
                        | active_valid;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      front_hold <= '0;
    end else if (front_activity) begin
      front_hold <= 4'(FRONT_HOLD_CYCLES);
    end else if (front_hold != '0) begin
      front_hold <= front_hold - 4'd1;
    end
  end

  assign front_enable = front_activity | (front_hold != '0) | ~core_reset_n;

  txm_clock_gate u_parser_gate (
    .clk(core_clk),
    .enable(front_enable),
    .test_enable(1'b0),
    .gated_clk(parser_clk)
  );

  txm_clock_gate u_config_gate (
    .clk(core_clk),
    .enable(front_enable),
    .test_enable(1'b0),
    .gated_clk(config_clk)
  );

  // DESIGN
  txm_cdc_fifo u_fifo (
    .write_clk(coder_clk),
    .write_rst_n(coder_reset_n),
    .write_flush(~coder_flush_n),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_ready(write_ready),
    .read_clk(core_clk),
    .read_rst_n(core_reset_n),
    .read_flush(core_flush),
    .read_valid(fifo_valid),
    .read_data(fifo_data),
    .read_ready(fifo_ready)
  );

  txm_input_parser #(.NUM_CARRIERS(NUM_CARRIERS)) u_parser (
    .clk(parser_clk),
    .rst_n(core_reset_n),
    .flush(core_flush),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_ready(fifo_ready),
    .grid_header_valid(grid_header_valid),
    .grid_header_carrier(grid_header_carrier),
    .grid_header_count(grid_header_count),
    .grid_header_burst_type(grid_header_burst_type),
    .grid_header_decision(grid_header_decision),
    .grid_word_valid(grid_word_valid),
    .grid_word_index(grid_word_index),
    .grid_word_data(grid_word_data),
    .grid_done(grid_done),
    .grid_abort(grid_abort),
    .pending_valid(pending_valid),
    .pending_tag(pending_tag),
    .config_header_valid(config_header_valid),
    .config_header_type(config_header_type),
    .config_header_carrier(config_header_carrier),
    .config_header_tag(config_header_tag),
    .config_word_valid(config_word_valid),
    .config_word_index(config_word_index),
    .config_word_data(config_word_data),
    .config_word_last(config_word_last)
  );

  txm_config #(.NUM_CARRIERS(NUM_CARRIERS)) u_config (
    .clk(config_clk),
    .rst_n(core_reset_n),
    .test_enable(1'b0),
    .config_header_valid(config_header_valid),
    .config_header_type(config_header_type),
    .config_header_carrier(config_header_carrier),
    .config_header_tag(config_header_tag),
    .config_word_valid(config_word_valid),
    .config_word_index(config_word_index),
    .config_word_data(config_word_data),
    .config_word_last(config_word_last),
    .pending_valid(pending_valid),
    .pending_tag(pending_tag),
    .decision_valid(decision_valid),
    .decision_carrier(decision_carrier),
    .decision_symbol(decision_symbol),
    .carriers_idle(1'b1),
    .active_valid(active_valid),
    .active_enable(active_enable),
    .active_width(active_width),
    .active_modulation(active_modulation),
    .active_reserved(active_reserved),
    .active_clip_threshold(active_clip_threshold),
    .active_radius(active_radius),
    .offset(offset),
    .coef_valid(coef_valid),
    .coef_write_enable(coef_write_enable),
    .coef_write_mask(coef_write_mask),
    .coef_write_address(coef_write_address),
    .coef_write_data(coef_write_data)
  );

  // FAILURES
  // Each kind of failure prints its first few lines and is counted.
  int errors = 0;
  int failure_count [string];

  task automatic fail(string kind, string text);
    errors++;
    if (!failure_count.exists(kind)) begin
      failure_count[kind] = 0;
    end
    failure_count[kind]++;
    if (failure_count[kind] <= 3) begin
      $display("%t FAIL %s: %s", $realtime, kind, text);
    end
  endtask

  // PACKETS
  // Payload words carry the packet number and their own index above the fields that the
  // configuration reads, so a repeated, stale or torn word cannot pass for another.
  class packet_record;
    int          number;
    int          kind;
    logic [31:0] words [$];
    int          carrier;
    int          tag;
    logic [15:0] threshold;
    logic [7:0]  control;
    logic [15:0] radius [3];
    logic [9:0]  offset;
    int          set;
    bit          target;
    int          taken;                       // words taken on cin
    int          last_entry;                  // stream log entry of the last word
    bit          cut;
    bit          may_lose;
    bit          started;
    int          commits;
  endclass

  packet_record packets [int];
  int           packet_by_id [64];
  int           settings_by_threshold [int];
  int           global_by_radius [int];
  int           coefficients_by_set [int];
  int           packet_count = 0;
  int           settings_count = 0;
  int           global_count = 0;
  int           set_count = 0;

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
    return with_check({1'b1, 3'b101, 2'(kind), 3'(carrier), 6'(count), 2'(burst),
                       11'(packet_length(kind)), 4'd0});
  endfunction

  function automatic logic [31:0] payload(packet_record packet, int index, logic [15:0] data);
    return {1'b0, 6'(packet.number), 9'(index), data};
  endfunction

  function automatic packet_record new_packet(int kind);
    packet_record packet;
    packet = new();
    packet.number = packet_count;
    packet.kind = kind;
    packet.last_entry = -1;
    packet_count++;
    packets[packet.number] = packet;
    return packet;
  endfunction

  function automatic packet_record make_settings(bit valid);
    packet_record packet;
    logic [1:0]   modulation;
    packet = new_packet(SETTINGS);
    packet.carrier = $urandom % NUM_CARRIERS;
    packet.tag = $urandom % 64;
    packet.threshold = 16'(settings_count);
    settings_count++;
    do begin
      modulation = valid ? 2'($urandom % 3) : 2'd3;
      packet.control = {1'($urandom), 3'($urandom), modulation, 2'($urandom)};
    end while (packet.control == packet.threshold[7:0]);
    packet.words.push_back(header(SETTINGS, packet.carrier, packet.tag, 0));
    packet.words.push_back(payload(packet, 0, packet.threshold));
    packet.words.push_back(payload(packet, 1, {8'd0, packet.control}));
    settings_by_threshold[packet.threshold] = packet.number;
    return packet;
  endfunction

  function automatic packet_record make_global();
    packet_record packet;
    packet = new_packet(GLOBAL);
    packet.radius[0] = 16'(global_count);
    global_count++;
    packet.radius[1] = 16'($urandom);
    packet.radius[2] = 16'($urandom);
    do begin
      packet.offset = 10'($urandom);
    end while (packet.offset == packet.radius[2][9:0] || packet.offset == packet.radius[1][9:0]);
    packet.words.push_back(header(GLOBAL, 0, 0, 0));
    for (int index = 0; index < 3; index++) begin
      packet.words.push_back(payload(packet, index, packet.radius[index]));
    end
    packet.words.push_back(payload(packet, 3, {6'd0, packet.offset}));
    global_by_radius[packet.radius[0]] = packet.number;
    return packet;
  endfunction

  // Tap j of set s holds s in bits 15:9 and j in bits 8:0.
  function automatic packet_record make_coefficients();
    packet_record packet;
    packet = new_packet(COEFFICIENTS);
    packet.set = set_count % 128;
    set_count++;
    packet.words.push_back(header(COEFFICIENTS, 0, 0, 0));
    for (int tap = 0; tap < 432; tap++) begin
      packet.words.push_back(payload(packet, tap, {7'(packet.set), 9'(tap)}));
    end
    coefficients_by_set[packet.set] = packet.number;
    return packet;
  endfunction

  function automatic packet_record make_grid();
    packet_record packet;
    packet = new_packet(GRID);
    packet.carrier = $urandom % NUM_CARRIERS;
    packet.words.push_back(header(GRID, packet.carrier, $urandom % 64, $urandom % 4));
    for (int index = 0; index < 12; index++) begin
      packet.words.push_back(payload(packet, index, 16'($urandom)));
    end
    return packet;
  endfunction

  // Words outside any packet, which the parser drops one by one.
  function automatic packet_record make_noise();
    packet_record packet;
    int           words;
    packet = new_packet(-1);
    words = 1 + $urandom % 3;
    for (int index = 0; index < words; index++) begin
      packet.words.push_back({1'b0, 31'($urandom)});
    end
    return packet;
  endfunction

  // STREAM LOG
  // Every word taken on cin, with the number of coder resets before it.
  logic [31:0] log_word [$];
  int          log_epoch [$];
  int          reset_count = 0;

  // CODER
  // After its own reset the coder leaves the packet that it was sending and goes on with
  // the next one.
  packet_record send_queue [$];
  packet_record sending = null;
  int           write_percent = 100;
  event         target_offered;

  always @(posedge coder_clk or negedge coder_rst_n) begin
    if (!coder_rst_n) begin
      write_valid <= 1'b0;
      if (sending != null) begin
        sending.cut = 1'b1;
        sending = null;
      end
    end else begin
      if (write_valid && write_ready) begin
        log_word.push_back(write_data);
        log_epoch.push_back(reset_count);
        sending.taken++;
        if (sending.taken == sending.words.size()) begin
          sending.last_entry = log_word.size() - 1;
          sending = null;
        end
      end
      if (!(write_valid && !write_ready)) begin
        write_valid <= 1'b0;
        if (sending == null && send_queue.size() > 0) begin
          sending = send_queue.pop_front();
          packet_by_id[sending.number % 64] = sending.number;
        end
        if (sending != null && ($urandom % 100) < write_percent) begin
          write_valid <= 1'b1;
          write_data <= sending.words[sending.taken];
          if (sending.target && sending.taken == sending.words.size() - 2) begin
            -> target_offered;
          end
        end
      end
    end
  end

  // SCHEDULER
  // Decisions at random intervals take a pending bank into use, so that settings waiting
  // at their header go on.
  int schedule_wait = 50;

  always @(posedge core_clk) begin
    decision_valid <= 1'b0;
    if (core_reset_n) begin
      schedule_wait--;
      if (schedule_wait == 0) begin
        int carrier;
        schedule_wait = 20 + $urandom % 200;
        carrier = $urandom % NUM_CARRIERS;
        for (int step = 0; step < NUM_CARRIERS; step++) begin
          if (pending_valid[(carrier + step) % NUM_CARRIERS]) begin
            carrier = (carrier + step) % NUM_CARRIERS;
            break;
          end
        end
        decision_valid <= 1'b1;
        decision_carrier <= 3'(carrier);
        decision_symbol <= pending_valid[carrier] ? pending_tag[carrier] : 6'($urandom);
      end
    end
  end

  // SLOT GRID ANSWER
  // Even carriers are accepted and odd ones dropped, one to five cycles after the header.
  bit grid_header_seen = 1'b0;
  int grid_decision_wait = 0;

  always @(posedge core_clk) begin
    grid_header_decision <= DECISION_NONE;
    if (!grid_header_valid) begin
      grid_header_seen = 1'b0;
    end else if (!grid_header_seen) begin
      grid_header_seen = 1'b1;
      grid_decision_wait = 1 + $urandom % 5;
    end else if (grid_decision_wait > 0) begin
      grid_decision_wait--;
      if (grid_decision_wait == 0) begin
        grid_header_decision <= grid_header_carrier[0] ? DECISION_DROP : DECISION_ACCEPT;
      end
    end
  end

  // WORDS THAT REACH THE PARSER
  // The word on offer is taken at every edge where the parser is ready and not in flush.
  // It must be the next word taken on cin, or the first word after a later coder reset,
  // and no word from before a reset may follow the parser's flush for that reset.
  int next_entry = 0;
  int flushed_epoch = 0;
  bit awaiting_flush = 1'b0;
  int flush_edge = 0;
  int words_dropped_at_flush = 0;
  int words_taken_before_flush = 0;
  int flush_edge_count [4];

  function automatic int earlier_entry(logic [31:0] word);
    for (int entry = next_entry - 1; entry >= 0 && entry >= next_entry - 64; entry--) begin
      if (log_word[entry] == word) begin
        return entry;
      end
    end
    return -1;
  endfunction

  // Headers repeat from packet to packet, so a word is first matched as the next entry or as
  // the first entry after a later reset, and judged stale or out of place only when neither fits.
  function automatic int later_epoch_entry(logic [31:0] word, bit current);
    for (int entry = next_entry + 1; entry < log_word.size(); entry++) begin
      if (log_epoch[entry] != log_epoch[entry - 1] && log_word[entry] == word
          && (log_epoch[entry] >= flushed_epoch) == current) begin
        return entry;
      end
    end
    return -1;
  endfunction

  // Only the words in the FIFO when the flush acts are lost, at most the last nine taken on
  // cin before each reset.
  task automatic lost_words(int entry);
    int run;
    run = 0;
    for (int skipped = next_entry; skipped < entry; skipped++) begin
      run++;
      if (log_epoch[skipped + 1] != log_epoch[skipped]) begin
        if (run > LOSS_WINDOW) begin
          fail("lost word", $sformatf("%0d words taken on cin before coder reset %0d never reached the parser",
                                      run, log_epoch[skipped] + 1));
        end
        run = 0;
      end
    end
  endtask

  task automatic word_taken(logic [31:0] word);
    int entry;
    bit next_matches;
    next_matches = next_entry < log_word.size() && log_word[next_entry] == word;
    if (next_matches && log_epoch[next_entry] >= flushed_epoch) begin
      next_entry++;
      return;
    end
    entry = later_epoch_entry(word, 1'b1);
    if (entry >= 0) begin
      lost_words(entry);
      next_entry = entry + 1;
      return;
    end
    entry = next_matches ? next_entry : later_epoch_entry(word, 1'b0);
    if (entry >= 0) begin
      fail("stale word", $sformatf("word %h from before coder reset %0d reached the parser after its flush",
                                   word, log_epoch[entry] + 1));
      next_entry = entry + 1;
      return;
    end
    entry = earlier_entry(word);
    if (entry >= 0) begin
      fail("repeated word", $sformatf("word %h reached the parser again (entry %0d, next is %0d)",
                                      word, entry, next_entry));
      return;
    end
    fail("unknown word", $sformatf("word %h reached the parser but is not the next word taken on cin (entry %0d)",
                                   word, next_entry));
    for (entry = next_entry + 1; entry < log_word.size(); entry++) begin
      if (log_word[entry] == word) begin
        next_entry = entry + 1;
        break;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      if (awaiting_flush) begin
        flush_edge++;
      end
      if (core_flush) begin
        if (awaiting_flush) begin
          awaiting_flush = 1'b0;
          flush_edge_count[flush_edge > 3 ? 0 : flush_edge]++;
          if (flush_edge != 2 && flush_edge != 3) begin
            fail("flush edge", $sformatf("the parser takes the flush at core edge %0d after the coder reset",
                                         flush_edge));
          end
          if (fifo_valid && fifo_ready) begin
            words_dropped_at_flush++;
          end
        end
        flushed_epoch = reset_count;
      end else if (fifo_valid && fifo_ready) begin
        if (awaiting_flush) begin
          words_taken_before_flush++;
        end
        word_taken(fifo_data);
      end
    end
  end

  // WORDS THAT LEAVE THE PARSER
  // Each payload word passed on must be word i of the packet in progress.
  int passed_packet = -1;

  task automatic word_passed(string route, int index, logic [31:0] word);
    int           number;
    packet_record packet;
    if (word[24:16] != 9'(index)) begin
      fail("payload word", $sformatf("%s word %0d is word %0d of packet %0d (%h)", route, index, word[24:16],
                                     word[30:25], word));
      return;
    end
    number = packet_by_id[word[30:25]];
    packet = packets.exists(number) ? packets[number] : null;
    if (packet == null || index + 1 >= packet.words.size() || packet.words[index + 1] != word) begin
      fail("payload word", $sformatf("%s word %0d (%h) is no word of a packet sent", route, index, word));
      return;
    end
    if (packet.taken < index + 2) begin
      fail("payload word", $sformatf("%s word %0d of packet %0d passed on but never taken on cin", route, index,
                                     number));
    end
    if (index == 0) begin
      passed_packet = number;
    end else if (number != passed_packet) begin
      fail("payload word", $sformatf("%s word %0d of packet %0d follows words of packet %0d", route, index,
                                     number, passed_packet));
      passed_packet = number;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      if (config_word_valid) begin
        word_passed("configuration", config_word_index, u_parser.payload_data);
      end
      if (grid_word_valid) begin
        word_passed("grid", grid_word_index, u_parser.payload_data);
      end
    end
  end

  // COMMITTED CONFIGURATION
  // The banks, radii and offset change only where a packet commits, and then hold exactly
  // the fields of one packet that was taken whole on cin. A coder reset keeps them.
  logic [7:0][5:0]  shadow_tag;
  logic [7:0][15:0] shadow_threshold;
  logic [7:0][7:0]  shadow_control;
  logic [2:0][15:0] shadow_radius;
  logic [9:0]       shadow_offset;
  bit               settings_commit = 1'b0;
  int               settings_carrier = 0;
  bit               global_commit = 1'b0;
  bit               coefficient_header_taken = 1'b0;
  bit               coef_valid_before = 1'b0;
  int               commits_by_kind [4];

  function automatic logic [7:0] bank_control(int carrier);
    return {u_config.bank_pending_enable[carrier], u_config.bank_pending_reserved[carrier],
            u_config.bank_pending_modulation[carrier], u_config.bank_pending_width[carrier]};
  endfunction

  task automatic committed(packet_record packet, string name);
    if (packet.taken != packet.words.size()) begin
      fail("cut packet", $sformatf("%s of packet %0d committed with %0d of its %0d words taken on cin", name,
                                   packet.number, packet.taken, packet.words.size()));
    end
    if (packet.commits != 0) begin
      fail("second commit", $sformatf("%s of packet %0d committed again", name, packet.number));
    end
    packet.commits++;
    commits_by_kind[packet.kind]++;
  endtask

  task automatic check_settings(int carrier);
    packet_record packet;
    logic [15:0]  threshold;
    threshold = u_config.bank_pending_threshold[carrier];
    if (!settings_by_threshold.exists(threshold)) begin
      fail("unsent packet", $sformatf("carrier %0d settings committed with threshold %h, which no packet sent",
                                      carrier, threshold));
    end else begin
      packet = packets[settings_by_threshold[threshold]];
      if (packet.carrier != carrier || packet.tag != pending_tag[carrier] || packet.control != bank_control(carrier)
          || packet.control[3:2] == 2'd3) begin
        fail("wrong settings", $sformatf("carrier %0d settings committed as tag %0d control %h, packet %0d sent carrier %0d tag %0d control %h",
                                     carrier, pending_tag[carrier], bank_control(carrier), packet.number,
                                     packet.carrier, packet.tag, packet.control));
      end
      committed(packet, "settings");
    end
    shadow_tag[carrier] = pending_tag[carrier];
    shadow_threshold[carrier] = threshold;
    shadow_control[carrier] = bank_control(carrier);
  endtask

  task automatic check_global();
    packet_record packet;
    if (!global_by_radius.exists(u_config.radius[0])) begin
      fail("unsent packet", $sformatf("global settings committed with radius %h, which no packet sent",
                                      u_config.radius[0]));
    end else begin
      packet = packets[global_by_radius[u_config.radius[0]]];
      if (u_config.radius[1] != packet.radius[1] || u_config.radius[2] != packet.radius[2] || offset != packet.offset) begin
        fail("wrong global settings", $sformatf("global settings committed as radii %h %h %h offset %0d, packet %0d sent %h %h %h offset %0d",
                                     u_config.radius[0], u_config.radius[1], u_config.radius[2], offset,
                                     packet.number, packet.radius[0], packet.radius[1], packet.radius[2],
                                     packet.offset));
      end
      committed(packet, "global settings");
    end
    shadow_radius = u_config.radius;
    shadow_offset = offset;
  endtask

  // COEFFICIENT WRITES
  int coefficient_set = -1;
  int next_tap = 0;
  int coefficient_writes = 0;

  function automatic int written_tap(logic [7:0] address, bit high);
    if (address < 8'd144) begin
      return high ? int'(address) + 144 : int'(address);
    end
    return 288 + 2 * (int'(address) - 144) + int'(high);
  endfunction

  task automatic coefficient_written();
    int           tap;
    logic [15:0]  value;
    packet_record packet;
    coefficient_writes++;
    value = coef_write_data[15:0];
    if (coef_write_mask != 4'b0011 && coef_write_mask != 4'b1100 || coef_write_data[31:16] != value) begin
      fail("wrong tap", $sformatf("coefficient write with mask %b data %h", coef_write_mask, coef_write_data));
      return;
    end
    tap = written_tap(coef_write_address, coef_write_mask[2]);
    if (!coefficients_by_set.exists(value[15:9])) begin
      fail("unsent packet", $sformatf("tap %0d written as %h, which no coefficient packet sent", tap, value));
      return;
    end
    packet = packets[coefficients_by_set[value[15:9]]];
    if (tap != int'(value[8:0])) begin
      fail("wrong tap", $sformatf("tap %0d written with tap %0d of set %0d", tap, value[8:0], value[15:9]));
    end else if (packet.taken < tap + 2) begin
      fail("wrong tap", $sformatf("tap %0d of set %0d written but never taken on cin", tap, value[15:9]));
    end
    if (tap == 0) begin
      coefficient_set = value[15:9];
      packet.started = 1'b1;
    end else if (tap != next_tap || int'(value[15:9]) != coefficient_set) begin
      fail("wrong tap", $sformatf("tap %0d of set %0d written after tap %0d of set %0d", tap, value[15:9],
                                   next_tap - 1, coefficient_set));
    end
    next_tap = tap + 1;
  endtask

  task automatic coefficients_valid();
    packet_record packet;
    if (coefficient_set < 0 || next_tap != 432) begin
      fail("wrong tap", $sformatf("coefficient set marked valid after tap %0d of set %0d", next_tap - 1,
                                   coefficient_set));
      return;
    end
    committed(packets[coefficients_by_set[coefficient_set]], "coefficient set");
  endtask

  always @(posedge core_clk) begin
    if (core_reset_n) begin
      // results of the last edge
      if (settings_commit) begin
        check_settings(settings_carrier);
      end
      if (global_commit) begin
        check_global();
      end
      if (coef_valid && !coef_valid_before) begin
        coefficients_valid();
      end
      if (!coef_valid && coef_valid_before && !coefficient_header_taken) begin
        fail("configuration kept", "coefficient set lost its valid flag without a coefficient header");
      end
      for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
        if (pending_tag[carrier] != shadow_tag[carrier]
            || u_config.bank_pending_threshold[carrier] != shadow_threshold[carrier]
            || bank_control(carrier) != shadow_control[carrier]) begin
          fail("configuration kept", $sformatf("carrier %0d pending bank changed without a settings commit", carrier));
          shadow_tag[carrier] = pending_tag[carrier];
          shadow_threshold[carrier] = u_config.bank_pending_threshold[carrier];
          shadow_control[carrier] = bank_control(carrier);
        end
      end
      if (u_config.radius != shadow_radius || offset != shadow_offset) begin
        fail("configuration kept", "radii or offset changed without a global commit");
        shadow_radius = u_config.radius;
        shadow_offset = offset;
      end

      // commits at this edge
      settings_commit = u_config.commit_settings;
      settings_carrier = u_config.packet_carrier;
      global_commit = u_config.commit_global;
      coefficient_header_taken = config_header_valid && config_header_type == 2'(COEFFICIENTS);
      coef_valid_before = coef_valid;
      if (coef_write_enable) begin
        coefficient_written();
      end
    end
  end

  // RESETS
  int outcome [4][3];                         // kind, state of the last word at the reset

  task automatic coder_reset(realtime length);
    int entries;
    reset_count++;
    entries = log_word.size();
    for (int number = packet_count - 1; number >= 0 && number >= packet_count - 40; number--) begin
      if (packets[number].last_entry >= entries - LOSS_WINDOW) begin
        packets[number].may_lose = 1'b1;
      end
    end
    awaiting_flush = 1'b1;
    flush_edge = 0;
    coder_rst_n = 1'b0;
    #(length);
    coder_rst_n = 1'b1;
  endtask

  task automatic wait_idle(realtime limit, string what);
    realtime waited;
    waited = 0ns;
    while ((send_queue.size() > 0 || sending != null || write_valid || next_entry != log_word.size())
           && waited < limit) begin
      #(CORE_PERIOD);
      waited += CORE_PERIOD;
    end
    if (waited >= limit) begin
      fail("stall", $sformatf("stream not drained %s (queue %0d, next entry %0d of %0d, FIFO valid %b, parser ready %b, pending %b)",
                              what, send_queue.size(), next_entry, log_word.size(), fifo_valid, fifo_ready,
                              pending_valid));
    end
  endtask

  // WATCHDOG
  initial begin
    #20ms;
    $error("CHECK FAIL on the watchdog");
    $finish;
  end

  // TEST
  initial begin
    packet_record target;
    realtime      length;
    int           kind;
    int           state;
    int           lost;
    int           must;
    int           fillers;
    string        names [4];
    string        places [3];

    names[GRID] = "grid";
    names[SETTINGS] = "carrier settings";
    names[GLOBAL] = "global settings";
    names[COEFFICIENTS] = "coefficients";
    places[0] = "at the port";
    places[1] = "in the FIFO";
    places[2] = "past the parser";
    shadow_tag = '0;
    shadow_threshold = '0;
    shadow_control = '0;
    shadow_radius = '0;
    shadow_offset = '0;
    for (int id = 0; id < 64; id++) begin
      packet_by_id[id] = -1;
    end

    #(RESET_MINIMUM + 1ps * ($urandom % 20000));
    core_rst_n = 1'b1;
    coder_rst_n = 1'b1;
    #500ns;

    // Taps, radii and some settings before the first reset
    send_queue.push_back(make_coefficients());
    send_queue.push_back(make_global());
    for (int carrier = 0; carrier < 4; carrier++) begin
      send_queue.push_back(make_settings(1'b1));
    end
    wait_idle(100us, "before the first reset");

    // Coder resets at random phases around the last word of a packet. The reset falls
    // within 160 ns of the offer of the word before it, so the last word is still at the
    // port, in the FIFO or in the parser, or has already taken effect.
    for (int trial = 0; trial < TRIALS; trial++) begin
      write_percent = ($urandom % 3 == 0) ? 60 : 100;
      fillers = $urandom % 3;
      for (int filler = 0; filler < fillers; filler++) begin
        case ($urandom % 5)
          0: send_queue.push_back(make_grid());
          1: send_queue.push_back(make_noise());
          2: send_queue.push_back(make_global());
          default: send_queue.push_back(make_settings(($urandom % 8) != 0));
        endcase
      end
      case (trial % 3)
        0: target = make_settings(1'b1);
        1: target = make_global();
        default: target = make_coefficients();
      endcase
      target.target = 1'b1;
      send_queue.push_back(target);

      fork
        @(target_offered);
        #200us;
      join_any
      disable fork;
      if (target.taken < target.words.size() - 2) begin
        fail("stall", $sformatf("%s packet %0d never offered", names[target.kind], target.number));
      end

      #(1ps * ($urandom % 160000));
      if (target.taken < target.words.size()) begin
        state = 0;
      end else if (next_entry <= target.last_entry) begin
        state = 1;
      end else begin
        state = 2;
      end
      outcome[target.kind][state]++;
      length = ($urandom % 2) == 1 ? RESET_MINIMUM : RESET_MINIMUM + 1ps * ($urandom % 100000);
      coder_reset(length);
      #(1ns * (100 + $urandom % 600) + 1ps * ($urandom % 1000));
    end

    // A last packet after the last reset shows the words that this reset lost.
    write_percent = 100;
    send_queue.push_back(make_global());
    wait_idle(200us, "after the last reset");
    #5us;

    // Every packet taken whole must take effect, unless a reset fell while one of its
    // words was among the last nine taken on cin.
    lost = 0;
    foreach (packets[number]) begin
      packet_record packet;
      packet = packets[number];
      must = packet.taken == packet.words.size() && !packet.may_lose && !packet.cut;
      if (packet.kind == SETTINGS) begin
        must = must && packet.control[3:2] != 2'd3;
      end else if (packet.kind == COEFFICIENTS) begin
        must = must && packet.started;
      end else if (packet.kind != GLOBAL) begin
        must = 0;
      end
      if (must && packet.commits == 0) begin
        fail("lost packet", $sformatf("%s packet %0d taken whole on cin never took effect", names[packet.kind],
                                      packet.number));
      end
      if (packet.kind > GRID && packet.may_lose && packet.commits == 0 && packet.taken == packet.words.size()) begin
        lost++;
      end
    end
    if (next_entry != log_word.size()) begin
      fail("lost word", $sformatf("%0d words taken on cin after the last reset never reached the parser",
                                  log_word.size() - next_entry));
    end

    // Coverage
    for (kind = SETTINGS; kind <= COEFFICIENTS; kind++) begin
      $display("%s: last word at the port %0d, in the FIFO %0d, past the parser %0d times at the reset",
               names[kind], outcome[kind][0], outcome[kind][1], outcome[kind][2]);
      for (state = 0; state < 3; state++) begin
        if (outcome[kind][state] == 0) begin
          fail("coverage", $sformatf("no reset with the last %s word %s", names[kind], places[state]));
        end
      end
    end
    $display("flush taken at core edge 2: %0d, edge 3: %0d, other: %0d; words taken before the flush %0d, dropped at it %0d",
             flush_edge_count[2], flush_edge_count[3], flush_edge_count[0] + flush_edge_count[1],
             words_taken_before_flush, words_dropped_at_flush);
    $display("commits: %0d carrier settings, %0d global settings, %0d coefficient sets; %0d whole packets lost to a reset",
             commits_by_kind[SETTINGS], commits_by_kind[GLOBAL], commits_by_kind[COEFFICIENTS], lost);
    $display("coder resets %0d, words taken on cin %0d, coefficient writes %0d", reset_count, log_word.size(),
             coefficient_writes);
    if (flush_edge_count[2] == 0 || flush_edge_count[3] == 0 || words_dropped_at_flush == 0
        || words_taken_before_flush == 0 || lost == 0) begin
      fail("coverage", "the resets missed a flush edge, a word at the flush or a lost packet");
    end

    foreach (failure_count[kind_name]) begin
      $display("failures of kind '%s': %0d", kind_name, failure_count[kind_name]);
    end
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $error("CHECK FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
