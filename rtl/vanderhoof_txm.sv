// Vanderhoof-TXM transmit modulator for eight TEDS carriers.
module vanderhoof_txm
  import txm_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  input  logic        core_clk,
  input  logic        coder_clk,
  input  logic        core_rst_n,
  input  logic        coder_rst_n,

  input  logic        cin_valid,
  input  logic [31:0] cin_data,
  output logic        cin_ready,

  input  logic        sym_strobe,

  output logic        smp_valid,
  output logic        smp_first,
  output logic        smp_underrun,
  output logic [2:0]  smp_carrier,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The scan chains are stitched in the layout.
  assign scan_out = '0;

  // RESETS
  logic core_reset_n;                       // core reset, core domain
  logic coder_reset_n;                      // coder reset, coder domain
  logic core_flush;                         // coder reset, core domain
  logic coder_flush_n;                      // core reset, coder domain
  logic coder_flush;

  txm_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  txm_reset_sync u_coder_reset_sync (
    .clk      (coder_clk),
    .rst_n_in (coder_rst_n),
    .test_mode(test_mode),
    .rst_n_out(coder_reset_n)
  );

  txm_flush_sync u_core_flush_sync (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .other_rst_n(coder_rst_n),
    .flush      (core_flush)
  );

  txm_reset_sync u_coder_flush_sync (
    .clk      (coder_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(coder_flush_n)
  );

  assign coder_flush = ~coder_flush_n;

  // INTERCONNECT
  // FIFO to parser
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_ready;

  // parser to slot grid
  logic        grid_header_valid;
  logic [2:0]  grid_header_carrier;
  logic [5:0]  grid_header_count;
  logic [1:0]  grid_header_burst_type;
  logic [1:0]  grid_header_decision;
  logic        grid_word_valid;
  logic [3:0]  grid_word_index;
  logic [31:0] grid_word_data;
  logic        grid_done;
  logic        grid_abort;

  // parser to configuration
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

  // scheduler, configuration and slot grid
  logic        decision_valid;
  logic [2:0]  decision_carrier;
  logic [5:0]  decision_symbol;
  logic        carriers_idle;
  logic        active_valid;
  logic        active_enable;
  logic [1:0]  active_width;
  logic [1:0]  active_modulation;
  logic [2:0]  active_reserved;
  logic [15:0] active_clip_threshold;
  logic [15:0] active_radius;
  logic [9:0]  offset;
  logic        coef_valid;
  logic        status_present;
  logic [1:0]  status_burst_type;
  logic        symbol_release;
  logic [5:0]  symbol_count;
  logic        scheduler_awake;

  // coefficient writes
  logic        coef_write_enable;
  logic [3:0]  coef_write_mask;
  logic [7:0]  coef_write_address;
  logic [31:0] coef_write_data;

  // load of the next slot
  logic        load_start;
  logic [1:0]  load_frame;
  logic [2:0]  load_carrier;
  logic        load_zero;
  logic [1:0]  load_width;
  logic [1:0]  load_modulation;
  logic [2:0]  load_reserved;
  logic [1:0]  load_burst_type;

  // running slot
  logic        slot_zero;
  logic [1:0]  slot_width;
  logic [1:0]  slot_modulation;
  logic [2:0]  slot_reserved;
  logic [1:0]  slot_burst_type;
  logic [15:0] slot_clip_threshold;
  logic [15:0] slot_radius;

  // passes
  logic        pass_start;
  pass_kind_t  pass_kind;
  logic [1:0]  pass_frame;
  logic        filter_start;
  logic [2:0]  filter_carrier;
  logic        filter_underrun;
  logic        block_clear;
  logic [2:0]  block_clear_carrier;

  // mapper to slot grid and transform
  logic        grid_read_valid;
  logic [2:0]  grid_read_carrier;
  logic [3:0]  grid_read_word;
  logic [31:0] grid_read_data;
  logic        load_write_valid;
  logic [7:0]  load_write_address;
  logic [31:0] load_write_data0;
  logic [31:0] load_write_data1;
  logic [31:0] x0_data0;
  logic [1:0]  x0_class0;
  logic [31:0] x0_data1;
  logic [1:0]  x0_class1;

  // transform and limiter
  logic        lane_valid;
  logic        lane_kind;
  logic [6:0]  lane_index0;
  logic [31:0] lane_data0;
  logic [6:0]  lane_index1;
  logic [31:0] lane_data1;
  logic        limited_valid;
  logic [6:0]  limited_index0;
  logic [31:0] limited_data0;
  logic [6:0]  limited_index1;
  logic [31:0] limited_data1;

  // transform to filter
  logic        stream_valid;
  logic [7:0]  stream_index;
  logic [31:0] stream_data;

  // CLOCK GATES
  // The scheduler opens the engine's gates for processed slots only. The parser, the
  // configuration and the slot grid share one enable, held for a few cycles after any
  // word, request or decision so that their own pipelines drain. The FIFO watches its
  // pointers on both clocks and runs ungated. Every gate is open during the core reset,
  // so a simulation that starts from a random state is cleared as the silicon is.
  localparam int FRONT_HOLD_CYCLES = 15;

  logic gate_transform;
  logic gate_limiter;
  logic gate_mapper;
  logic gate_filter;
  logic front_activity;
  logic [3:0] front_hold;
  logic front_enable;
  logic coef_enable;
  logic scheduler_enable;
  logic transform_enable;
  logic limiter_enable;
  logic mapper_enable;
  logic filter_enable;
  logic in_reset;

  logic scheduler_clk;
  logic transform_clk;
  logic limiter_clk;
  logic mapper_clk;
  logic filter_clk;
  logic parser_clk;
  logic config_clk;
  logic slot_grid_clk;
  logic coef_clk;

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
                        | active_valid
                        | symbol_release
                        | grid_read_valid;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      front_hold <= '0;
    end else if (front_activity) begin
      front_hold <= 4'(FRONT_HOLD_CYCLES);
    end else if (front_hold != '0) begin
      front_hold <= front_hold - 4'd1;
    end
  end

  assign in_reset = ~core_reset_n;
  assign front_enable = front_activity | (front_hold != '0) | in_reset;
  assign coef_enable = gate_filter | coef_write_enable | in_reset;
  assign scheduler_enable = sym_strobe | scheduler_awake | in_reset;
  assign transform_enable = gate_transform | in_reset;
  assign limiter_enable = gate_limiter | in_reset;
  assign mapper_enable = gate_mapper | in_reset;
  assign filter_enable = gate_filter | in_reset;

  txm_clock_gate u_scheduler_gate (
    .clk        (core_clk),
    .enable     (scheduler_enable),
    .test_enable(scan_en),
    .gated_clk  (scheduler_clk)
  );

  txm_clock_gate u_transform_gate (
    .clk        (core_clk),
    .enable     (transform_enable),
    .test_enable(scan_en),
    .gated_clk  (transform_clk)
  );

  txm_clock_gate u_limiter_gate (
    .clk        (core_clk),
    .enable     (limiter_enable),
    .test_enable(scan_en),
    .gated_clk  (limiter_clk)
  );

  txm_clock_gate u_mapper_gate (
    .clk        (core_clk),
    .enable     (mapper_enable),
    .test_enable(scan_en),
    .gated_clk  (mapper_clk)
  );

  txm_clock_gate u_filter_gate (
    .clk        (core_clk),
    .enable     (filter_enable),
    .test_enable(scan_en),
    .gated_clk  (filter_clk)
  );

  txm_clock_gate u_coef_gate (
    .clk        (core_clk),
    .enable     (coef_enable),
    .test_enable(scan_en),
    .gated_clk  (coef_clk)
  );

  txm_clock_gate u_parser_gate (
    .clk        (core_clk),
    .enable     (front_enable),
    .test_enable(scan_en),
    .gated_clk  (parser_clk)
  );

  txm_clock_gate u_config_gate (
    .clk        (core_clk),
    .enable     (front_enable),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  txm_clock_gate u_slot_grid_gate (
    .clk        (core_clk),
    .enable     (front_enable),
    .test_enable(scan_en),
    .gated_clk  (slot_grid_clk)
  );

  // INPUT CROSSING AND PARSER
  txm_cdc_fifo u_fifo (
    .write_clk  (coder_clk),
    .write_rst_n(coder_reset_n),
    .write_flush(coder_flush),
    .write_valid(cin_valid),
    .write_data (cin_data),
    .write_ready(cin_ready),
    .read_clk   (core_clk),
    .read_rst_n (core_reset_n),
    .read_flush (core_flush),
    .read_valid (fifo_valid),
    .read_data  (fifo_data),
    .read_ready (fifo_ready)
  );

  txm_input_parser #(
    .NUM_CARRIERS(NUM_CARRIERS)
  ) u_parser (
    .clk                   (parser_clk),
    .rst_n                 (core_reset_n),
    .flush                 (core_flush),
    .fifo_valid            (fifo_valid),
    .fifo_data             (fifo_data),
    .fifo_ready            (fifo_ready),
    .grid_header_valid     (grid_header_valid),
    .grid_header_carrier   (grid_header_carrier),
    .grid_header_count     (grid_header_count),
    .grid_header_burst_type(grid_header_burst_type),
    .grid_header_decision  (grid_header_decision),
    .grid_word_valid       (grid_word_valid),
    .grid_word_index       (grid_word_index),
    .grid_word_data        (grid_word_data),
    .grid_done             (grid_done),
    .grid_abort            (grid_abort),
    .pending_valid         (pending_valid),
    .pending_tag           (pending_tag),
    .config_header_valid   (config_header_valid),
    .config_header_type    (config_header_type),
    .config_header_carrier (config_header_carrier),
    .config_header_tag     (config_header_tag),
    .config_word_valid     (config_word_valid),
    .config_word_index     (config_word_index),
    .config_word_data      (config_word_data),
    .config_word_last      (config_word_last)
  );

  // CONFIGURATION
  txm_config #(
    .NUM_CARRIERS(NUM_CARRIERS)
  ) u_config (
    .clk                  (config_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .config_header_valid  (config_header_valid),
    .config_header_type   (config_header_type),
    .config_header_carrier(config_header_carrier),
    .config_header_tag    (config_header_tag),
    .config_word_valid    (config_word_valid),
    .config_word_index    (config_word_index),
    .config_word_data     (config_word_data),
    .config_word_last     (config_word_last),
    .pending_valid        (pending_valid),
    .pending_tag          (pending_tag),
    .decision_valid       (decision_valid),
    .decision_carrier     (decision_carrier),
    .decision_symbol      (decision_symbol),
    .carriers_idle        (carriers_idle),
    .active_valid         (active_valid),
    .active_enable        (active_enable),
    .active_width         (active_width),
    .active_modulation    (active_modulation),
    .active_reserved      (active_reserved),
    .active_clip_threshold(active_clip_threshold),
    .active_radius        (active_radius),
    .offset               (offset),
    .coef_valid           (coef_valid),
    .coef_write_enable    (coef_write_enable),
    .coef_write_mask      (coef_write_mask),
    .coef_write_address   (coef_write_address),
    .coef_write_data      (coef_write_data)
  );

  // SLOT GRID
  logic        ring0_port0_enable;
  logic        ring0_port0_write;
  logic [3:0]  ring0_port0_mask;
  logic [8:0]  ring0_port0_address;
  logic [31:0] ring0_port0_write_data;
  logic        ring0_port1_enable;
  logic [8:0]  ring0_port1_address;
  logic [31:0] ring0_port1_read_data;
  logic        ring1_port0_enable;
  logic        ring1_port0_write;
  logic [3:0]  ring1_port0_mask;
  logic [8:0]  ring1_port0_address;
  logic [31:0] ring1_port0_write_data;
  logic        ring1_port1_enable;
  logic [8:0]  ring1_port1_address;
  logic [31:0] ring1_port1_read_data;

  txm_slot_grid #(
    .NUM_CARRIERS(NUM_CARRIERS)
  ) u_slot_grid (
    .clk                   (slot_grid_clk),
    .rst_n                 (core_reset_n),
    .grid_header_valid     (grid_header_valid),
    .grid_header_carrier   (grid_header_carrier),
    .grid_header_count     (grid_header_count),
    .grid_header_burst_type(grid_header_burst_type),
    .grid_header_decision  (grid_header_decision),
    .grid_word_valid       (grid_word_valid),
    .grid_word_index       (grid_word_index),
    .grid_word_data        (grid_word_data),
    .grid_done             (grid_done),
    .grid_abort            (grid_abort),
    .decision_valid        (decision_valid),
    .decision_carrier      (decision_carrier),
    .status_present        (status_present),
    .status_burst_type     (status_burst_type),
    .symbol_release        (symbol_release),
    .symbol_count          (symbol_count),
    .grid_read_valid       (grid_read_valid),
    .grid_read_carrier     (grid_read_carrier),
    .grid_read_word        (grid_read_word),
    .grid_read_data        (grid_read_data),
    .ring0_port0_enable    (ring0_port0_enable),
    .ring0_port0_write     (ring0_port0_write),
    .ring0_port0_mask      (ring0_port0_mask),
    .ring0_port0_address   (ring0_port0_address),
    .ring0_port0_write_data(ring0_port0_write_data),
    .ring0_port1_enable    (ring0_port1_enable),
    .ring0_port1_address   (ring0_port1_address),
    .ring0_port1_read_data (ring0_port1_read_data),
    .ring1_port0_enable    (ring1_port0_enable),
    .ring1_port0_write     (ring1_port0_write),
    .ring1_port0_mask      (ring1_port0_mask),
    .ring1_port0_address   (ring1_port0_address),
    .ring1_port0_write_data(ring1_port0_write_data),
    .ring1_port1_enable    (ring1_port1_enable),
    .ring1_port1_address   (ring1_port1_address),
    .ring1_port1_read_data (ring1_port1_read_data)
  );

  txm_sram_512x32 u_slot_grid_ram0 (
    .clk             (slot_grid_clk),
    .port0_enable    (ring0_port0_enable),
    .port0_write     (ring0_port0_write),
    .port0_mask      (ring0_port0_mask),
    .port0_address   (ring0_port0_address),
    .port0_write_data(ring0_port0_write_data),
    .port0_read_data (),
    .port1_enable    (ring0_port1_enable),
    .port1_address   (ring0_port1_address),
    .port1_read_data (ring0_port1_read_data)
  );

  txm_sram_512x32 u_slot_grid_ram1 (
    .clk             (slot_grid_clk),
    .port0_enable    (ring1_port0_enable),
    .port0_write     (ring1_port0_write),
    .port0_mask      (ring1_port0_mask),
    .port0_address   (ring1_port0_address),
    .port0_write_data(ring1_port0_write_data),
    .port0_read_data (),
    .port1_enable    (ring1_port1_enable),
    .port1_address   (ring1_port1_address),
    .port1_read_data (ring1_port1_read_data)
  );

  // SCHEDULER
  txm_scheduler #(
    .NUM_CARRIERS(NUM_CARRIERS)
  ) u_scheduler (
    .clk                  (scheduler_clk),
    .rst_n                (core_reset_n),
    .strobe               (sym_strobe),
    .awake                (scheduler_awake),
    .offset               (offset),
    .coef_valid           (coef_valid),
    .carriers_idle        (carriers_idle),
    .active_valid         (active_valid),
    .active_enable        (active_enable),
    .active_width         (active_width),
    .active_modulation    (active_modulation),
    .active_reserved      (active_reserved),
    .active_clip_threshold(active_clip_threshold),
    .active_radius        (active_radius),
    .decision_valid       (decision_valid),
    .decision_carrier     (decision_carrier),
    .decision_symbol      (decision_symbol),
    .status_present       (status_present),
    .status_burst_type    (status_burst_type),
    .symbol_count         (symbol_count),
    .symbol_release       (symbol_release),
    .load_start           (load_start),
    .load_frame           (load_frame),
    .load_carrier         (load_carrier),
    .load_zero            (load_zero),
    .load_width           (load_width),
    .load_modulation      (load_modulation),
    .load_reserved        (load_reserved),
    .load_burst_type      (load_burst_type),
    .slot_zero            (slot_zero),
    .slot_width           (slot_width),
    .slot_modulation      (slot_modulation),
    .slot_reserved        (slot_reserved),
    .slot_burst_type      (slot_burst_type),
    .slot_clip_threshold  (slot_clip_threshold),
    .slot_radius          (slot_radius),
    .pass_start           (pass_start),
    .pass_kind            (pass_kind),
    .pass_frame           (pass_frame),
    .filter_start         (filter_start),
    .filter_carrier       (filter_carrier),
    .filter_underrun      (filter_underrun),
    .block_clear          (block_clear),
    .block_clear_carrier  (block_clear_carrier),
    .gate_transform       (gate_transform),
    .gate_limiter         (gate_limiter),
    .gate_mapper          (gate_mapper),
    .gate_filter          (gate_filter)
  );

  // MAPPER
  txm_mapper u_mapper (
    .clk               (mapper_clk),
    .rst_n             (core_reset_n),
    .load_start        (load_start),
    .load_frame        (load_frame),
    .load_carrier      (load_carrier),
    .load_zero         (load_zero),
    .load_width        (load_width),
    .load_modulation   (load_modulation),
    .load_reserved     (load_reserved),
    .load_burst_type   (load_burst_type),
    .slot_zero         (slot_zero),
    .slot_width        (slot_width),
    .slot_modulation   (slot_modulation),
    .slot_reserved     (slot_reserved),
    .slot_burst_type   (slot_burst_type),
    .pass_start        (pass_start),
    .pass_kind         (pass_kind),
    .grid_read_valid   (grid_read_valid),
    .grid_read_carrier (grid_read_carrier),
    .grid_read_word    (grid_read_word),
    .grid_read_data    (grid_read_data),
    .load_write_valid  (load_write_valid),
    .load_write_address(load_write_address),
    .load_write_data0  (load_write_data0),
    .load_write_data1  (load_write_data1),
    .x0_data0          (x0_data0),
    .x0_class0         (x0_class0),
    .x0_data1          (x0_data1),
    .x0_class1         (x0_class1)
  );

  // TRANSFORM ENGINE
  logic        bank0_port0_enable;
  logic        bank0_port0_write;
  logic [3:0]  bank0_port0_mask;
  logic [7:0]  bank0_port0_address;
  logic [31:0] bank0_port0_write_data;
  logic        bank0_port1_enable;
  logic [7:0]  bank0_port1_address;
  logic [31:0] bank0_port1_read_data;
  logic        bank1_port0_enable;
  logic        bank1_port0_write;
  logic [3:0]  bank1_port0_mask;
  logic [7:0]  bank1_port0_address;
  logic [31:0] bank1_port0_write_data;
  logic        bank1_port1_enable;
  logic [7:0]  bank1_port1_address;
  logic [31:0] bank1_port1_read_data;

  txm_transform u_transform (
    .clk                   (transform_clk),
    .rst_n                 (core_reset_n),
    .pass_start            (pass_start),
    .pass_kind             (pass_kind),
    .pass_frame            (pass_frame),
    .load_write_valid      (load_write_valid),
    .load_write_address    (load_write_address),
    .load_write_data0      (load_write_data0),
    .load_write_data1      (load_write_data1),
    .lane_valid            (lane_valid),
    .lane_kind             (lane_kind),
    .lane_index0           (lane_index0),
    .lane_data0            (lane_data0),
    .lane_index1           (lane_index1),
    .lane_data1            (lane_data1),
    .limited_valid         (limited_valid),
    .limited_index0        (limited_index0),
    .limited_data0         (limited_data0),
    .limited_index1        (limited_index1),
    .limited_data1         (limited_data1),
    .stream_valid          (stream_valid),
    .stream_index          (stream_index),
    .stream_data           (stream_data),
    .bank0_port0_enable    (bank0_port0_enable),
    .bank0_port0_write     (bank0_port0_write),
    .bank0_port0_mask      (bank0_port0_mask),
    .bank0_port0_address   (bank0_port0_address),
    .bank0_port0_write_data(bank0_port0_write_data),
    .bank0_port1_enable    (bank0_port1_enable),
    .bank0_port1_address   (bank0_port1_address),
    .bank0_port1_read_data (bank0_port1_read_data),
    .bank1_port0_enable    (bank1_port0_enable),
    .bank1_port0_write     (bank1_port0_write),
    .bank1_port0_mask      (bank1_port0_mask),
    .bank1_port0_address   (bank1_port0_address),
    .bank1_port0_write_data(bank1_port0_write_data),
    .bank1_port1_enable    (bank1_port1_enable),
    .bank1_port1_address   (bank1_port1_address),
    .bank1_port1_read_data (bank1_port1_read_data)
  );

  txm_sram_256x32 u_work_ram0 (
    .clk             (transform_clk),
    .port0_enable    (bank0_port0_enable),
    .port0_write     (bank0_port0_write),
    .port0_mask      (bank0_port0_mask),
    .port0_address   (bank0_port0_address),
    .port0_write_data(bank0_port0_write_data),
    .port0_read_data (),
    .port1_enable    (bank0_port1_enable),
    .port1_address   (bank0_port1_address),
    .port1_read_data (bank0_port1_read_data)
  );

  txm_sram_256x32 u_work_ram1 (
    .clk             (transform_clk),
    .port0_enable    (bank1_port0_enable),
    .port0_write     (bank1_port0_write),
    .port0_mask      (bank1_port0_mask),
    .port0_address   (bank1_port0_address),
    .port0_write_data(bank1_port0_write_data),
    .port0_read_data (),
    .port1_enable    (bank1_port1_enable),
    .port1_address   (bank1_port1_address),
    .port1_read_data (bank1_port1_read_data)
  );

  // LIMITERS
  txm_limiter u_limiter (
    .clk                (limiter_clk),
    .rst_n              (core_reset_n),
    .lane_valid         (lane_valid),
    .lane_kind          (lane_kind),
    .lane_index0        (lane_index0),
    .lane_data0         (lane_data0),
    .lane_index1        (lane_index1),
    .lane_data1         (lane_data1),
    .x0_data0           (x0_data0),
    .x0_class0          (x0_class0),
    .x0_data1           (x0_data1),
    .x0_class1          (x0_class1),
    .slot_clip_threshold(slot_clip_threshold),
    .slot_radius        (slot_radius),
    .limited_valid      (limited_valid),
    .limited_index0     (limited_index0),
    .limited_data0      (limited_data0),
    .limited_index1     (limited_index1),
    .limited_data1      (limited_data1)
  );

  // POLYPHASE FILTER AND OUTPUT
  localparam int FILTER_MACROS = (NUM_CARRIERS + 1) / 2;   // two carriers a macro

  logic        state_port0_enable [4];
  logic        state_port0_write [4];
  logic [3:0]  state_port0_mask [4];
  logic [8:0]  state_port0_address [4];
  logic [31:0] state_port0_write_data [4];
  logic        state_port1_enable [4];
  logic [8:0]  state_port1_address [4];
  logic [31:0] state_port1_read_data [4];

  logic        coef_port0_enable;
  logic [7:0]  coef_port0_address;
  logic [31:0] coef_port0_read_data;
  logic        coef_port1_enable;
  logic [7:0]  coef_port1_address;
  logic [31:0] coef_port1_read_data;

  txm_polyphase_filter #(
    .FILTER_MACROS(FILTER_MACROS)
  ) u_filter (
    .clk                    (filter_clk),
    .rst_n                  (core_reset_n),
    .filter_start           (filter_start),
    .filter_carrier         (filter_carrier),
    .filter_underrun        (filter_underrun),
    .block_clear            (block_clear),
    .block_clear_carrier    (block_clear_carrier),
    .stream_valid           (stream_valid),
    .stream_index           (stream_index),
    .stream_data            (stream_data),
    .state0_port0_enable    (state_port0_enable[0]),
    .state0_port0_write     (state_port0_write[0]),
    .state0_port0_mask      (state_port0_mask[0]),
    .state0_port0_address   (state_port0_address[0]),
    .state0_port0_write_data(state_port0_write_data[0]),
    .state0_port1_enable    (state_port1_enable[0]),
    .state0_port1_address   (state_port1_address[0]),
    .state0_port1_read_data (state_port1_read_data[0]),
    .state1_port0_enable    (state_port0_enable[1]),
    .state1_port0_write     (state_port0_write[1]),
    .state1_port0_mask      (state_port0_mask[1]),
    .state1_port0_address   (state_port0_address[1]),
    .state1_port0_write_data(state_port0_write_data[1]),
    .state1_port1_enable    (state_port1_enable[1]),
    .state1_port1_address   (state_port1_address[1]),
    .state1_port1_read_data (state_port1_read_data[1]),
    .state2_port0_enable    (state_port0_enable[2]),
    .state2_port0_write     (state_port0_write[2]),
    .state2_port0_mask      (state_port0_mask[2]),
    .state2_port0_address   (state_port0_address[2]),
    .state2_port0_write_data(state_port0_write_data[2]),
    .state2_port1_enable    (state_port1_enable[2]),
    .state2_port1_address   (state_port1_address[2]),
    .state2_port1_read_data (state_port1_read_data[2]),
    .state3_port0_enable    (state_port0_enable[3]),
    .state3_port0_write     (state_port0_write[3]),
    .state3_port0_mask      (state_port0_mask[3]),
    .state3_port0_address   (state_port0_address[3]),
    .state3_port0_write_data(state_port0_write_data[3]),
    .state3_port1_enable    (state_port1_enable[3]),
    .state3_port1_address   (state_port1_address[3]),
    .state3_port1_read_data (state_port1_read_data[3]),
    .coef_port0_enable      (coef_port0_enable),
    .coef_port0_address     (coef_port0_address),
    .coef_port0_read_data   (coef_port0_read_data),
    .coef_port1_enable      (coef_port1_enable),
    .coef_port1_address     (coef_port1_address),
    .coef_port1_read_data   (coef_port1_read_data),
    .smp_valid              (smp_valid),
    .smp_first              (smp_first),
    .smp_underrun           (smp_underrun),
    .smp_carrier            (smp_carrier),
    .smp_i                  (smp_i),
    .smp_q                  (smp_q)
  );

  txm_sram_512x32 u_filter_ram0 (
    .clk             (filter_clk),
    .port0_enable    (state_port0_enable[0]),
    .port0_write     (state_port0_write[0]),
    .port0_mask      (state_port0_mask[0]),
    .port0_address   (state_port0_address[0]),
    .port0_write_data(state_port0_write_data[0]),
    .port0_read_data (),
    .port1_enable    (state_port1_enable[0]),
    .port1_address   (state_port1_address[0]),
    .port1_read_data (state_port1_read_data[0])
  );

  txm_sram_512x32 u_filter_ram1 (
    .clk             (filter_clk),
    .port0_enable    (state_port0_enable[1]),
    .port0_write     (state_port0_write[1]),
    .port0_mask      (state_port0_mask[1]),
    .port0_address   (state_port0_address[1]),
    .port0_write_data(state_port0_write_data[1]),
    .port0_read_data (),
    .port1_enable    (state_port1_enable[1]),
    .port1_address   (state_port1_address[1]),
    .port1_read_data (state_port1_read_data[1])
  );

  txm_sram_512x32 u_filter_ram2 (
    .clk             (filter_clk),
    .port0_enable    (state_port0_enable[2]),
    .port0_write     (state_port0_write[2]),
    .port0_mask      (state_port0_mask[2]),
    .port0_address   (state_port0_address[2]),
    .port0_write_data(state_port0_write_data[2]),
    .port0_read_data (),
    .port1_enable    (state_port1_enable[2]),
    .port1_address   (state_port1_address[2]),
    .port1_read_data (state_port1_read_data[2])
  );

  // Six carriers need three macros, and the derivative's file list defines
  // TXM_THREE_FILTER_MACROS. A generate block would rename the instances of the
  // eight-carrier netlist, so the fourth macro is left out by the define.
