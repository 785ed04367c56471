// Carrier settings banks, EVM radii, output offset and coefficient loading.
module txm_config
  import txm_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // PARSER
  input  logic                         config_header_valid,
  input  logic [1:0]                   config_header_type,
  input  logic [2:0]                   config_header_carrier,
  input  logic [5:0]                   config_header_tag,
  input  logic                         config_word_valid,
  input  logic [8:0]                   config_word_index,
  input  logic [15:0]                  config_word_data,
  input  logic                         config_word_last,
  output logic [NUM_CARRIERS-1:0]      pending_valid,
  output logic [NUM_CARRIERS-1:0][5:0] pending_tag,

  // SCHEDULER
  input  logic                         decision_valid,
  input  logic [2:0]                   decision_carrier,
  input  logic [5:0]                   decision_symbol,
  input  logic                         carriers_idle,
  output logic                         active_valid,
  output logic                         active_enable,
  output logic [1:0]                   active_width,
  output logic [1:0]                   active_modulation,
  output logic [2:0]                   active_reserved,
  output logic [15:0]                  active_clip_threshold,
  output logic [15:0]                  active_radius,
  output logic [9:0]                   offset,
  output logic                         coef_valid,

  // COEFFICIENT MEMORY
  output logic                         coef_write_enable,
  output logic [3:0]                   coef_write_mask,
  output logic [7:0]                   coef_write_address,
  output logic [31:0]                  coef_write_data
);

  localparam logic [1:0] PACKET_SETTINGS = 2'd1;
  localparam logic [1:0] PACKET_GLOBAL = 2'd2;
  localparam logic [1:0] PACKET_COEFFICIENTS = 2'd3;

  // settings word 1
  localparam int WIDTH_LSB = 0;
  localparam int MODULATION_LSB = 2;
  localparam int RESERVED_LSB = 4;
  localparam int ENABLE_BIT = 7;

  // PACKET HEADER
  logic [1:0] packet_type;
  logic [2:0] packet_carrier;
  logic [5:0] packet_tag;
  logic       coefficients_accepted;
  logic       coefficients_allowed;
  logic       coefficient_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_type <= '0;
      packet_carrier <= '0;
      packet_tag <= '0;
      coefficients_accepted <= 1'b0;
    end else if (config_header_valid) begin
      packet_type <= config_header_type;
      packet_carrier <= config_header_carrier;
      packet_tag <= config_header_tag;
      coefficients_accepted <= coefficient_header && coefficients_allowed;
    end
  end

  // STAGED WORDS
  // A packet takes effect with its last word, so the words before it wait here.
  logic [2:0][15:0] staged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
    end else if (config_word_valid && !config_word_last && packet_type != PACKET_COEFFICIENTS) begin
      staged[config_word_index[1:0]] <= config_word_data;
    end
  end

  // GLOBAL SETTINGS
  logic             commit_global;
  logic [2:0][15:0] radius;

  assign commit_global = config_word_valid && config_word_last && packet_type == PACKET_GLOBAL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radius <= '0;
      offset <= '0;
    end else if (commit_global) begin
      radius <= staged;
      offset <= config_word_data[9:0];
    end
  end

  // CARRIER SETTINGS BANKS
  // Modulation code 3 makes the packet invalid, and it is dropped.
  logic              commit_settings;
  logic [7:0]        bank_pending_valid;
  logic [7:0][5:0]   bank_pending_tag;
  logic [7:0]        bank_pending_enable;
  logic [7:0][1:0]   bank_pending_width;
  logic [7:0][1:0]   bank_pending_modulation;
  logic [7:0][2:0]   bank_pending_reserved;
  logic [7:0][15:0]  bank_pending_threshold;
  logic [7:0]        bank_active_enable;
  logic [7:0][1:0]   bank_active_width;
  logic [7:0][1:0]   bank_active_modulation;
  logic [7:0][2:0]   bank_active_reserved;
  logic [7:0][15:0]  bank_active_threshold;
  logic [7:0]        bank_takes_pending;

  assign commit_settings = config_word_valid
                         && config_word_last
                         && packet_type == PACKET_SETTINGS
                         && config_word_data[MODULATION_LSB +: 2] != 2'd3;

  for (genvar carrier = 0; carrier < 8; carrier++) begin : g_bank
    if (carrier < NUM_CARRIERS) begin : g_present
      logic        bank_clk;
      logic        write;
      logic        decided;
      logic        pending_valid_bank;
      logic [5:0]  pending_tag_bank;
      logic        pending_enable;
      logic [1:0]  pending_width;
      logic [1:0]  pending_modulation;
      logic [2:0]  pending_reserved;
      logic [15:0] pending_threshold;
      logic        active_enable_bank;
      logic [1:0]  active_width_bank;
      logic [1:0]  active_modulation_bank;
      logic [2:0]  active_reserved_bank;
      logic [15:0] active_threshold;
      logic [5:0]  tag_distance;
      logic        take_pending;

      assign write = commit_settings && packet_carrier == 3'(carrier);
      assign decided = decision_valid && decision_carrier == 3'(carrier) && pending_valid_bank;

      // A tag up to 31 symbols in the past counts as due.
      assign tag_distance = decision_symbol - pending_tag_bank;
      assign take_pending = decided && !tag_distance[5];

      // The gate also opens during reset. A simulation that starts from a random state
      // then clears the banks on the first edge, as the silicon does at once.
      txm_clock_gate u_bank_gate (
        .clk(clk),
        .enable(write | decided | ~rst_n),
        .test_enable(test_enable),
        .gated_clk(bank_clk)
      );

      // A write and an activation in one cycle: the old pending settings become
      // active and the new ones stay pending.
      always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          pending_valid_bank <= 1'b0;
          pending_tag_bank <= '0;
          pending_enable <= 1'b0;
          pending_width <= '0;
          pending_modulation <= '0;
          pending_reserved <= '0;
          pending_threshold <= '0;
          active_enable_bank <= 1'b0;
          active_width_bank <= '0;
          active_modulation_bank <= '0;
          active_reserved_bank <= '0;
          active_threshold <= '0;
        end else begin
          if (take_pending) begin
            active_enable_bank <= pending_enable;
            active_width_bank <= pending_width;
            active_modulation_bank <= pending_modulation;
            active_reserved_bank <= pending_reserved;
            active_threshold <= pending_threshold;
            pending_valid_bank <= 1'b0;
          end
          if (write) begin
            pending_valid_bank <= 1'b1;
            pending_tag_bank <= packet_tag;
            pending_enable <= config_word_data[ENABLE_BIT];
            pending_width <= config_word_data[WIDTH_LSB +: 2];
            pending_modulation <= config_word_data[MODULATION_LSB +: 2];
            pending_reserved <= config_word_data[RESERVED_LSB +: 3];
            pending_threshold <= staged[0];
          end
        end
      end

      assign bank_pending_valid[carrier] = pending_valid_bank;
      assign bank_pending_tag[carrier] = pending_tag_bank;
      assign bank_pending_enable[carrier] = pending_enable;
      assign bank_pending_width[carrier] = pending_width;
      assign bank_pending_modulation[carrier] = pending_modulation;
      assign bank_pending_reserved[carrier] = pending_reserved;
      assign bank_pending_threshold[carrier] = pending_threshold;
      assign bank_active_enable[carrier] = active_enable_bank;
      assign bank_active_width[carrier] = active_width_bank;
      assign bank_active_modulation[carrier] = active_modulation_bank;
      assign bank_active_reserved[carrier] = active_reserved_bank;
      assign bank_active_threshold[carrier] = active_threshold;
      assign bank_takes_pending[carrier] = take_pending;
    end else begin : g_absent
      assign bank_pending_valid[carrier] = 1'b0;
      assign bank_pending_tag[carrier] = '0;
      assign bank_pending_enable[carrier] = 1'b0;
      assign bank_pending_width[carrier] = '0;
      assign bank_pending_modulation[carrier] = '0;
      assign bank_pending_reserved[carrier] = '0;
      assign bank_pending_threshold[carrier] = '0;
      assign bank_active_enable[carrier] = 1'b0;
      assign bank_active_width[carrier] = '0;
      assign bank_active_modulation[carrier] = '0;
      assign bank_active_reserved[carrier] = '0;
      assign bank_active_threshold[carrier] = '0;
      assign bank_takes_pending[carrier] = 1'b0;
    end
  end

  assign pending_valid = bank_pending_valid[NUM_CARRIERS-1:0];
  assign pending_tag = bank_pending_tag[NUM_CARRIERS-1:0];

  // ACTIVATION ANSWER
  logic        answer_from_pending;
  logic [1:0]  answer_modulation;
  logic [15:0] answer_radius;

  assign answer_from_pending = bank_takes_pending[decision_carrier];
  assign answer_modulation = answer_from_pending ? bank_pending_modulation[decision_carrier]
                                                 : bank_active_modulation[decision_carrier];

  // Modulation code 3 is never stored.
  always_comb begin
    case (answer_modulation)
      2'd0: answer_radius = radius[0];
      2'd1: answer_radius = radius[1];
      2'd2: answer_radius = radius[2];
      default: answer_radius = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_enable <= 1'b0;
      active_width <= '0;
      active_modulation <= '0;
      active_reserved <= '0;
      active_clip_threshold <= '0;
      active_radius <= '0;
    end else begin
      active_valid <= decision_valid;
      if (decision_valid) begin
        active_modulation <= answer_modulation;
        active_radius <= answer_radius;
        if (answer_from_pending) begin
          active_enable <= bank_pending_enable[decision_carrier];
          active_width <= bank_pending_width[decision_carrier];
          active_reserved <= bank_pending_reserved[decision_carrier];
          active_clip_threshold <= bank_pending_threshold[decision_carrier];
        end else begin
          active_enable <= bank_active_enable[decision_carrier];
          active_width <= bank_active_width[decision_carrier];
          active_reserved <= bank_active_reserved[decision_carrier];
          active_clip_threshold <= bank_active_threshold[decision_carrier];
        end
      end
    end
  end

  // COEFFICIENT ACCEPTANCE
  // A coefficient header is judged on the state that a load decision in flight leaves.
  // The decided carrier's enable counts from the decision until the scheduler's idle flag
  // shows the answer, two edges after it. A carrier that keeps a tail was enabled before,
  // so the idle flag is already low for it.
  logic answer_enable;
  logic answer_enable_last;
  logic load_enables;

  assign answer_enable = answer_from_pending ? bank_pending_enable[decision_carrier]
                                             : bank_active_enable[decision_carrier];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_enable_last <= 1'b0;
    end else begin
      answer_enable_last <= active_valid && active_enable;
    end
  end

  assign load_enables = (decision_valid && answer_enable)
                      || (active_valid && active_enable)
                      || answer_enable_last;
  assign coefficient_header = config_header_type == PACKET_COEFFICIENTS;
  assign coefficients_allowed = carriers_idle && !load_enables;

  // COEFFICIENT WRITES
  // Tap j goes to word j (low half) for j < 144, word j - 144 (high half) for
  // j < 288, and word 144 + (j - 288) / 2, by its parity, above that.
  logic       coefficient_word;
  logic [8:0] tap;
  logic [8:0] tap_above_second;
  logic [7:0] tap_address;
  logic       tap_high;
  logic       coef_write_last;

  assign coefficient_word = config_word_valid && packet_type == PACKET_COEFFICIENTS && coefficients_accepted;
  assign tap = config_word_index;
  assign tap_above_second = tap - 9'd288;

  always_comb begin
    if (tap < 9'd144) begin
      tap_address = tap[7:0];
      tap_high = 1'b0;
    end else if (tap < 9'd288) begin
      tap_address = 8'(tap - 9'd144);
      tap_high = 1'b1;
    end else begin
      tap_address = 8'd144 + 8'(tap_above_second[8:1]);
      tap_high = tap[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write_enable <= 1'b0;
      coef_write_mask <= '0;
      coef_write_address <= '0;
      coef_write_data <= '0;
      coef_write_last <= 1'b0;
    end else begin
      coef_write_enable <= coefficient_word;
      coef_write_last <= coefficient_word && config_word_last;
      if (coefficient_word) begin
        coef_write_mask <= tap_high ? 4'b1100 : 4'b0011;
        coef_write_address <= tap_address;
        coef_write_data <= {config_word_data, config_word_data};
      end
    end
  end

  // The set is not valid from an accepted header until its last tap is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else if (config_header_valid && coefficient_header && coefficients_allowed) begin
      coef_valid <= 1'b0;
    end else if (coef_write_last) begin
      coef_valid <= 1'b1;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) decision_valid |-> int'(decision_carrier) < NUM_CARRIERS);

endmodule
