// Unit check of the input FIFO with both clocks and resets in mid-transfer.
module txm_cdc_fifo_check;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  localparam realtime CORE_PERIOD = 12.626ns;
  localparam realtime CODER_PERIOD = 20.0ns;
  localparam realtime RESET_MINIMUM = 60.0ns;
  localparam int RESETS = 400;
  localparam int CODER_RESETS = 600;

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
  logic core_rst_n = 1'b1;
  logic coder_rst_n = 1'b1;
  logic coder_side_rst_n;
  logic coder_side_flush_n;
  logic core_side_rst_n;
  logic core_side_flush;
  logic break_flush;

  txm_reset_sync u_coder_reset (
    .clk(coder_clk),
    .rst_n_in(coder_rst_n),
    .test_mode(1'b0),
    .rst_n_out(coder_side_rst_n)
  );

  txm_reset_sync u_core_reset_in_coder (
    .clk(coder_clk),
    .rst_n_in(core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(coder_side_flush_n)
  );

  txm_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_side_rst_n)
  );

  txm_flush_sync u_coder_reset_in_core (
    .clk(core_clk),
    .rst_n(core_side_rst_n),
    .other_rst_n(coder_rst_n),
    .flush(core_side_flush)
  );

  // DESIGN
  logic        write_valid = 1'b0;
  logic [31:0] write_data = '0;
  logic        write_ready;
  logic        read_valid;
  logic [31:0] read_data;
  logic        read_ready = 1'b0;

  txm_cdc_fifo dut (
    .write_clk(coder_clk),
    .write_rst_n(coder_side_rst_n),
    .write_flush(~coder_side_flush_n),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_ready(write_ready),
    .read_clk(core_clk),
    .read_rst_n(core_side_rst_n),
    .read_flush(core_side_flush & ~break_flush),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_ready(read_ready)
  );

  // RECORDS
  realtime accept_time [int];
  realtime reset_times [$];
  int      next_id = 1;
  int      last_accepted = 0;
  int      last_read = 0;
  int      reads = 0;
  int      errors = 0;
  int      write_percent = 80;
  int      read_percent = 70;
  int      ready_low_cycles = 0;
  bit      steady = 1'b0;
  bit      running = 1'b0;
  int      resets_empty = 0;
  int      resets_moved = 0;                // of those, write pointer not at zero
  int      resets_holding = 0;

  function automatic bit reset_between(realtime from_time, realtime to_time);
    foreach (reset_times[k]) begin
      if (reset_times[k] > from_time && reset_times[k] < to_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("%t FAIL %s", $realtime, text);
    end
  endtask

  // CODER
  always @(posedge coder_clk) begin
    if (running) begin
      if (write_valid && write_ready) begin
        accept_time[write_data] = $realtime;
        last_accepted = write_data;
        write_valid <= 1'b0;
      end
      if (!(write_valid && !write_ready) && ($urandom % 100) < write_percent) begin
        write_valid <= 1'b1;
        write_data <= next_id;
        next_id++;
      end
    end
  end

  // Ready must stay low while any reset or flush is active. From a random start the
  // clear of a register acts only at the first edge, so that edge is not judged.
  bit first_edge_done = 1'b0;

  always @(posedge coder_clk) begin
    if (first_edge_done && (!coder_side_rst_n || !coder_side_flush_n || !core_side_rst_n || core_side_flush)) begin
      if (write_ready) begin
        fail("write_ready high during a reset or flush");
      end
    end
    if (steady && !write_ready) begin
      ready_low_cycles++;
    end
    first_edge_done = 1'b1;
  end

  // CORE
  // The reader drops the word on offer at the edge where it takes the flush, as the
  // parser does, because the FIFO hands that word over while it clears.
  always @(posedge core_clk) begin
    if (running) begin
      if (read_valid && read_ready && !core_side_flush) begin
        int id;
        id = read_data;
        reads++;
        if (!accept_time.exists(id)) begin
          fail($sformatf("word %0d read but never written", id));
        end else begin
          // A word from before a reset may still be taken on the first core edge after
          // it, and never later.
          if (reset_between(accept_time[id], $realtime - CORE_PERIOD)) begin
            fail($sformatf("stale word %0d read after a reset", id));
          end
          if (id <= last_read) begin
            fail($sformatf("word %0d read after word %0d", id, last_read));
          end
          for (int skipped = last_read + 1; skipped < id; skipped++) begin
            if (accept_time.exists(skipped) && !reset_between(accept_time[skipped], $realtime)) begin
              fail($sformatf("word %0d lost without a reset", skipped));
              break;
            end
          end
        end
        last_read = id;
      end
      read_ready <= ($urandom % 100) < read_percent;
    end
  end

  // WATCHDOG
  initial begin
    #2ms;
    $error("CHECK FAIL on the watchdog");
    $finish;
  end

  // STIMULUS
  task automatic apply_reset(int kind, realtime length, realtime overlap);
    reset_times.push_back($realtime);
    case (kind)
      0: begin
        coder_rst_n = 1'b0;
        #(length);
        coder_rst_n = 1'b1;
      end
      1: begin
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
      end
      2: begin
        coder_rst_n = 1'b0;
        core_rst_n = 1'b0;
        #(length);
        coder_rst_n = 1'b1;
        core_rst_n = 1'b1;
      end
      default: begin
        coder_rst_n = 1'b0;
        #(overlap);
        reset_times.push_back($realtime);
        core_rst_n = 1'b0;
        #(length - overlap);
        coder_rst_n = 1'b1;
        #(overlap);
        core_rst_n = 1'b1;
      end
    endcase
  endtask

  // Ready rises within a few coder cycles of the later release.
  task automatic wait_ready();
    realtime ready_wait;
    ready_wait = 0ns;
    while (!write_ready && ready_wait < 10 * CODER_PERIOD) begin
      @(posedge coder_clk);
      ready_wait += CODER_PERIOD;
    end
    if (!write_ready && write_valid) begin
      fail("write_ready still low ten coder cycles after reset");
    end
  endtask

  // Coder resets alone at random phases of both clocks, half of them with the FIFO drained and
  // half with words still in it.
  task automatic coder_resets();
    realtime length;
    realtime drain_wait;
    for (int count = 0; count < CODER_RESETS; count++) begin
      #(1ns * (200 + $urandom % 1000) + 1ps * ($urandom % 1000));
      if (count % 2 == 0) begin
        write_percent = 0;
        drain_wait = 0ns;
        while ((write_valid || read_valid || last_read != last_accepted) && drain_wait < 1us) begin
          #(CORE_PERIOD);
          drain_wait += CORE_PERIOD;
        end
        if (write_valid || read_valid || last_read != last_accepted) begin
          fail("FIFO not drained before a coder reset");
        end
        #(1ps * ($urandom % 40000));
        resets_empty++;
        if (dut.write_pointer != '0) begin
          resets_moved++;
        end
      end else begin
        write_percent = 100;
        read_percent = 20;
        #(1ns * (100 + $urandom % 200) + 1ps * ($urandom % 1000));
        if (last_accepted > last_read + 1) begin
          resets_holding++;
        end
      end
      length = ($urandom % 2) == 1 ? RESET_MINIMUM : RESET_MINIMUM + 1ps * ($urandom % 100000);
      apply_reset(0, length, 0ns);
      write_percent = 80;
      read_percent = 70;
      wait_ready();
    end
    $display("coder resets: %0d with the FIFO empty (%0d of them with the write pointer away from zero), %0d with words in it",
             resets_empty, resets_moved, resets_holding);
    if (resets_moved == 0 || resets_holding == 0) begin
      fail("the coder resets missed the empty or the filled FIFO");
    end
  endtask

  initial begin
    int kind;
    realtime length;
    realtime gap;

    break_flush = $test$plusargs("break_flush");
    core_rst_n = 1'b0;
    coder_rst_n = 1'b0;
    reset_times.push_back($realtime);
    #(RESET_MINIMUM);
    core_rst_n = 1'b1;
    coder_rst_n = 1'b1;
    running = 1'b1;

    // Resets of either domain, both and overlapping, at random phases, most at the
    // minimum length.
    if ($test$plusargs("coder_resets")) begin
      coder_resets();
    end else begin
      for (int count = 0; count < RESETS; count++) begin
        gap = 1ns * (200 + $urandom % 2000) + 1ps * ($urandom % 1000);
        #(gap);
        kind = $urandom % 4;
        if (($urandom % 2) == 1) begin
          length = RESET_MINIMUM;
        end else begin
          length = RESET_MINIMUM + 1ps * ($urandom % 100000);
        end
        apply_reset(kind, length, length / 2);
        wait_ready();
      end
    end

    // Full rate on both sides: ready must stay high.
    #2us;
    write_percent = 100;
    read_percent = 100;
    #1us;
    steady = 1'b1;
    #10us;
    steady = 1'b0;
    if (ready_low_cycles != 0) begin
      fail($sformatf("write_ready low for %0d cycles at full rate", ready_low_cycles));
    end

    // Drain: every word since the last reset must arrive.
    write_percent = 0;
    #2us;
    if (last_read != last_accepted) begin
      fail($sformatf("last word read %0d, last written %0d", last_read, last_accepted));
    end

    $display("words written %0d, read %0d, resets %0d", last_accepted, reads, reset_times.size());
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $error("CHECK FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
