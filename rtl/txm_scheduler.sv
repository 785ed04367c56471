// Carrier scheduler: strobe, slot timing, slot decisions, pass sequence and clock-gate enables.
module txm_scheduler
  import txm_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe,
  output logic        awake,                  // own clock needed besides a strobe

  // CONFIGURATION
  input  logic [9:0]  offset,
  input  logic        coef_valid,
  output logic        carriers_idle,
  input  logic        active_valid,
  input  logic        active_enable,
  input  logic [1:0]  active_width,
  input  logic [1:0]  active_modulation,
  input  logic [2:0]  active_reserved,
  input  logic [15:0] active_clip_threshold,
  input  logic [15:0] active_radius,

  // SLOT GRID
  output logic        decision_valid,
  output logic [2:0]  decision_carrier,
  output logic [5:0]  decision_symbol,
  input  logic        status_present,
  input  logic [1:0]  status_burst_type,
  input  logic [5:0]  symbol_count,
  output logic        symbol_release,

  // LOAD OF THE NEXT SLOT
  output logic        load_start,
  output logic [1:0]  load_frame,
  output logic [2:0]  load_carrier,
  output logic        load_zero,
  output logic [1:0]  load_width,
  output logic [1:0]  load_modulation,
  output logic [2:0]  load_reserved,
  output logic [1:0]  load_burst_type,

  // RUNNING SLOT
  output logic        slot_zero,
  output logic [1:0]  slot_width,
  output logic [1:0]  slot_modulation,
  output logic [2:0]  slot_reserved,
  output logic [1:0]  slot_burst_type,
  output logic [15:0] slot_clip_threshold,
  output logic [15:0] slot_radius,

  // PASSES
  output logic        pass_start,
  output pass_kind_t  pass_kind,
  output logic [1:0]  pass_frame,
  output logic        filter_start,
  output logic [2:0]  filter_carrier,
  output logic        filter_underrun,
  output logic        block_clear,
  output logic [2:0]  block_clear_carrier,

  // CLOCK GATES
  output logic        gate_transform,
  output logic        gate_limiter,
  output logic        gate_mapper,
  output logic        gate_filter
);

  // SLOT TIMING
  // slot_cycle counts the edges of a slot period, so a register set while slot_cycle is K
  // is loaded at edge K of the period. Period p + 1 holds the slot of carrier p, and its
  // last 160 cycles hold the load decision of carrier p + 1. Period 0 holds only the load
  // decision of carrier 0, and period NUM_CARRIERS + 1 only the end of the schedule.
  localparam int DECISION_CYCLE = SLOT_CYCLES - LOAD_WINDOW;
  localparam int ANSWER_CYCLE = DECISION_CYCLE + 2;   // answers are taken at this edge

  // Sample 0 is seen outside at edge E + FIRST_SAMPLE_DELAY + O, so its output register
  // loads one edge earlier.
  localparam int FILTER_START_CYCLE = FIRST_SAMPLE_DELAY - LOAD_DECISION_DELAY - LOAD_WINDOW
                                      - FILTER_STREAM_DELAY - FILTER_LATENCY - 1;
  localparam int ITERATION_CYCLES = 2 * SWEEP_WINDOW + 2 * TRANSFORM_WINDOW;
  localparam int BLOCK_CLEAR_CYCLES = 4;
  localparam int END_CYCLE = 1;
  localparam int LAST_PERIOD = NUM_CARRIERS + 1;

  // Edge E + 1 loads the offset delay, which ends when the period counter can start at
  // DECISION_CYCLE to meet the first decision at edge E + LOAD_DECISION_DELAY + O.
  localparam int DELAY_BASE = LOAD_DECISION_DELAY - 3;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DELAY,
    STATE_RUN
  } state_t;

  // STROBE
  logic strobe_sample;
  logic strobe_last;
  logic strobe_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_sample <= 1'b0;
      strobe_last <= 1'b0;
    end else begin
      strobe_sample <= strobe;
      strobe_last <= strobe_sample;
    end
  end

  assign strobe_event = strobe_sample && !strobe_last;

  // SCHEDULE COUNTERS
  state_t      state;
  logic [10:0] delay_count;
  logic [11:0] slot_cycle;
  logic [3:0]  period;

  state_t      state_next;
  logic [10:0] delay_count_next;
  logic [11:0] slot_cycle_next;
  logic [3:0]  period_next;

  always_comb begin
    state_next = state;
    delay_count_next = delay_count - 11'd1;
    slot_cycle_next = slot_cycle + 12'd1;
    period_next = period;
    if (state != STATE_RUN) begin
      slot_cycle_next = slot_cycle;
    end
    case (state)
      STATE_IDLE: begin
        if (strobe_event) begin
          state_next = STATE_DELAY;
          delay_count_next = 11'(offset) + 11'(DELAY_BASE);
        end
      end
      STATE_DELAY: begin
        if (delay_count == '0) begin
          state_next = STATE_RUN;
          slot_cycle_next = 12'(DECISION_CYCLE);
          period_next = '0;
        end
      end
      default: begin
        if (slot_cycle == 12'(SLOT_CYCLES - 1)) begin
          slot_cycle_next = '0;
          period_next = period + 4'd1;
        end
        if (period == 4'(LAST_PERIOD) && slot_cycle == 12'(END_CYCLE)) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      delay_count <= '0;
      slot_cycle <= '0;
      period <= '0;
      awake <= 1'b0;
    end else begin
      state <= state_next;
      delay_count <= delay_count_next;
      slot_cycle <= slot_cycle_next;
      period <= period_next;
      awake <= state_next != STATE_IDLE || strobe;
    end
  end

  // EVENTS OF THE PERIOD
  logic running;
  logic deciding;
  logic answering;
  logic releasing;
  logic slot_starting;
  logic carrier_slot;

  assign running = state == STATE_RUN;
  assign deciding = running && slot_cycle == 12'(DECISION_CYCLE) && period < 4'(NUM_CARRIERS);
  assign answering = running && slot_cycle == 12'(ANSWER_CYCLE) && period < 4'(NUM_CARRIERS);
  assign releasing = running && slot_cycle == 12'(DECISION_CYCLE) && period == 4'(NUM_CARRIERS);
  assign slot_starting = running && slot_cycle == '0 && period != '0;
  assign carrier_slot = period != '0 && period <= 4'(NUM_CARRIERS);

  // Passes after the synthesis pass, by slot cycle.
  pass_kind_t pass_due;

  always_comb begin
    int iteration_start;
    pass_due = PASS_NONE;
    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin
      iteration_start = SYNTHESIS_WINDOW + iteration * ITERATION_CYCLES;
      if (slot_cycle == 12'(iteration_start)) begin
        pass_due = PASS_CLIP;
      end
      if (slot_cycle == 12'(iteration_start + SWEEP_WINDOW)) begin
        pass_due = PASS_FORWARD;
      end
      if (slot_cycle == 12'(iteration_start + SWEEP_WINDOW + TRANSFORM_WINDOW)) begin
        pass_due = PASS_CONSTRAIN;
      end
      if (slot_cycle == 12'(iteration_start + 2 * SWEEP_WINDOW + TRANSFORM_WINDOW)) begin
        pass_due = PASS_INVERSE;
      end
    end
    if (slot_cycle == 12'(FILTER_START_CYCLE)) begin
      pass_due = PASS_FILTER;
    end
  end

  // SLOT DECISION
  // A carrier that goes from enabled to disabled gets that slot and the next as tails.
  logic [NUM_CARRIERS-1:0] enabled;         // active enable of the last decision
  logic [NUM_CARRIERS-1:0] tail_left;       // one tail slot still to come
  logic [2:0]              carrier;
  logic                    was_enabled;
  logic                    tail;
  logic                    processed;

  assign carrier = decision_carrier;
  assign was_enabled = enabled[carrier];
  assign tail = !active_enable && (was_enabled || tail_left[carrier]);
  assign processed = (active_enable || tail) && coef_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= '0;
      tail_left <= '0;
    end else if (answering) begin
      enabled[carrier] <= active_enable;
      tail_left[carrier] <= !active_enable && was_enabled;
    end
  end

  // NEXT AND RUNNING SLOT
  logic next_processed;
  logic next_underrun;
  logic slot_processed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_carrier <= '0;
      decision_symbol <= '0;
      symbol_release <= 1'b0;
      load_start <= 1'b0;
      next_processed <= 1'b0;
      slot_processed <= 1'b0;
    end else begin
      decision_valid <= deciding;
      symbol_release <= releasing;
      load_start <= answering && processed;
      if (deciding) begin
        decision_carrier <= period[2:0];
        decision_symbol <= symbol_count;
      end
      if (answering) begin
        next_processed <= processed;
      end else if (slot_starting) begin
        next_processed <= 1'b0;
      end
      if (slot_starting) begin
        slot_processed <= carrier_slot && next_processed;
      end
    end
  end

  // A slot takes frame 0 or 1 by its carrier's parity. Frames 2 and 3 stay unused.
  assign load_frame[1] = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_frame[0] <= 1'b0;
      load_carrier <= '0;
      load_zero <= 1'b1;
      next_underrun <= 1'b0;
      load_width <= '0;
      load_modulation <= '0;
      load_reserved <= '0;
      load_burst_type <= '0;
    end else if (answering) begin
      load_frame[0] <= carrier[0];
      load_carrier <= carrier;
      load_zero <= !active_enable || !status_present;
      next_underrun <= active_enable && !status_present;
      load_width <= active_width;
      load_modulation <= active_modulation;
      load_reserved <= active_reserved;
      load_burst_type <= active_enable && status_present ? status_burst_type : 2'd0;
    end
  end

  // The clip threshold and radius of the next slot wait here until its start.
  logic [15:0] next_clip_threshold;
  logic [15:0] next_radius;
  logic [2:0]  slot_carrier;
  logic        slot_frame;
  logic        slot_underrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_clip_threshold <= '0;
      next_radius <= '0;
      slot_carrier <= '0;
      slot_frame <= 1'b0;
      slot_zero <= 1'b1;
      slot_underrun <= 1'b0;
      slot_width <= '0;
      slot_modulation <= '0;
      slot_reserved <= '0;
      slot_burst_type <= '0;
      slot_clip_threshold <= '0;
      slot_radius <= '0;
    end else begin
      if (answering) begin
        next_clip_threshold <= active_clip_threshold;
        next_radius <= active_radius;
      end
      if (slot_starting && carrier_slot) begin
        slot_carrier <= load_carrier;
        slot_frame <= load_frame[0];
        slot_zero <= load_zero;
        slot_underrun <= next_underrun;
        slot_width <= load_width;
        slot_modulation <= load_modulation;
        slot_reserved <= load_reserved;
        slot_burst_type <= load_burst_type;
        slot_clip_threshold <= next_clip_threshold;
        slot_radius <= next_radius;
      end
    end
  end

  assign pass_frame = {1'b0, slot_frame};
  assign filter_carrier = slot_carrier;
  assign filter_underrun = slot_underrun;

  // PASS STARTS
  pass_kind_t pass_next;

  always_comb begin
    pass_next = PASS_NONE;
    if (slot_starting && carrier_slot && next_processed) begin
      pass_next = PASS_INVERSE;
    end else if (running && slot_processed) begin
      pass_next = pass_due;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_kind <= PASS_NONE;
      filter_start <= 1'b0;
      block_clear <= 1'b0;
      block_clear_carrier <= '0;
    end else begin
      pass_start <= pass_next != PASS_NONE;
      if (pass_next != PASS_NONE) begin
        pass_kind <= pass_next;
      end else if (slot_starting) begin
        pass_kind <= PASS_NONE;
      end
      filter_start <= pass_next == PASS_FILTER;
      block_clear <= slot_starting && carrier_slot && !next_processed;
      if (slot_starting) begin
        block_clear_carrier <= 3'(period - 4'd1);
      end
    end
  end

  // IDLE CARRIERS
  // A decision in flight shows here two edges after its answer. The configuration
  // counts its enable until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carriers_idle <= 1'b1;
    end else begin
      carriers_idle <= enabled == '0 && tail_left == '0 && !next_processed && !slot_processed;
    end
  end

  // CLOCK GATES
  // An enable registered with an event lets the edge after it through, so each gate
  // opens with the first pulse that its unit must see.
  logic engine_next;

  always_comb begin
    engine_next = next_processed || slot_processed;
    if (answering && processed) begin
      engine_next = 1'b1;
    end
    if (slot_starting) begin
      engine_next = carrier_slot && next_processed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_transform <= 1'b0;
      gate_mapper <= 1'b0;
      gate_limiter <= 1'b0;
      gate_filter <= 1'b0;
    end else begin
      gate_transform <= engine_next;
      gate_mapper <= engine_next;
      if (pass_next != PASS_NONE) begin
        gate_limiter <= pass_next == PASS_CLIP || pass_next == PASS_CONSTRAIN;
      end else if (slot_starting) begin
        gate_limiter <= 1'b0;
      end
      if (pass_next == PASS_FILTER) begin
        gate_filter <= 1'b1;
      end else if (slot_starting) begin
        gate_filter <= carrier_slot && !next_processed;
      end else if (slot_cycle == 12'(BLOCK_CLEAR_CYCLES) && !slot_processed) begin
        gate_filter <= 1'b0;
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n)
    answering |-> active_valid);

endmodule
