`timescale 1ns / 1ps

// Shift test of the eight scan chains of a stitched netlist.

// The derivative's netlist is read under its own top name.
`ifndef SCAN_TOP
`define SCAN_TOP vanderhoof_txm
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int GAP_BITS = 16;         // zeros between the walking one and the pattern
  localparam int ALTERNATING_BITS = 64;
  localparam int RANDOM_BITS = 192;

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

  `SCAN_TOP dut (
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
  int           coder_flops;
  int           core_flops;
  int           flush_cycles;
  int           total_cycles;
  int           passed;
  int           failed;
  logic [7:0]   driven [];
  logic [7:0]   seen [];
  int           length [CHAINS];
  int           intact_bits [CHAINS];

  task automatic report(input bit ok, input string message);
    if (ok) begin
      passed++;
      $display("PASS %s", message);
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  // PATTERN
  // Each chain gets zeros to flush it, a single one, a gap, alternating bits and then
  // bits from its own LFSR, followed by zeros until the last bit has come out.
  task automatic build_pattern();
    int start;
    logic [15:0] lfsr;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < total_cycles; cycle++) begin
        driven[cycle][chain] = 1'b0;
      end
      driven[flush_cycles][chain] = 1'b1;
      start = flush_cycles + 1 + GAP_BITS;
      for (int bit_index = 0; bit_index < ALTERNATING_BITS; bit_index++) begin
        driven[start + bit_index][chain] = (bit_index + chain) % 2 == 0;
      end
      start += ALTERNATING_BITS;
      lfsr = 16'hace1 ^ (16'(chain) << 8);
      for (int bit_index = 0; bit_index < RANDOM_BITS; bit_index++) begin
        driven[start + bit_index][chain] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  // CLOCKS
  // Both clocks run together at the shift period. The bench drives scan_in and samples
  // scan_out at each falling edge, so a bit driven at cycle k leaves a chain of length L
  // at cycle k + L.
  initial begin
    core_clk = 1'b0;
    coder_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      core_clk = ~core_clk;
      coder_clk = ~coder_clk;
    end
  end

  // CHECKS
  task automatic check_chains();
    int first_one;
    int shortest;
    int longest;
    int core_sum;

    for (int chain = 0; chain < CHAINS; chain++) begin
      first_one = -1;
      for (int cycle = flush_cycles; cycle < total_cycles && first_one < 0; cycle++) begin
        if (seen[cycle][chain] !== 1'b0) begin
          first_one = cycle;
        end
      end
      if (first_one < 0 || seen[first_one][chain] !== 1'b1) begin
        length[chain] = -1;
        report(1'b0, $sformatf("chain %0d: %s at scan_out after the flush, where the walking one was due",
                               chain, first_one < 0 ? "no one" : "an unknown bit"));
        continue;
      end
      length[chain] = first_one - flush_cycles;

      intact_bits[chain] = 0;
      for (int cycle = flush_cycles; cycle < total_cycles; cycle++) begin
        if (cycle < length[chain] || seen[cycle][chain] !== driven[cycle - length[chain]][chain]) begin
          break;
        end
        intact_bits[chain]++;
      end
      report(intact_bits[chain] == total_cycles - flush_cycles,
             $sformatf("chain %0d: %0d flops, %0d of %0d bits came out intact", chain, length[chain],
                       intact_bits[chain], total_cycles - flush_cycles));
    end

    report(length[0] == coder_flops,
           $sformatf("chain 0 holds the %0d coder_clk flops: %0d", coder_flops, length[0]));

    shortest = length[1];
    longest = length[1];
    core_sum = 0;
    for (int chain = 1; chain < CHAINS; chain++) begin
      shortest = length[chain] < shortest ? length[chain] : shortest;
      longest = length[chain] > longest ? length[chain] : longest;
      core_sum += length[chain];
    end
    report(shortest > 0 && longest - shortest <= 1,
           $sformatf("chains 1 to %0d balanced within one flop: %0d to %0d", CHAINS - 1, shortest, longest));
    report(shortest > 0 && core_sum == core_flops,
           $sformatf("chains 1 to %0d hold the %0d core_clk flops: %0d", CHAINS - 1, core_flops, core_sum));
  endtask

  // MAIN
  initial begin
    core_rst_n = 1'b1;
    coder_rst_n = 1'b1;
    cin_valid = 1'b0;
    cin_data = '0;
    sym_strobe = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    passed = 0;
    failed = 0;

    if (!$value$plusargs("coder_flops=%d", coder_flops) || !$value$plusargs("core_flops=%d", core_flops)) begin
      $fatal(1, "run with +coder_flops=N +core_flops=N");
    end

    // Room for chains up to twice their expected length
    flush_cycles = 2 * (coder_flops > (core_flops + CHAINS - 2) / (CHAINS - 1)
                        ? coder_flops : (core_flops + CHAINS - 2) / (CHAINS - 1)) + GAP_BITS;
    total_cycles = 2 * flush_cycles + 1 + GAP_BITS + ALTERNATING_BITS + RANDOM_BITS;
    driven = new[total_cycles];
    seen = new[total_cycles];
    build_pattern();
    $display("shifting %0d cycles, flush of %0d", total_cycles, flush_cycles);

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      scan_in = driven[cycle];
    end

    check_chains();
    $display("SCAN SHIFT %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