`ifndef TXM_THREE_FILTER_MACROS
  txm_sram_512x32 u_filter_ram3 (
    .clk             (filter_clk),
    .port0_enable    (state_port0_enable[3]),
    .port0_write     (state_port0_write[3]),
    .port0_mask      (state_port0_mask[3]),
    .port0_address   (state_port0_address[3]),
    .port0_write_data(state_port0_write_data[3]),
    .port0_read_data (),
    .port1_enable    (state_port1_enable[3]),
    .port1_address   (state_port1_address[3]),
    .port1_read_data (state_port1_read_data[3])
  );
`endif

  // COEFFICIENT MEMORY
  // Configuration writes and filter reads share port 0. They never meet, because a
  // coefficient packet is taken only while every carrier is idle.
  txm_sram_256x32 u_coef_ram (
    .clk             (coef_clk),
    .port0_enable    (coef_write_enable | coef_port0_enable),
    .port0_write     (coef_write_enable),
    .port0_mask      (coef_write_mask),
    .port0_address   (coef_write_enable ? coef_write_address : coef_port0_address),
    .port0_write_data(coef_write_data),
    .port0_read_data (coef_port0_read_data),
    .port1_enable    (coef_port1_enable),
    .port1_address   (coef_port1_address),
    .port1_read_data (coef_port1_read_data)
  );

  // ASSERTIONS
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !(coef_write_enable && (coef_port0_enable || coef_port1_enable)));

  // The define that leaves out the fourth filter-state macro must match the carrier count.
`ifdef TXM_THREE_FILTER_MACROS
  initial filter_macros_match: assert (FILTER_MACROS == 3);
`else
  initial filter_macros_match: assert (FILTER_MACROS == 4);
`endif

endmodule
