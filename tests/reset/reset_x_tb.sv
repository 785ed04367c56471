`timescale 1ns / 1ps

// Four-state run from power-up that checks no output is unknown once the resets are asserted.
module reset_x_tb;

  localparam int STIMULUS_DEPTH = 65536;
  localparam logic [7:0] KIND_WORD = 8'd1;
  localparam logic [7:0] KIND_STROBE = 8'd2;
  localparam logic [7:0] KIND_END = 8'd255;
  localparam int OUTPUTS = 7;

  // TIMING
  localparam real CORE_PERIOD_NS = 12.626;
  localparam real CODER_PERIOD_NS = 20.0;
  localparam real DRIVE_DELAY_NS = 1.0;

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
  string       stimulus_file;
  real         reset_ns;
  int          last_edge;
  logic [95:0] stimulus [0:STIMULUS_DEPTH-1];
  int          word_count;
  int          word_index;
  int unsigned word_edge [0:STIMULUS_DEPTH-1];
  logic [31:0] word_data [0:STIMULUS_DEPTH-1];
  int          strobe_count;
  int          strobe_index;
  int unsigned strobe_edge [0:STIMULUS_DEPTH-1];
  int          samples_seen;
  int          strobes_given;
  bit          core_done;
  bit          coder_done;

  string       output_name [OUTPUTS] = '{"cin_ready", "smp_valid", "smp_first", "smp_underrun",
                                          "smp_carrier", "smp_i", "smp_q"};
  int          unknown_count [OUTPUTS];
  int          first_unknown_edge [OUTPUTS];
  int          checked_edges [OUTPUTS];

  int          passed;
  int          failed;

  task automatic report(input bit ok, input string message);
    if (ok) begin
      passed++;
      $display("PASS %s", message);
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  task automatic sample(input int index, input logic unknown, input int edge_number);
    checked_edges[index]++;
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown_edge[index] = edge_number;
      end
      unknown_count[index]++;
    end
  endtask

  // STIMULUS
  // Words and strobes of one case, up to the last edge of this run. Its resets and
  // other records are left out.
  task automatic load_stimulus();
    logic [7:0] kind;
    int unsigned edge_number;

    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      stimulus[index] = '0;
    end
    $readmemh(stimulus_file, stimulus);
    for (int record = 0; record < STIMULUS_DEPTH; record++) begin
      kind = stimulus[record][95:88];
      edge_number = stimulus[record][63:32];
      if (stimulus[record] === '0 || kind == KIND_END) begin
        break;
      end
      if (kind == KIND_WORD && edge_number <= last_edge) begin
        word_edge[word_count] = edge_number;
        word_data[word_count] = stimulus[record][31:0];
        word_count++;
      end
      if (kind == KIND_STROBE && edge_number <= last_edge) begin
        strobe_edge[strobe_count] = edge_number;
        strobe_count++;
      end
    end
  endtask

  // CORE CLOCK AND STROBE
  // Edge n rises at n periods, and every output is sampled just before it.
  initial begin
    core_clk = 1'b0;
    sym_strobe = 1'b0;
    wait (last_edge > 0);
    for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
      #(edge_number * CORE_PERIOD_NS - $realtime - 0.001);
      sample(1, $isunknown(smp_valid), edge_number);
      sample(2, $isunknown(smp_first), edge_number);
      sample(3, $isunknown(smp_underrun), edge_number);
      sample(4, $isunknown(smp_carrier), edge_number);
      sample(5, $isunknown(smp_i), edge_number);
      sample(6, $isunknown(smp_q), edge_number);
      if (smp_valid === 1'b1) begin
        samples_seen++;
      end
      #0.001;
      core_clk = 1'b1;
      #(DRIVE_DELAY_NS);
      sym_strobe = 1'b0;
      while (strobe_index < strobe_count && int'(strobe_edge[strobe_index]) <= edge_number) begin
        strobe_index++;
      end
      if (strobe_index < strobe_count && int'(strobe_edge[strobe_index]) == edge_number + 1) begin
        sym_strobe = 1'b1;
        strobes_given++;
      end
      #(CORE_PERIOD_NS / 2 - DRIVE_DELAY_NS);
      core_clk = 1'b0;
    end
    core_done = 1'b1;
  end

  // CODER CLOCK AND STREAM
  // A word is offered at the first coder edge after its core edge and held until taken.
  initial begin
    coder_clk = 1'b0;
    cin_valid = 1'b0;
    cin_data = '0;
    wait (last_edge > 0);
    for (int edge_number = 1; edge_number * CODER_PERIOD_NS <= last_edge * CORE_PERIOD_NS; edge_number++) begin
      #(edge_number * CODER_PERIOD_NS - $realtime - 0.001);
      sample(0, $isunknown(cin_ready), edge_number);
      if (cin_valid && cin_ready === 1'b1) begin
        word_index++;
      end
      #0.001;
      coder_clk = 1'b1;
      #(DRIVE_DELAY_NS);
      if (word_index < word_count && word_edge[word_index] * CORE_PERIOD_NS < $realtime) begin
        cin_valid = 1'b1;
        cin_data = word_data[word_index];
      end else begin
        cin_valid = 1'b0;
        cin_data = '0;
      end
      #(CODER_PERIOD_NS / 2 - DRIVE_DELAY_NS);
      coder_clk = 1'b0;
    end
    coder_done = 1'b1;
  end

  // MAIN
  // Both resets are asserted at time 0, as the power comes up, and released together.
  initial begin
    core_rst_n = 1'b0;
    coder_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    passed = 0;
    failed = 0;
    word_count = 0;
    word_index = 0;
    strobe_count = 0;
    strobe_index = 0;
    strobes_given = 0;
    samples_seen = 0;
    core_done = 1'b0;
    coder_done = 1'b0;
    last_edge = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      first_unknown_edge[index] = 0;
      checked_edges[index] = 0;
    end

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("edges=%d", last_edge)
        || !$value$plusargs("reset_ns=%f", reset_ns)) begin
      $fatal(1, "run with +stimulus=FILE +edges=N +reset_ns=T");
    end
    load_stimulus();
    $display("%0d core edges, %0d words and %0d strobes offered, resets released at %0.1f ns",
             last_edge, word_count, strobe_count, reset_ns);

    #(reset_ns);
    core_rst_n = 1'b1;
    coder_rst_n = 1'b1;

    wait (core_done && coder_done);
    for (int index = 0; index < OUTPUTS; index++) begin
      report(unknown_count[index] == 0,
             unknown_count[index] == 0
                 ? $sformatf("%s known at all %0d edges", output_name[index], checked_edges[index])
                 : $sformatf("%s unknown at %0d of %0d edges, first at edge %0d", output_name[index],
                             unknown_count[index], checked_edges[index], first_unknown_edge[index]));
    end
    report(word_index > 0 && strobes_given > 0 && samples_seen > 0,
           $sformatf("traffic: %0d words taken, %0d strobes, %0d valid samples", word_index,
                     strobes_given, samples_seen));
    $display("RESET X %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
