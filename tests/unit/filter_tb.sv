// Unit check of the polyphase filter and sample output, through the memory wrappers and a clock gate.
module filter_tb;
  import txm_pkg::*;

  parameter int FILTER_MACROS = 4;     // 3 for the six-carrier map

  localparam int PASSES = 240;
  localparam int SAMPLES = 144;
  localparam int BLOCK = 128;
  localparam int CARRIERS = 2 * FILTER_MACROS;

  // Vanderhoof-TXM plan and specification, Unit interfaces: the stream starts four
  // cycles after the start pulse and each output follows its stream sample by eight.
  localparam int STREAM_DELAY = 4;
  localparam int OUTPUT_DELAY = 8;
  localparam int GATE_CYCLES = STREAM_DELAY + SAMPLES + OUTPUT_DELAY;
  localparam int SPACING_MIN = 155;    // start to start, once the last pass has drained
  localparam int RESET_PASS = 120;     // a core reset cuts the burst of this pass
  localparam int REPORT_MAX = 10;

  // CLOCKS AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic gate_enable = 1'b0;
  logic filter_clk;

  always #5 clk = ~clk;

  txm_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(1'b0),
    .gated_clk(filter_clk)
  );

  // DUT
  logic        filter_start = 1'b0;
  logic [2:0]  filter_carrier = 3'd0;
  logic        filter_underrun = 1'b0;
  logic        block_clear = 1'b0;
  logic [2:0]  block_clear_carrier = 3'd0;
  logic        stream_valid = 1'b0;
  logic [7:0]  stream_index = 8'd0;
  logic [31:0] stream_data = 32'd0;

  logic        state_port0_enable [4];
  logic        state_port0_write [4];
  logic [3:0]  state_port0_mask [4];
  logic [8:0]  state_port0_address [4];
  logic [31:0] state_port0_write_data [4];
  logic [31:0] state_port0_read_data [4];
  logic        state_port1_enable [4];
  logic [8:0]  state_port1_address [4];
  logic [31:0] state_port1_read_data [4];
  logic        coef_port0_enable;
  logic [7:0]  coef_port0_address;
  logic [31:0] coef_port0_read_data;
  logic        coef_port1_enable;
  logic [7:0]  coef_port1_address;
  logic [31:0] coef_port1_read_data;

  logic        smp_valid;
  logic        smp_first;
  logic        smp_underrun;
  logic [2:0]  smp_carrier;
  logic [15:0] smp_i;
  logic [15:0] smp_q;

  txm_polyphase_filter #(
    .FILTER_MACROS(FILTER_MACROS)
  ) dut (
    .clk(filter_clk),
    .rst_n(rst_n),
    .filter_start(filter_start),
    .filter_carrier(filter_carrier),
    .filter_underrun(filter_underrun),
    .block_clear(block_clear),
    .block_clear_carrier(block_clear_carrier),
    .stream_valid(stream_valid),
    .stream_index(stream_index),
    .stream_data(stream_data),
    .state0_port0_enable(state_port0_enable[0]),
    .state0_port0_write(state_port0_write[0]),
    .state0_port0_mask(state_port0_mask[0]),
    .state0_port0_address(state_port0_address[0]),
    .state0_port0_write_data(state_port0_write_data[0]),
    .state0_port1_enable(state_port1_enable[0]),
    .state0_port1_address(state_port1_address[0]),
    .state0_port1_read_data(state_port1_read_data[0]),
    .state1_port0_enable(state_port0_enable[1]),
    .state1_port0_write(state_port0_write[1]),
    .state1_port0_mask(state_port0_mask[1]),
    .state1_port0_address(state_port0_address[1]),
    .state1_port0_write_data(state_port0_write_data[1]),
    .state1_port1_enable(state_port1_enable[1]),
    .state1_port1_address(state_port1_address[1]),
    .state1_port1_read_data(state_port1_read_data[1]),
    .state2_port0_enable(state_port0_enable[2]),
    .state2_port0_write(state_port0_write[2]),
    .state2_port0_mask(state_port0_mask[2]),
    .state2_port0_address(state_port0_address[2]),
    .state2_port0_write_data(state_port0_write_data[2]),
    .state2_port1_enable(state_port1_enable[2]),
    .state2_port1_address(state_port1_address[2]),
    .state2_port1_read_data(state_port1_read_data[2]),
    .state3_port0_enable(state_port0_enable[3]),
    .state3_port0_write(state_port0_write[3]),
    .state3_port0_mask(state_port0_mask[3]),
    .state3_port0_address(state_port0_address[3]),
    .state3_port0_write_data(state_port0_write_data[3]),
    .state3_port1_enable(state_port1_enable[3]),
    .state3_port1_address(state_port1_address[3]),
    .state3_port1_read_data(state_port1_read_data[3]),
    .coef_port0_enable(coef_port0_enable),
    .coef_port0_address(coef_port0_address),
    .coef_port0_read_data(coef_port0_read_data),
    .coef_port1_enable(coef_port1_enable),
    .coef_port1_address(coef_port1_address),
    .coef_port1_read_data(coef_port1_read_data),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_underrun(smp_underrun),
    .smp_carrier(smp_carrier),
    .smp_i(smp_i),
    .smp_q(smp_q)
  );

  // MEMORIES
  // The macros run on the ungated clock, as in the block.
  txm_sram_512x32 u_filter_ram0 (
    .clk(clk),
    .port0_enable(state_port0_enable[0]),
    .port0_write(state_port0_write[0]),
    .port0_mask(state_port0_mask[0]),
    .port0_address(state_port0_address[0]),
    .port0_write_data(state_port0_write_data[0]),
    .port0_read_data(state_port0_read_data[0]),
    .port1_enable(state_port1_enable[0]),
    .port1_address(state_port1_address[0]),
    .port1_read_data(state_port1_read_data[0])
  );

  txm_sram_512x32 u_filter_ram1 (
    .clk(clk),
    .port0_enable(state_port0_enable[1]),
    .port0_write(state_port0_write[1]),
    .port0_mask(state_port0_mask[1]),
    .port0_address(state_port0_address[1]),
    .port0_write_data(state_port0_write_data[1]),
    .port0_read_data(state_port0_read_data[1]),
    .port1_enable(state_port1_enable[1]),
    .port1_address(state_port1_address[1]),
    .port1_read_data(state_port1_read_data[1])
  );

  txm_sram_512x32 u_filter_ram2 (
    .clk(clk),
    .port0_enable(state_port0_enable[2]),
    .port0_write(state_port0_write[2]),
    .port0_mask(state_port0_mask[2]),
    .port0_address(state_port0_address[2]),
    .port0_write_data(state_port0_write_data[2]),
    .port0_read_data(state_port0_read_data[2]),
    .port1_enable(state_port1_enable[2]),
    .port1_address(state_port1_address[2]),
    .port1_read_data(state_port1_read_data[2])
  );

  txm_sram_512x32 u_filter_ram3 (
    .clk(clk),
    .port0_enable(state_port0_enable[3]),
    .port0_write(state_port0_write[3]),
    .port0_mask(state_port0_mask[3]),
    .port0_address(state_port0_address[3]),
    .port0_write_data(state_port0_write_data[3]),
    .port0_read_data(state_port0_read_data[3]),
    .port1_enable(state_port1_enable[3]),
    .port1_address(state_port1_address[3]),
    .port1_read_data(state_port1_read_data[3])
  );

  // Coefficients are written behind the port while no pass runs, as the configuration
  // would do it while every carrier is idle.
  txm_sram_256x32 u_coef_ram (
    .clk(clk),
    .port0_enable(coef_port0_enable),
    .port0_write(1'b0),
    .port0_mask(4'b0000),
    .port0_address(coef_port0_address),
    .port0_write_data(32'd0),
    .port0_read_data(coef_port0_read_data),
    .port1_enable(coef_port1_enable),
    .port1_address(coef_port1_address),
    .port1_read_data(coef_port1_read_data)
  );

  // REFERENCE
  // Vanderhoof-TXM plan and specification, Polyphase filter and Memories (coefficient
  // layout).
  int          coefficient [TAPS];
  logic [31:0] current_block [BLOCK];
  logic [31:0] past_block [CARRIERS][1:2][BLOCK];
  bit          past_valid [CARRIERS][1:2];

  int          burst_count = 0;
  int          expected_first [PASSES];
  logic [2:0]  expected_carrier [PASSES];
  logic        expected_underrun [PASSES];
  logic [31:0] expected_sample [PASSES][SAMPLES];

  int          full_tap_bursts = 0;
  int          saturated_samples = 0;
  int          plain_samples = 0;

  function automatic int part_of(input logic [31:0] word, input int part);
    return part == 1 ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
  endfunction

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end else if (value < -32768) begin
      return 16'h8000;
    end else begin
      return 16'(value);
    end
  endfunction

  task automatic expect_burst(input int carrier, input bit underrun, input int first_edge);
    logic [31:0] tap_word;
    longint      accumulator;
    logic [15:0] result [2];

    expected_first[burst_count] = first_edge;
    expected_carrier[burst_count] = 3'(carrier);
    expected_underrun[burst_count] = underrun;
    for (int n = 0; n < SAMPLES; n++) begin
      for (int part = 0; part < 2; part++) begin
        accumulator = 0;
        for (int k = 0; k < 3; k++) begin
          if (k == 0) begin
            tap_word = current_block[n % BLOCK];
          end else if (past_valid[carrier][k]) begin
            tap_word = past_block[carrier][k][(n + 16 * k) % BLOCK];
          end else begin
            tap_word = 32'd0;
          end
          accumulator += longint'(coefficient[144 * k + n]) * longint'(part_of(tap_word, part));
        end
        result[part] = sat16((accumulator + (64'sd1 << 14)) >>> 15);
        if (result[part] == 16'h7fff || result[part] == 16'h8000) begin
          saturated_samples++;
        end else begin
          plain_samples++;
        end
      end
      expected_sample[burst_count][n] = {result[1], result[0]};
    end
    if (past_valid[carrier][1] && past_valid[carrier][2]) begin
      full_tap_bursts++;
    end
    burst_count++;

    past_block[carrier][2] = past_block[carrier][1];
    past_block[carrier][1] = current_block;
    past_valid[carrier][2] = past_valid[carrier][1];
    past_valid[carrier][1] = 1'b1;
  endtask

  // STIMULUS VALUES
  function automatic logic [15:0] random_part(input int style);
    int choice;
    case (style)
      0: return 16'($urandom);
      1: return 16'($urandom_range(0, 8191) - 4096);
      default: begin
        choice = $urandom_range(0, 5);
        case (choice)
          0: return 16'h8000;
          1: return 16'h7fff;
          2: return 16'h0000;
          3: return 16'hffff;
          4: return 16'h0001;
          default: return 16'($urandom);
        endcase
      end
    endcase
  endfunction

  task automatic load_coefficients(input int style);
    for (int tap = 0; tap < TAPS; tap++) begin
      coefficient[tap] = int'($signed(random_part(style)));
    end
    for (int word = 0; word < SAMPLES; word++) begin
      u_coef_ram.u_macro.memory[word] = {16'(coefficient[144 + word]), 16'(coefficient[word])};
    end
    for (int pair = 0; pair < 72; pair++) begin
      u_coef_ram.u_macro.memory[144 + pair] = {16'(coefficient[288 + 2 * pair + 1]), 16'(coefficient[288 + 2 * pair])};
    end
  endtask

  // DRIVER
  // Inputs change 1 ns after a rising edge, as a register of the scheduler or the
  // transform would drive them, and away from the edge in every simulator. Edge
  // numbers count rising edges of the ungated clock.
  int edge_number = 0;
  int checked_burst = 0;
  int mismatches = 0;
  int compared = 0;
  bit checking = 1'b0;
  int stream_first = -1000;
  int gate_until = -1;
  int pass_count = 0;
  int next_start = 20;
  int last_start_carrier = -1;

  task automatic tick();
    @(posedge clk);
    edge_number++;
    #1;
  endtask

  task automatic drive_cycle(input bit start, input int carrier, input bit underrun, input bit clear,
                             input int clear_carrier);
    int offset;

    tick();
    offset = edge_number - stream_first;
    filter_start <= start;
    filter_carrier <= 3'(carrier);
    filter_underrun <= underrun;
    block_clear <= clear;
    block_clear_carrier <= 3'(clear_carrier);
    if (offset >= 0 && offset < SAMPLES) begin
      stream_valid <= 1'b1;
      stream_index <= 8'(offset);
      stream_data <= current_block[offset % BLOCK];
    end else begin
      stream_valid <= 1'b0;
      stream_index <= 8'd0;
      stream_data <= 32'd0;
    end
    gate_enable <= start || clear || edge_number <= gate_until;
  endtask

  task automatic core_reset();
    #2;
    rst_n = 1'b0;
    gate_enable <= 1'b0;
    filter_start <= 1'b0;
    block_clear <= 1'b0;
    stream_valid <= 1'b0;
    stream_first = -1000;
    gate_until = -1;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      past_valid[carrier][1] = 1'b0;
      past_valid[carrier][2] = 1'b0;
    end
    checked_burst = burst_count;
    repeat (3) tick();
    #2;
    rst_n = 1'b1;
  endtask

  // CHECKER
  always @(negedge clk) begin
    logic        want_valid;
    logic        want_first;
    logic        want_underrun;
    logic [2:0]  want_carrier;
    logic [31:0] want_sample;
    int          position;

    if (checking) begin
      want_valid = 1'b0;
      want_first = 1'b0;
      want_underrun = 1'b0;
      want_carrier = 3'd0;
      want_sample = 32'd0;
      position = -1;
      if (checked_burst < burst_count) begin
        position = edge_number - expected_first[checked_burst];
      end
      if (position >= 0 && position < SAMPLES && rst_n) begin
        want_valid = 1'b1;
        want_first = position == 0;
        want_underrun = expected_underrun[checked_burst];
        want_carrier = expected_carrier[checked_burst];
        want_sample = expected_sample[checked_burst][position];
      end
      if (smp_valid !== want_valid || smp_first !== want_first || smp_underrun !== want_underrun
          || smp_carrier !== want_carrier || {smp_i, smp_q} !== want_sample) begin
        mismatches++;
        if (mismatches <= REPORT_MAX) begin
          $display("edge %0d burst %0d sample %0d: expected valid %b first %b underrun %b carrier %0d %h, got %b %b %b %0d %h",
                   edge_number, checked_burst, position, want_valid, want_first, want_underrun, want_carrier,
                   want_sample, smp_valid, smp_first, smp_underrun, smp_carrier, {smp_i, smp_q});
        end
      end
      if (want_valid) begin
        compared++;
      end
      if (position == SAMPLES - 1) begin
        checked_burst++;
      end
    end
  end

  // SEQUENCE
  int data_style;
  int spacing;
  int carrier;
  bit underrun;
  bit clear;
  int clear_carrier;

  initial begin
    #1;
    rst_n = 1'b0;
    checking = 1'b1;
    load_coefficients(0);
    repeat (4) tick();
    #2;
    rst_n = 1'b1;

    while (pass_count < PASSES || edge_number <= gate_until) begin
      bit start;

      start = pass_count < PASSES && edge_number + 1 == next_start;
      carrier = $urandom_range(0, CARRIERS - 1);
      if ($urandom_range(0, 3) == 0 && last_start_carrier >= 0) begin
        carrier = last_start_carrier;
      end
      underrun = $urandom_range(0, 3) == 0;
      clear = $urandom_range(0, 1499) == 0;
      clear_carrier = $urandom_range(0, CARRIERS - 1);
      if (start && clear && clear_carrier == carrier) begin
        clear = 1'b0;
      end

      if (start) begin
        data_style = $urandom_range(0, 2);
        for (int sample = 0; sample < BLOCK; sample++) begin
          current_block[sample] = {random_part(data_style), random_part(data_style)};
        end
      end
      if (clear) begin
        past_valid[clear_carrier][1] = 1'b0;
        past_valid[clear_carrier][2] = 1'b0;
      end

      drive_cycle(start, carrier, underrun, clear, clear_carrier);

      if (start) begin
        expect_burst(carrier, underrun, edge_number + STREAM_DELAY + OUTPUT_DELAY);
        stream_first = edge_number + STREAM_DELAY;
        gate_until = edge_number + GATE_CYCLES - 1;
        last_start_carrier = carrier;
        pass_count++;
        spacing = $urandom_range(0, 2) == 0 ? SPACING_MIN : $urandom_range(SPACING_MIN, 400);
        next_start = edge_number + spacing;
        if (pass_count == RESET_PASS) begin
          // a core reset in the middle of this burst, and a start in the first cycle after it
          repeat ($urandom_range(STREAM_DELAY + OUTPUT_DELAY, GATE_CYCLES - 20)) drive_cycle(0, 0, 0, 0, 0);
          core_reset();
          next_start = edge_number + 1;
        end else if (pass_count % 60 == 0) begin
          // new coefficients once the pass has drained
          repeat (GATE_CYCLES + 1) drive_cycle(0, 0, 0, 0, 0);
          load_coefficients(pass_count / 60 % 3);
          next_start = edge_number + 1;
        end
      end
    end
    repeat (8) drive_cycle(0, 0, 0, 0, 0);

    $display("%0d bursts, %0d samples compared, %0d with all taps, %0d saturated and %0d plain parts",
             burst_count, compared, full_tap_bursts, saturated_samples, plain_samples);
    if (checked_burst != burst_count) begin
      $display("%0d bursts not seen", burst_count - checked_burst);
      mismatches++;
    end
    if (full_tap_bursts == 0 || saturated_samples == 0 || plain_samples == 0) begin
      $display("stimulus missed a case");
      mismatches++;
    end
    if (mismatches != 0) begin
      $error("%0d mismatches", mismatches);
      $display("FILTER FAIL");
    end else begin
      $display("FILTER PASS");
    end
    $finish;
  end

  initial begin
    #10ms;
    $error("watchdog");
    $display("FILTER FAIL");
    $finish;
  end

endmodule
