// Three-tap polyphase filter over a carrier's current block and its two past blocks.
module txm_polyphase_filter
  import txm_pkg::*;
#(
  parameter int FILTER_MACROS = 4           // 4, or 3 for at most six carriers
) (
  input  logic        clk,
  input  logic        rst_n,

  // FROM SCHEDULER
  input  logic        filter_start,
  input  logic [2:0]  filter_carrier,
  input  logic        filter_underrun,
  input  logic        block_clear,
  input  logic [2:0]  block_clear_carrier,

  // FROM TRANSFORM
  input  logic        stream_valid,
  input  logic [7:0]  stream_index,
  input  logic [31:0] stream_data,

  // FILTER-STATE MEMORIES
  output logic        state0_port0_enable,
  output logic        state0_port0_write,
  output logic [3:0]  state0_port0_mask,
  output logic [8:0]  state0_port0_address,
  output logic [31:0] state0_port0_write_data,
  output logic        state0_port1_enable,
  output logic [8:0]  state0_port1_address,
  input  logic [31:0] state0_port1_read_data,

  output logic        state1_port0_enable,
  output logic        state1_port0_write,
  output logic [3:0]  state1_port0_mask,
  output logic [8:0]  state1_port0_address,
  output logic [31:0] state1_port0_write_data,
  output logic        state1_port1_enable,
  output logic [8:0]  state1_port1_address,
  input  logic [31:0] state1_port1_read_data,

  output logic        state2_port0_enable,
  output logic        state2_port0_write,
  output logic [3:0]  state2_port0_mask,
  output logic [8:0]  state2_port0_address,
  output logic [31:0] state2_port0_write_data,
  output logic        state2_port1_enable,
  output logic [8:0]  state2_port1_address,
  input  logic [31:0] state2_port1_read_data,

  output logic        state3_port0_enable,
  output logic        state3_port0_write,
  output logic [3:0]  state3_port0_mask,
  output logic [8:0]  state3_port0_address,
  output logic [31:0] state3_port0_write_data,
  output logic        state3_port1_enable,
  output logic [8:0]  state3_port1_address,
  input  logic [31:0] state3_port1_read_data,

  // COEFFICIENT MEMORY
  output logic        coef_port0_enable,
  output logic [7:0]  coef_port0_address,
  input  logic [31:0] coef_port0_read_data,
  output logic        coef_port1_enable,
  output logic [7:0]  coef_port1_address,
  input  logic [31:0] coef_port1_read_data,

  // SAMPLE PORT
  output logic        smp_valid,
  output logic        smp_first,
  output logic        smp_underrun,
  output logic [2:0]  smp_carrier,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q
);

  localparam int STAGES = 7;                 // operand register to the last filter register
  localparam int NEW_BLOCK_WRITE_FIRST = 16; // samples 0 to 15 are written on their second visit

  // The rows of a Baugh-Wooley product add up to its value plus 2^31 - 2^16, and
  // rounding adds 2^14, so the sum of the three taps of a part takes this constant,
  // modulo 2^34.
  localparam logic [33:0] TAP_SUM_OFFSET = 34'(3 * ((64'sd1 << 16) - (64'sd1 << 31)) + (64'sd1 << 14));

  // ARITHMETIC
  typedef struct packed {
    logic [33:0] sum;
    logic [33:0] carry;
  } carry_save_t;

  function automatic carry_save_t carry_save_add(
    input logic [33:0] a,
    input logic [33:0] b,
    input logic [33:0] c
  );
    carry_save_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Baugh-Wooley partial products, reduced to two rows in six levels.
  function automatic carry_save_t multiply(
    input logic [15:0] sample,
    input logic [15:0] coefficient
  );
    logic [33:0] level0 [16];
    logic [33:0] level1 [11];
    logic [33:0] level2 [8];
    logic [33:0] level3 [6];
    logic [33:0] level4 [4];
    logic [33:0] level5 [3];
    carry_save_t step;

    for (int row = 0; row < 15; row++) begin
      level0[row] = 34'({~(sample[15] & coefficient[row]), sample[14:0] & {15{coefficient[row]}}}) << row;
    end
    level0[15] = 34'({sample[15] & coefficient[15], ~(sample[14:0] & {15{coefficient[15]}})}) << 15;

    for (int group = 0; group < 5; group++) begin
      step = carry_save_add(level0[3*group], level0[3*group+1], level0[3*group+2]);
      level1[2*group] = step.sum;
      level1[2*group+1] = step.carry;
    end
    level1[10] = level0[15];

    for (int group = 0; group < 3; group++) begin
      step = carry_save_add(level1[3*group], level1[3*group+1], level1[3*group+2]);
      level2[2*group] = step.sum;
      level2[2*group+1] = step.carry;
    end
    level2[6] = level1[9];
    level2[7] = level1[10];

    for (int group = 0; group < 2; group++) begin
      step = carry_save_add(level2[3*group], level2[3*group+1], level2[3*group+2]);
      level3[2*group] = step.sum;
      level3[2*group+1] = step.carry;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int group = 0; group < 2; group++) begin
      step = carry_save_add(level3[3*group], level3[3*group+1], level3[3*group+2]);
      level4[2*group] = step.sum;
      level4[2*group+1] = step.carry;
    end

    step = carry_save_add(level4[0], level4[1], level4[2]);
    level5[0] = step.sum;
    level5[1] = step.carry;
    level5[2] = level4[3];

    return carry_save_add(level5[0], level5[1], level5[2]);
  endfunction

  function automatic carry_save_t add_taps(
    input carry_save_t tap0,
    input carry_save_t tap1,
    input carry_save_t tap2
  );
    carry_save_t first;
    carry_save_t second;
    carry_save_t third;
    carry_save_t fourth;

    first = carry_save_add(tap0.sum, tap0.carry, TAP_SUM_OFFSET);
    second = carry_save_add(tap1.sum, tap1.carry, tap2.sum);
    third = carry_save_add(first.sum, first.carry, second.sum);
    fourth = carry_save_add(third.sum, third.carry, second.carry);
    return carry_save_add(fourth.sum, fourth.carry, tap2.carry);
  endfunction

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end else if (value[18]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // PAST BLOCKS
  // Block m of carrier c is kept rotated by 16m samples, so the rotation count need only
  // be known modulo 8. With four macros it lies in macro 2(c/4) + (m mod 2) at slot c mod 4.
  // With three it lies in macro (c + m mod 2) mod 3 at slot 2(m mod 2) + c/3, so the two past
  // blocks of a carrier are in different macros but at different slots.
  localparam int CARRIERS = 2 * FILTER_MACROS;

  logic [2:0] rotation [CARRIERS];
  logic       tap1_valid [CARRIERS];   // block m-1 holds data
  logic       tap2_valid [CARRIERS];   // block m-2 holds data

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        rotation[carrier] <= 3'd0;
        tap1_valid[carrier] <= 1'b0;
        tap2_valid[carrier] <= 1'b0;
      end
    end else begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        if (block_clear && block_clear_carrier == 3'(carrier)) begin
          tap1_valid[carrier] <= 1'b0;
          tap2_valid[carrier] <= 1'b0;
        end else if (filter_start && filter_carrier == 3'(carrier)) begin
          rotation[carrier] <= rotation[carrier] + 3'd1;
          tap1_valid[carrier] <= 1'b1;
          tap2_valid[carrier] <= tap1_valid[carrier];
        end
      end
    end
  end

  // PASS
  logic [2:0] pass_carrier;
  logic       pass_underrun;
  logic [2:0] pass_rotation;
  logic       pass_tap1_valid;
  logic       pass_tap2_valid;
  logic [1:0] current_macro;   // holds block m-2, receives block m
  logic [1:0] previous_macro;  // holds block m-1
  logic [1:0] write_slot;
  logic [1:0] previous_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_carrier <= 3'd0;
      pass_underrun <= 1'b0;
      pass_rotation <= 3'd0;
      pass_tap1_valid <= 1'b0;
      pass_tap2_valid <= 1'b0;
    end else if (filter_start) begin
      pass_carrier <= filter_carrier;
      pass_underrun <= filter_underrun;
      pass_rotation <= rotation[filter_carrier];
      pass_tap1_valid <= tap1_valid[filter_carrier];
      pass_tap2_valid <= tap2_valid[filter_carrier];
    end
  end

  if (FILTER_MACROS == 4) begin : g_four_macros
    assign current_macro = {pass_carrier[2], pass_rotation[0]};
    assign previous_macro = {pass_carrier[2], ~pass_rotation[0]};
    assign write_slot = pass_carrier[1:0];
    assign previous_slot = pass_carrier[1:0];
  end else begin : g_three_macros
    logic [1:0] carrier_residue;   // pass_carrier mod 3

    assign carrier_residue = pass_carrier >= 3'd3 ? 2'(pass_carrier - 3'd3) : pass_carrier[1:0];
    assign current_macro = pass_rotation[0] ? (carrier_residue == 2'd2 ? 2'd0 : carrier_residue + 2'd1) : carrier_residue;
    assign previous_macro = pass_rotation[0] ? carrier_residue : (carrier_residue == 2'd2 ? 2'd0 : carrier_residue + 2'd1);
    assign write_slot = {pass_rotation[0], pass_carrier >= 3'd3};
    assign previous_slot = {~pass_rotation[0], pass_carrier >= 3'd3};
  end

  // READ ISSUE
  // The reads for output n are presented two cycles before stream sample n, so their
  // data stands in the wrapper registers beside that sample.
  logic       issue_running;
  logic [7:0] issue_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_running <= 1'b0;
      issue_count <= 8'd0;
    end else if (filter_start) begin
      issue_running <= 1'b1;
      issue_count <= 8'd0;
    end else if (issue_running) begin
      issue_running <= issue_count != 8'(BURST_SAMPLES - 1);
      issue_count <= issue_count + 8'd1;
    end
  end

  logic       state_read_enable [FILTER_MACROS];
  logic [8:0] state_read_address;
  logic       request_valid;
  logic [7:0] request_index;
  logic [7:0] coef_address1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int macro = 0; macro < FILTER_MACROS; macro++) begin
        state_read_enable[macro] <= 1'b0;
      end
      state_read_address <= 9'd0;
      request_valid <= 1'b0;
      request_index <= 8'd0;
      coef_address1 <= 8'd0;
    end else begin
      for (int macro = 0; macro < FILTER_MACROS; macro++) begin
        state_read_enable[macro] <= issue_running
                                    && ((2'(macro) == current_macro && pass_tap2_valid)
                                     || (2'(macro) == previous_macro && pass_tap1_valid));
      end
      state_read_address <= {write_slot, 3'(issue_count[6:4] + pass_rotation), issue_count[3:0]};
      request_valid <= issue_running;
      request_index <= issue_count;
      coef_address1 <= 8'(BURST_SAMPLES) + 8'(issue_count[7:1]);
    end
  end

  assign state0_port1_enable = state_read_enable[0];
  assign state1_port1_enable = state_read_enable[1];
  assign state2_port1_enable = state_read_enable[2];

  // With three macros the two past blocks lie at different slots, so the macro of the
  // older block gets an address of its own.
  if (FILTER_MACROS == 4) begin : g_four_macro_reads
    assign state3_port1_enable = state_read_enable[3];
    assign state0_port1_address = state_read_address;
    assign state1_port1_address = state_read_address;
    assign state2_port1_address = state_read_address;
    assign state3_port1_address = state_read_address;
  end else begin : g_three_macro_reads
    logic [8:0] previous_read_address;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_read_address <= 9'd0;
      end else begin
        previous_read_address <= {previous_slot, 3'(issue_count[6:4] + pass_rotation), issue_count[3:0]};
      end
    end

    assign state3_port1_enable = 1'b0;
    assign state0_port1_address = previous_macro == 2'd0 ? previous_read_address : state_read_address;
    assign state1_port1_address = previous_macro == 2'd1 ? previous_read_address : state_read_address;
    assign state2_port1_address = previous_macro == 2'd2 ? previous_read_address : state_read_address;
    assign state3_port1_address = 9'd0;
  end

  assign coef_port0_enable = request_valid;
  assign coef_port0_address = request_index;
  assign coef_port1_enable = request_valid;
  assign coef_port1_address = coef_address1;

  // READ TRACKING
  logic       fetch_valid;
  logic [7:0] fetch_index;
  logic       arrive_valid;
  logic [7:0] arrive_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_index <= 8'd0;
      arrive_valid <= 1'b0;
      arrive_index <= 8'd0;
    end else begin
      fetch_valid <= request_valid;
      fetch_index <= request_index;
      arrive_valid <= fetch_valid;
      arrive_index <= fetch_index;
    end
  end

  // OPERANDS
  logic [31:0] state_read_data [FILTER_MACROS];
  logic [31:0] current_sample;
  logic [31:0] past_sample [1:2];
  logic [15:0] coefficient [3];

  assign state_read_data[0] = state0_port1_read_data;
  assign state_read_data[1] = state1_port1_read_data;
  assign state_read_data[2] = state2_port1_read_data;

  if (FILTER_MACROS == 4) begin : g_four_macro_data
    assign state_read_data[3] = state3_port1_read_data;
  end

  always_ff @(posedge clk) begin
    current_sample <= stream_data;
    past_sample[1] <= pass_tap1_valid ? state_read_data[previous_macro] : 32'd0;
    past_sample[2] <= pass_tap2_valid ? state_read_data[current_macro] : 32'd0;
    coefficient[0] <= coef_port0_read_data[15:0];
    coefficient[1] <= coef_port0_read_data[31:16];
    coefficient[2] <= arrive_index[0] ? coef_port1_read_data[31:16] : coef_port1_read_data[15:0];
  end

  // NEW BLOCK WRITE
  // Stream samples 128 to 143 repeat samples 0 to 15, which go in then, after the
  // second read of their addresses.
  logic       state_write_enable [FILTER_MACROS];
  logic [8:0] state_write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int macro = 0; macro < FILTER_MACROS; macro++) begin
        state_write_enable[macro] <= 1'b0;
      end
      state_write_address <= 9'd0;
    end else begin
      for (int macro = 0; macro < FILTER_MACROS; macro++) begin
        state_write_enable[macro] <= arrive_valid
                                     && arrive_index >= 8'(NEW_BLOCK_WRITE_FIRST)
                                     && 2'(macro) == current_macro;
      end
      state_write_address <= {write_slot, 3'(arrive_index[6:4] + pass_rotation), arrive_index[3:0]};
    end
  end

  assign state0_port0_enable = state_write_enable[0];
  assign state1_port0_enable = state_write_enable[1];
  assign state2_port0_enable = state_write_enable[2];

  if (FILTER_MACROS == 4) begin : g_four_macro_writes
    assign state3_port0_enable = state_write_enable[3];
  end else begin : g_three_macro_writes
    assign state3_port0_enable = 1'b0;
  end
  assign state0_port0_address = state_write_address;
  assign state1_port0_address = state_write_address;
  assign state2_port0_address = state_write_address;
  assign state3_port0_address = state_write_address;
  assign state0_port0_write_data = current_sample;
  assign state1_port0_write_data = current_sample;
  assign state2_port0_write_data = current_sample;
  assign state3_port0_write_data = current_sample;
  assign state0_port0_write = 1'b1;
  assign state1_port0_write = 1'b1;
  assign state2_port0_write = 1'b1;
  assign state3_port0_write = 1'b1;
  assign state0_port0_mask = 4'b1111;
  assign state1_port0_mask = 4'b1111;
  assign state2_port0_mask = 4'b1111;
  assign state3_port0_mask = 4'b1111;

  // STAGE CONTROL
  logic stage_valid [1:STAGES];
  logic stage_first [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_first[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= arrive_valid;
      stage_first[1] <= arrive_valid && arrive_index == 8'd0;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_first[stage] <= stage_first[stage-1];
      end
    end
  end

  // PRODUCTS
  // The rows of a product are non-negative and add up to less than 2^32, so both
  // carry-save rows fit in 32 bits. Bits that the tree never sets are not stored.
  logic [31:0] sample_word [3];
  carry_save_t product [3][2];
  logic [30:0] product_sum [3][2];
  logic [31:7] product_carry [3][2];

  assign sample_word[0] = current_sample;
  assign sample_word[1] = past_sample[1];
  assign sample_word[2] = past_sample[2];

  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      for (int part = 0; part < 2; part++) begin
        product[tap][part] = multiply(sample_word[tap][16*part +: 16], coefficient[tap]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 3; tap++) begin
      for (int part = 0; part < 2; part++) begin
        product_sum[tap][part] <= product[tap][part].sum[30:0];
        product_carry[tap][part] <= product[tap][part].carry[31:7];
      end
    end
  end

  // TAP SUM
  carry_save_t tap_total [2];
  logic [33:0] tap_sum [2];
  logic [33:3] tap_carry [2];    // bits 2 to 0 are never set

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      tap_total[part] = add_taps({3'b000, product_sum[0][part], 2'b00, product_carry[0][part], 7'd0},
                                 {3'b000, product_sum[1][part], 2'b00, product_carry[1][part], 7'd0},
                                 {3'b000, product_sum[2][part], 2'b00, product_carry[2][part], 7'd0});
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      tap_sum[part] <= tap_total[part].sum;
      tap_carry[part] <= tap_total[part].carry[33:3];
    end
  end

  // ACCUMULATE
  // The 34-bit carry-propagate add is split at bit 17 over two stages.
  logic [17:0]  low_total [2];
  logic [2:0]   low_result [2];   // carry into bit 17, bits 16 and 15
  logic [33:17] high_sum [2];
  logic [33:17] high_carry [2];
  logic [16:0]  high_total [2];
  logic [18:0]  accumulated [2];  // bits 33 to 15

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      low_total[part] = {1'b0, tap_sum[part][16:0]} + {1'b0, tap_carry[part][16:3], 3'b000};
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      low_result[part] <= low_total[part][17:15];
      high_sum[part] <= tap_sum[part][33:17];
      high_carry[part] <= tap_carry[part][33:17];
    end
  end

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      high_total[part] = high_sum[part] + high_carry[part] + 17'(low_result[part][2]);
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      accumulated[part] <= {high_total[part], low_result[part][1:0]};
    end
  end

  // SATURATE
  // The result is ready one cycle before the interface's fixed latency, and one more
  // register keeps that latency.
  logic [31:0] filtered [6:STAGES];

  always_ff @(posedge clk) begin
    filtered[6] <= {saturate(accumulated[1]), saturate(accumulated[0])};
    for (int stage = 7; stage <= STAGES; stage++) begin
      filtered[stage] <= filtered[stage-1];
    end
  end

  // OUTPUT
  txm_sample_output u_sample_output (
    .clk(clk),
    .rst_n(rst_n),
    .result_valid(stage_valid[STAGES]),
    .result_first(stage_first[STAGES]),
    .result_carrier(pass_carrier),
    .result_underrun(pass_underrun),
    .result_sample(filtered[STAGES]),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .smp_underrun(smp_underrun),
    .smp_carrier(smp_carrier),
    .smp_i(smp_i),
    .smp_q(smp_q)
  );

  // ASSERTIONS
  logic busy;

  always_comb begin
    busy = issue_running | request_valid | fetch_valid | arrive_valid;
    for (int stage = 1; stage <= STAGES; stage++) begin
      busy = busy | stage_valid[stage];
    end
  end

  // Immediate assertions inside the clocked block see every register as it was before
  // the edge, in every simulator.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      pass_drained: assert (!filter_start || !busy);
      blocks_apart: assert (!issue_running || current_macro != previous_macro);
      stream_in_step: assert (stream_valid == arrive_valid && (!stream_valid || stream_index == arrive_index));
      for (int macro = 0; macro < FILTER_MACROS; macro++) begin
        ports_apart: assert (!(state_write_enable[macro] && state_read_enable[macro]
                               && state_write_address == state_read_address));
      end
    end
  end

`ifndef SYNTHESIS
  // Addresses of the current macro written in this pass, for the write-after-last-read check.
  logic [127:0] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (filter_start) begin
      written <= '0;
    end else if (state_write_enable[current_macro]) begin
      written[state_write_address[6:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_before_write: assert (!state_read_enable[current_macro] || !written[state_read_address[6:0]]);
    end
  end
`endif

endmodule
