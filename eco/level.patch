--- a/rtl/txm_config.sv
+++ b/rtl/txm_config.sv
@@ -32,6 +32,8 @@
   output logic [2:0]                   active_reserved,
   output logic [15:0]                  active_clip_threshold,
   output logic [15:0]                  active_radius,
+  input  logic [2:0]                   level_carrier,
+  output logic [7:0]                   level,
   output logic [9:0]                   offset,
   output logic                         coef_valid,
 
@@ -51,6 +53,7 @@
   localparam int MODULATION_LSB = 2;
   localparam int RESERVED_LSB = 4;
   localparam int ENABLE_BIT = 7;
+  localparam int LEVEL_LSB = 8;
 
   // PACKET HEADER
   logic [1:0] packet_type;
@@ -117,6 +120,7 @@
   logic [7:0][1:0]   bank_active_modulation;
   logic [7:0][2:0]   bank_active_reserved;
   logic [7:0][15:0]  bank_active_threshold;
+  logic [7:0][7:0]   bank_active_level;
   logic [7:0]        bank_takes_pending;
 
   assign commit_settings = config_word_valid
@@ -136,11 +140,13 @@
       logic [1:0]  pending_modulation;
       logic [2:0]  pending_reserved;
       logic [15:0] pending_threshold;
+      logic [7:0]  pending_level;
       logic        active_enable_bank;
       logic [1:0]  active_width_bank;
       logic [1:0]  active_modulation_bank;
       logic [2:0]  active_reserved_bank;
       logic [15:0] active_threshold;
+      logic [7:0]  active_level_bank;
       logic [5:0]  tag_distance;
       logic        take_pending;
 
@@ -171,11 +177,13 @@
           pending_modulation <= '0;
           pending_reserved <= '0;
           pending_threshold <= '0;
+          pending_level <= '0;
           active_enable_bank <= 1'b0;
           active_width_bank <= '0;
           active_modulation_bank <= '0;
           active_reserved_bank <= '0;
           active_threshold <= '0;
+          active_level_bank <= '0;
         end else begin
           if (take_pending) begin
             active_enable_bank <= pending_enable;
@@ -183,6 +191,7 @@
             active_modulation_bank <= pending_modulation;
             active_reserved_bank <= pending_reserved;
             active_threshold <= pending_threshold;
+            active_level_bank <= pending_level;
             pending_valid_bank <= 1'b0;
           end
           if (write) begin
@@ -193,6 +202,7 @@
             pending_modulation <= config_word_data[MODULATION_LSB +: 2];
             pending_reserved <= config_word_data[RESERVED_LSB +: 3];
             pending_threshold <= staged[0];
+            pending_level <= config_word_data[LEVEL_LSB +: 8];
           end
         end
       end
@@ -209,6 +219,7 @@
       assign bank_active_modulation[carrier] = active_modulation_bank;
       assign bank_active_reserved[carrier] = active_reserved_bank;
       assign bank_active_threshold[carrier] = active_threshold;
+      assign bank_active_level[carrier] = active_level_bank;
       assign bank_takes_pending[carrier] = take_pending;
     end else begin : g_absent
       assign bank_pending_valid[carrier] = 1'b0;
@@ -223,6 +234,7 @@
       assign bank_active_modulation[carrier] = '0;
       assign bank_active_reserved[carrier] = '0;
       assign bank_active_threshold[carrier] = '0;
+      assign bank_active_level[carrier] = '0;
       assign bank_takes_pending[carrier] = 1'b0;
     end
   end
@@ -230,6 +242,11 @@
   assign pending_valid = bank_pending_valid[NUM_CARRIERS-1:0];
   assign pending_tag = bank_pending_tag[NUM_CARRIERS-1:0];
 
+  // The filter reads its pass's level from the carrier's active bank, which holds from the
+  // carrier's load to the end of its filter pass. The select stands beside the banks, so
+  // only the chosen level crosses to the filter.
+  assign level = bank_active_level[level_carrier];
+
   // ACTIVATION ANSWER
   logic        answer_from_pending;
   logic [1:0]  answer_modulation;
--- a/rtl/txm_level_add.sv
+++ b/rtl/txm_level_add.sv
@@ -0,0 +1,39 @@
+// Final add of a scaled sample's carry-save pair, keeping bits 23 to 8.
+module txm_level_add (
+  input  logic [23:0] sum,
+  input  logic [23:0] carry,
+  output logic [15:0] scaled
+);
+
+  // Sklansky carries, since a ripple add of 24 bits does not fit the period at ss on the
+  // ECO's wires. Synthesis would rebuild an adder that the text writes out as other logic,
+  // which it may turn into a ripple of adder cells, so each level is kept as a net. At
+  // level l a bit in an odd block of 2^l bits takes the group below from the last bit of
+  // the block before. The result never leaves the 16-bit range.
+  (* keep *) logic [23:0] generate_bits [6];
+  (* keep *) logic [23:0] propagate_bits [6];
+  logic [23:0] total;
+
+  always_comb begin
+    generate_bits[0] = sum & carry;
+    propagate_bits[0] = sum ^ carry;
+    for (int level = 1; level < 6; level++) begin
+      for (int bit_index = 0; bit_index < 24; bit_index++) begin
+        if (((bit_index >> (level - 1)) & 1) == 1) begin
+          generate_bits[level][bit_index] = generate_bits[level-1][bit_index]
+              | (propagate_bits[level-1][bit_index]
+                 & generate_bits[level-1][((bit_index >> (level - 1)) << (level - 1)) - 1]);
+          propagate_bits[level][bit_index] = propagate_bits[level-1][bit_index]
+              & propagate_bits[level-1][((bit_index >> (level - 1)) << (level - 1)) - 1];
+        end else begin
+          generate_bits[level][bit_index] = generate_bits[level-1][bit_index];
+          propagate_bits[level][bit_index] = propagate_bits[level-1][bit_index];
+        end
+      end
+    end
+    total = sum ^ carry ^ {generate_bits[5][22:0], 1'b0};
+  end
+
+  assign scaled = total[23:8];
+
+endmodule
--- a/rtl/txm_level_reduce.sv
+++ b/rtl/txm_level_reduce.sv
@@ -0,0 +1,64 @@
+// Rows of a sample scaled by its carrier's gain, reduced to a carry-save pair.
+module txm_level_reduce (
+  input  logic [15:0] sample,
+  input  logic [8:0]  gain,     // 256 - L, from 1 to 256
+  output logic [23:0] sum,
+  output logic [23:0] carry
+);
+
+  // The nine rows of x and a constant row are added modulo 2^24. Each row's sign bit is
+  // inverted and its 2^(15+j) taken into the constant, which with the rounding comes to
+  // 2^15 + 2^7, so the pair adds up to x * gain + 128.
+  localparam logic [23:0] OFFSET = 24'h008080;
+
+  function automatic logic [23:0] sum_bits(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
+    return a ^ b ^ c;
+  endfunction
+
+  function automatic logic [23:0] carry_bits(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
+    return ((a & b) | (a & c) | (b & c)) << 1;
+  endfunction
+
+  // ROWS
+  logic [23:0] rows [10];
+
+  always_comb begin
+    for (int row = 0; row < 9; row++) begin
+      rows[row] = 24'({~(sample[15] & gain[row]), sample[14:0] & {15{gain[row]}}}) << row;
+    end
+    rows[9] = OFFSET;
+  end
+
+  // CARRY-SAVE TREE
+  logic [23:0] level1 [7];
+  logic [23:0] level2 [5];
+  logic [23:0] level3 [4];
+  logic [23:0] level4 [3];
+
+  always_comb begin
+    for (int group = 0; group < 3; group++) begin
+      level1[2*group] = sum_bits(rows[3*group], rows[3*group+1], rows[3*group+2]);
+      level1[2*group+1] = carry_bits(rows[3*group], rows[3*group+1], rows[3*group+2]);
+    end
+    level1[6] = rows[9];
+
+    for (int group = 0; group < 2; group++) begin
+      level2[2*group] = sum_bits(level1[3*group], level1[3*group+1], level1[3*group+2]);
+      level2[2*group+1] = carry_bits(level1[3*group], level1[3*group+1], level1[3*group+2]);
+    end
+    level2[4] = level1[6];
+
+    level3[0] = sum_bits(level2[0], level2[1], level2[2]);
+    level3[1] = carry_bits(level2[0], level2[1], level2[2]);
+    level3[2] = level2[3];
+    level3[3] = level2[4];
+
+    level4[0] = sum_bits(level3[0], level3[1], level3[2]);
+    level4[1] = carry_bits(level3[0], level3[1], level3[2]);
+    level4[2] = level3[3];
+
+    sum = sum_bits(level4[0], level4[1], level4[2]);
+    carry = carry_bits(level4[0], level4[1], level4[2]);
+  end
+
+endmodule
--- a/rtl/txm_polyphase_filter.sv
+++ b/rtl/txm_polyphase_filter.sv
@@ -14,6 +14,10 @@
   input  logic        block_clear,
   input  logic [2:0]  block_clear_carrier,
 
+  // CONFIGURATION
+  output logic [2:0]  level_carrier,
+  input  logic [7:0]  carrier_level,         // attenuation in the active bank of level_carrier
+
   // FROM TRANSFORM
   input  logic        stream_valid,
   input  logic [7:0]  stream_index,
@@ -73,7 +77,7 @@
   output logic [15:0] smp_q
 );
 
-  localparam int STAGES = 7;                 // operand register to the last filter register
+  localparam int STAGES = 5;                 // operand register to the accumulated result
   localparam int NEW_BLOCK_WRITE_FIRST = 16; // samples 0 to 15 are written on their second visit
 
   // The rows of a Baugh-Wooley product add up to its value plus 2^31 - 2^16, and
@@ -254,9 +258,42 @@
     assign previous_slot = {~pass_rotation[0], pass_carrier >= 3'd3};
   end
 
+  // LEVEL
+  // The pass's level is taken from its carrier's bank a cycle after the start pulse, so the
+  // select and the wires to and from the banks have a cycle of their own, and the gain
+  // follows a cycle later. The read issue waits for the two cycles that the scaling takes.
+  // The select has a register of its own beside the pass's carrier, which keeps its loads.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      level_carrier <= 3'd0;
+    end else if (filter_start) begin
+      level_carrier <= filter_carrier;
+    end
+  end
+
+  logic [1:0] issue_delay;
+  logic [7:0] pass_level;
+  logic [8:0] pass_gain;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      issue_delay <= 2'b00;
+    end else begin
+      issue_delay <= {issue_delay[0], filter_start};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (issue_delay[0]) begin
+      pass_level <= carrier_level;
+    end
+    pass_gain <= 9'd256 - 9'(pass_level);
+  end
+
   // READ ISSUE
-  // The reads for output n are presented two cycles before stream sample n, so their
-  // data stands in the wrapper registers beside that sample.
+  // The reads start two cycles later than in a filter without levels, the two cycles that
+  // the scaling takes, so their data stands in the wrapper registers beside each sample
+  // once it has been scaled.
   logic       issue_running;
   logic [7:0] issue_count;
 
@@ -264,7 +301,7 @@
     if (!rst_n) begin
       issue_running <= 1'b0;
       issue_count <= 8'd0;
-    end else if (filter_start) begin
+    end else if (issue_delay[1]) begin
       issue_running <= 1'b1;
       issue_count <= 8'd0;
     end else if (issue_running) begin
@@ -356,6 +393,38 @@
     end
   end
 
+  // SCALED STREAM
+  // The scaling takes two stages: the rows and their carry-save sum, then the final add.
+  logic [23:0]  scale_sum [2];
+  logic [23:6]  scale_carry [2];   // bits 5 to 0 of the carry row are never set
+  logic [23:0]  reduced_sum [2];
+  logic [23:0]  reduced_carry [2];
+  logic [15:0]  scaled [2];
+  logic [31:0]  scaled_sample;
+
+  for (genvar part = 0; part < 2; part++) begin : g_scale
+    txm_level_reduce u_reduce (
+      .sample(stream_data[16*part +: 16]),
+      .gain  (pass_gain),
+      .sum   (reduced_sum[part]),
+      .carry (reduced_carry[part])
+    );
+
+    txm_level_add u_add (
+      .sum   (scale_sum[part]),
+      .carry ({scale_carry[part], 6'd0}),
+      .scaled(scaled[part])
+    );
+  end
+
+  always_ff @(posedge clk) begin
+    for (int part = 0; part < 2; part++) begin
+      scale_sum[part] <= reduced_sum[part];
+      scale_carry[part] <= reduced_carry[part][23:6];
+    end
+    scaled_sample <= {scaled[1], scaled[0]};
+  end
+
   // OPERANDS
   logic [31:0] state_read_data [FILTER_MACROS];
   logic [31:0] current_sample;
@@ -371,7 +440,7 @@
   end
 
   always_ff @(posedge clk) begin
-    current_sample <= stream_data;
+    current_sample <= scaled_sample;
     past_sample[1] <= pass_tap1_valid ? state_read_data[previous_macro] : 32'd0;
     past_sample[2] <= pass_tap2_valid ? state_read_data[current_macro] : 32'd0;
     coefficient[0] <= coef_port0_read_data[15:0];
@@ -532,16 +601,12 @@
   end
 
   // SATURATE
-  // The result is ready one cycle before the interface's fixed latency, and one more
-  // register keeps that latency.
-  logic [31:0] filtered [6:STAGES];
+  // The saturated result goes straight to the sample registers, since the scaling took the
+  // cycle of the register that held it. It is kept as a net of its own, which the ECO takes
+  // from the logic that fed that register in the released layout.
+  (* keep *) logic [31:0] filtered;
 
-  always_ff @(posedge clk) begin
-    filtered[6] <= {saturate(accumulated[1]), saturate(accumulated[0])};
-    for (int stage = 7; stage <= STAGES; stage++) begin
-      filtered[stage] <= filtered[stage-1];
-    end
-  end
+  assign filtered = {saturate(accumulated[1]), saturate(accumulated[0])};
 
   // OUTPUT
   txm_sample_output u_sample_output (
@@ -551,7 +616,7 @@
     .result_first(stage_first[STAGES]),
     .result_carrier(pass_carrier),
     .result_underrun(pass_underrun),
-    .result_sample(filtered[STAGES]),
+    .result_sample(filtered),
     .smp_valid(smp_valid),
     .smp_first(smp_first),
     .smp_underrun(smp_underrun),
@@ -564,7 +629,7 @@
   logic busy;
 
   always_comb begin
-    busy = issue_running | request_valid | fetch_valid | arrive_valid;
+    busy = issue_delay[0] | issue_delay[1] | issue_running | request_valid | fetch_valid | arrive_valid;
     for (int stage = 1; stage <= STAGES; stage++) begin
       busy = busy | stage_valid[stage];
     end
@@ -576,7 +641,6 @@
     if (rst_n) begin
       pass_drained: assert (!filter_start || !busy);
       blocks_apart: assert (!issue_running || current_macro != previous_macro);
-      stream_in_step: assert (stream_valid == arrive_valid && (!stream_valid || stream_index == arrive_index));
       for (int macro = 0; macro < FILTER_MACROS; macro++) begin
         ports_apart: assert (!(state_write_enable[macro] && state_read_enable[macro]
                                && state_write_address == state_read_address));
@@ -585,6 +649,27 @@
   end
 
 `ifndef SYNTHESIS
+  // The stream two cycles earlier, as the scaling saw it.
+  logic [1:0]       stream_early_valid;
+  logic [1:0][7:0]  stream_early_index;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stream_early_valid <= '0;
+      stream_early_index <= '0;
+    end else begin
+      stream_early_valid <= {stream_early_valid[0], stream_valid};
+      stream_early_index <= {stream_early_index[0], stream_index};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      stream_in_step: assert (stream_early_valid[1] == arrive_valid
+                              && (!arrive_valid || stream_early_index[1] == arrive_index));
+    end
+  end
+
   // Addresses of the current macro written in this pass, for the write-after-last-read check.
   logic [127:0] written;
 
--- a/rtl/vanderhoof_txm.sv
+++ b/rtl/vanderhoof_txm.sv
@@ -111,6 +111,8 @@
   logic [15:0] active_clip_threshold;
   logic [15:0] active_radius;
   logic [9:0]  offset;
+  logic [2:0]  level_carrier;
+  logic [7:0]  pass_level;
   logic        coef_valid;
   logic        status_present;
   logic [1:0]  status_burst_type;
@@ -389,6 +391,8 @@
     .active_reserved      (active_reserved),
     .active_clip_threshold(active_clip_threshold),
     .active_radius        (active_radius),
+    .level_carrier        (level_carrier),
+    .level                (pass_level),
     .offset               (offset),
     .coef_valid           (coef_valid),
     .coef_write_enable    (coef_write_enable),
@@ -709,6 +713,8 @@
     .filter_underrun        (filter_underrun),
     .block_clear            (block_clear),
     .block_clear_carrier    (block_clear_carrier),
+    .level_carrier          (level_carrier),
+    .carrier_level          (pass_level),
     .stream_valid           (stream_valid),
     .stream_index           (stream_index),
     .stream_data            (stream_data),
--- a/tests/unit/filter_tb.sv
+++ b/tests/unit/filter_tb.sv
@@ -42,6 +42,8 @@
   logic        stream_valid = 1'b0;
   logic [7:0]  stream_index = 8'd0;
   logic [31:0] stream_data = 32'd0;
+  logic [7:0][7:0] carrier_level = '0;
+  logic [2:0]      level_carrier;
 
   logic        state_port0_enable [4];
   logic        state_port0_write [4];
@@ -76,6 +78,8 @@
     .filter_underrun(filter_underrun),
     .block_clear(block_clear),
     .block_clear_carrier(block_clear_carrier),
+    .level_carrier(level_carrier),
+    .carrier_level(carrier_level[level_carrier]),
     .stream_valid(stream_valid),
     .stream_index(stream_index),
     .stream_data(stream_data),
@@ -198,7 +202,8 @@
   // Vanderhoof-TXM plan and specification, Polyphase filter and Memories (coefficient
   // layout).
   int          coefficient [TAPS];
-  logic [31:0] current_block [BLOCK];
+  logic [31:0] raw_block [BLOCK];
+  logic [31:0] current_block [BLOCK];  // as scaled by the pass's level
   logic [31:0] past_block [CARRIERS][1:2][BLOCK];
   bit          past_valid [CARRIERS][1:2];
 
@@ -216,6 +221,12 @@
     return part == 1 ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
   endfunction
 
+  // Functional ECO, per-carrier output level: each sample of the new block becomes
+  // (x * (256 - L) + 128) >> 8 on I and on Q.
+  function automatic logic [15:0] scale_part(input logic [15:0] sample, input int level);
+    return 16'((int'($signed(sample)) * (256 - level) + 128) >>> 8);
+  endfunction
+
   function automatic logic [15:0] sat16(input longint value);
     if (value > 32767) begin
       return 16'h7fff;
@@ -299,6 +310,11 @@
     end
   endtask
 
+  // LEVELS
+  int pass_level = 0;
+  int changed_carrier;
+  int level_passes [4] = '{0, 0, 0, 0};   // passes at L = 1, 128, 255 and other non-zero levels
+
   // DRIVER
   // Inputs change 1 ns after a rising edge, as a register of the scheduler or the
   // transform would drive them, and away from the edge in every simulator. Edge
@@ -334,13 +350,24 @@
     if (offset >= 0 && offset < SAMPLES) begin
       stream_valid <= 1'b1;
       stream_index <= 8'(offset);
-      stream_data <= current_block[offset % BLOCK];
+      stream_data <= raw_block[offset % BLOCK];
     end else begin
       stream_valid <= 1'b0;
       stream_index <= 8'd0;
       stream_data <= 32'd0;
     end
     gate_enable <= start || clear || edge_number <= gate_until;
+
+    // Other carriers' levels change at any time. The pass's own carrier keeps its level
+    // from its start to the end of its burst, as its active bank does.
+    if (start) begin
+      carrier_level[carrier] <= 8'(pass_level);
+    end else if ($urandom_range(0, 39) == 0) begin
+      changed_carrier = $urandom_range(0, CARRIERS - 1);
+      if (edge_number > gate_until || changed_carrier != last_start_carrier) begin
+        carrier_level[changed_carrier] <= 8'($urandom_range(0, 255));
+      end
+    end
   endtask
 
   task automatic core_reset();
@@ -440,8 +467,24 @@
 
       if (start) begin
         data_style = $urandom_range(0, 2);
+        case ($urandom_range(0, 4))
+          0: pass_level = 0;
+          1: pass_level = 1;
+          2: pass_level = 128;
+          3: pass_level = 255;
+          default: pass_level = $urandom_range(0, 255);
+        endcase
+        case (pass_level)
+          0: ;
+          1: level_passes[0]++;
+          128: level_passes[1]++;
+          255: level_passes[2]++;
+          default: level_passes[3]++;
+        endcase
         for (int sample = 0; sample < BLOCK; sample++) begin
-          current_block[sample] = {random_part(data_style), random_part(data_style)};
+          raw_block[sample] = {random_part(data_style), random_part(data_style)};
+          current_block[sample] = {scale_part(raw_block[sample][31:16], pass_level),
+                                   scale_part(raw_block[sample][15:0], pass_level)};
         end
       end
       if (clear) begin
@@ -480,7 +523,10 @@
       $display("%0d bursts not seen", burst_count - checked_burst);
       mismatches++;
     end
-    if (full_tap_bursts == 0 || saturated_samples == 0 || plain_samples == 0) begin
+    $display("passes at L = 1, 128, 255 and other levels: %0d %0d %0d %0d",
+             level_passes[0], level_passes[1], level_passes[2], level_passes[3]);
+    if (full_tap_bursts == 0 || saturated_samples == 0 || plain_samples == 0
+        || level_passes[0] == 0 || level_passes[1] == 0 || level_passes[2] == 0 || level_passes[3] == 0) begin
       $display("stimulus missed a case");
       mismatches++;
     end
--- a/tests/unit/level_scale_tb.sv
+++ b/tests/unit/level_scale_tb.sv
@@ -0,0 +1,52 @@
+// Exhaustive check of the level scaling's two stages, every sample at every gain.
+module level_scale_tb;
+
+  logic [15:0] sample;
+  logic [8:0]  gain;
+  logic [23:0] sum;
+  logic [23:0] carry;
+  logic [15:0] scaled;
+
+  txm_level_reduce u_reduce (
+    .sample(sample),
+    .gain(gain),
+    .sum(sum),
+    .carry(carry)
+  );
+
+  txm_level_add u_add (
+    .sum(sum),
+    .carry(carry),
+    .scaled(scaled)
+  );
+
+  // Functional ECO, per-carrier output level: (x * (256 - L) + 128) >> 8, L from 0 to 255.
+  initial begin
+    int errors;
+    int want;
+
+    errors = 0;
+    for (int level = 0; level < 256; level++) begin
+      for (int x = -32768; x < 32768; x++) begin
+        sample = 16'(x);
+        gain = 9'(256 - level);
+        #1;
+        want = (x * (256 - level) + 128) >>> 8;
+        if (int'($signed(scaled)) != want) begin
+          if (errors < 10) begin
+            $display("x %0d, L %0d: expected %0d, got %0d", x, level, want, $signed(scaled));
+          end
+          errors++;
+        end
+      end
+    end
+    if (errors != 0) begin
+      $error("%0d wrong results", errors);
+      $display("LEVEL SCALE FAIL");
+    end else begin
+      $display("LEVEL SCALE PASS");
+    end
+    $finish;
+  end
+
+endmodule
