// Stream framing: checks packet headers and routes payload words.
module txm_input_parser
  import txm_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,                  // coder reset seen in the core domain, at a clock edge

  // FIFO
  input  logic                         fifo_valid,
  input  logic [31:0]                  fifo_data,
  output logic                         fifo_ready,

  // SLOT GRID
  output logic                         grid_header_valid,
  output logic [2:0]                   grid_header_carrier,
  output logic [5:0]                   grid_header_count,
  output logic [1:0]                   grid_header_burst_type,
  input  logic [1:0]                   grid_header_decision,
  output logic                         grid_word_valid,
  output logic [3:0]                   grid_word_index,
  output logic [31:0]                  grid_word_data,
  output logic                         grid_done,
  output logic                         grid_abort,

  // CONFIGURATION
  input  logic [NUM_CARRIERS-1:0]      pending_valid,
  input  logic [NUM_CARRIERS-1:0][5:0] pending_tag,
  output logic                         config_header_valid,
  output logic [1:0]                   config_header_type,
  output logic [2:0]                   config_header_carrier,
  output logic [5:0]                   config_header_tag,
  output logic                         config_word_valid,
  output logic [8:0]                   config_word_index,
  output logic [15:0]                  config_word_data,
  output logic                         config_word_last
);

  localparam logic [1:0] PACKET_GRID = 2'd0;
  localparam logic [1:0] PACKET_SETTINGS = 2'd1;
  localparam logic [1:0] PACKET_GLOBAL = 2'd2;
  localparam logic [1:0] PACKET_COEFFICIENTS = 2'd3;

  typedef enum logic [1:0] {
    STATE_HEADER,
    STATE_GRID_WAIT,
    STATE_SETTINGS_WAIT,
    STATE_PAYLOAD
  } parser_state_t;

  typedef enum logic [1:0] {
    ROUTE_DISCARD,
    ROUTE_GRID,
    ROUTE_CONFIG
  } route_t;

  // HEADER CHECK
  logic [1:0]  word_type;
  logic [2:0]  word_carrier;
  logic [5:0]  word_count;
  logic [1:0]  word_burst_type;
  logic [10:0] word_length;
  logic [3:0]  word_check;
  logic [10:0] expected_length;
  logic        unused_clear;
  logic        header_ok;

  assign word_type = fifo_data[27:26];
  assign word_carrier = fifo_data[25:23];
  assign word_count = fifo_data[22:17];
  assign word_burst_type = fifo_data[16:15];
  assign word_length = fifo_data[14:4];

  assign word_check = fifo_data[31:28]
                    ^ fifo_data[27:24]
                    ^ fifo_data[23:20]
                    ^ fifo_data[19:16]
                    ^ fifo_data[15:12]
                    ^ fifo_data[11:8]
                    ^ fifo_data[7:4];

  always_comb begin
    case (word_type)
      PACKET_GRID: begin
        expected_length = 11'd12;
        unused_clear = 1'b1;
      end
      PACKET_SETTINGS: begin
        expected_length = 11'd2;
        unused_clear = word_burst_type == 2'd0;
      end
      PACKET_GLOBAL: begin
        expected_length = 11'd4;
        unused_clear = fifo_data[25:15] == 11'd0;
      end
      PACKET_COEFFICIENTS: begin
        expected_length = 11'd432;
        unused_clear = fifo_data[25:15] == 11'd0;
      end
    endcase
  end

  assign header_ok = fifo_data[31]
                   && fifo_data[30:28] == 3'b101
                   && word_check == fifo_data[3:0]
                   && word_length == expected_length
                   && unused_clear;

  // PACKET STATE
  parser_state_t state;
  route_t        route;
  logic [1:0]    packet_type;
  logic [2:0]    packet_carrier;
  logic [5:0]    packet_count;
  logic [1:0]    packet_burst_type;
  logic [8:0]    word_index;
  logic [8:0]    last_index;
  logic          take;
  logic          take_header;
  logic          take_payload;
  logic          payload_last;

  // PENDING BANK CHECK
  // Settings wait at the header while their carrier's pending bank holds another tag.
  // Carriers beyond NUM_CARRIERS never wait, and configuration ignores their packets.
  logic [7:0]      pending_valid_all;
  logic [7:0][5:0] pending_tag_all;
  logic            word_blocked;
  logic            packet_blocked;

  always_comb begin
    pending_valid_all = '0;
    pending_tag_all = '0;
    pending_valid_all[NUM_CARRIERS-1:0] = pending_valid;
    pending_tag_all[NUM_CARRIERS-1:0] = pending_tag;
  end

  // A settings packet whose last word left in the cycle before has not reached its
  // pending bank yet, so the next settings header waits one cycle to see it.
  assign word_blocked = (pending_valid_all[word_carrier] && pending_tag_all[word_carrier] != word_count)
                      || (config_word_last && packet_type == PACKET_SETTINGS);

  assign packet_blocked = pending_valid_all[packet_carrier]
                        && pending_tag_all[packet_carrier] != packet_count;

  assign take = fifo_valid & fifo_ready;
  assign take_header = take && header_ok;
  assign take_payload = take && state == STATE_PAYLOAD && !fifo_data[31];
  assign payload_last = word_index == last_index;

  // Outputs to the slot grid and configuration share the packet fields.
  assign grid_header_carrier = packet_carrier;
  assign grid_header_count = packet_count;
  assign grid_header_burst_type = packet_burst_type;
  assign config_header_type = packet_type;
  assign config_header_carrier = packet_carrier;
  assign config_header_tag = packet_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_HEADER;
      route <= ROUTE_DISCARD;
      fifo_ready <= 1'b0;
      grid_header_valid <= 1'b0;
      config_header_valid <= 1'b0;
      packet_type <= '0;
      packet_carrier <= '0;
      packet_count <= '0;
      packet_burst_type <= '0;
      word_index <= '0;
      last_index <= '0;
    end else if (flush) begin
      state <= STATE_HEADER;
      route <= ROUTE_DISCARD;
      fifo_ready <= 1'b0;
      grid_header_valid <= 1'b0;
      config_header_valid <= 1'b0;
    end else begin
      fifo_ready <= 1'b1;
      config_header_valid <= 1'b0;

      // payload words
      if (take_payload) begin
        word_index <= word_index + 9'd1;
        if (payload_last) begin
          state <= STATE_HEADER;
        end
      end

      // A word with bit 31 set ends any packet in progress, and a valid header starts
      // the next one.
      if (take && fifo_data[31]) begin
        state <= STATE_HEADER;
      end
      if (take_header) begin
        packet_type <= word_type;
        packet_carrier <= word_carrier;
        packet_count <= word_count;
        packet_burst_type <= word_burst_type;
        word_index <= '0;
        last_index <= 9'(expected_length - 11'd1);
        route <= ROUTE_CONFIG;
        if (word_type == PACKET_GRID) begin
          state <= STATE_GRID_WAIT;
          fifo_ready <= 1'b0;
          grid_header_valid <= 1'b1;
        end else if (word_type == PACKET_SETTINGS && word_blocked) begin
          state <= STATE_SETTINGS_WAIT;
          fifo_ready <= 1'b0;
        end else begin
          state <= STATE_PAYLOAD;
          config_header_valid <= 1'b1;
        end
      end

      // waits at the header
      if (state == STATE_GRID_WAIT) begin
        if (grid_header_decision == DECISION_NONE) begin
          fifo_ready <= 1'b0;
        end else begin
          state <= STATE_PAYLOAD;
          grid_header_valid <= 1'b0;
          if (grid_header_decision == DECISION_ACCEPT) begin
            route <= ROUTE_GRID;
          end else begin
            route <= ROUTE_DISCARD;
          end
        end
      end
      if (state == STATE_SETTINGS_WAIT) begin
        if (packet_blocked) begin
          fifo_ready <= 1'b0;
        end else begin
          state <= STATE_PAYLOAD;
          config_header_valid <= 1'b1;
        end
      end
    end
  end

  // PAYLOAD WORDS
  logic        payload_to_grid;
  logic        payload_to_config;
  logic [8:0]  payload_index;
  logic [31:0] payload_data;

  assign payload_to_grid = take_payload && route == ROUTE_GRID;
  assign payload_to_config = take_payload && route == ROUTE_CONFIG;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_word_valid <= 1'b0;
      grid_done <= 1'b0;
      config_word_valid <= 1'b0;
      config_word_last <= 1'b0;
      payload_index <= '0;
      payload_data <= '0;
    end else if (flush) begin
      grid_word_valid <= 1'b0;
      grid_done <= 1'b0;
      config_word_valid <= 1'b0;
      config_word_last <= 1'b0;
    end else begin
      grid_word_valid <= payload_to_grid;
      grid_done <= payload_to_grid && payload_last;
      config_word_valid <= payload_to_config;
      config_word_last <= payload_to_config && payload_last;
      if (take_payload) begin
        payload_index <= word_index;
        payload_data <= fifo_data;
      end
    end
  end

  assign grid_word_index = payload_index[3:0];
  assign grid_word_data = payload_data;
  assign config_word_index = payload_index;
  assign config_word_data = payload_data[15:0];

  // GRID ABORT
  // An accepted grid packet that does not reach its last word is aborted, whether a
  // header or a flush cuts it. A flush can also withdraw a header in the cycle where
  // the slot grid decides, and an accept that arrives after it is answered with an
  // abort too.
  logic grid_open;
  logic grid_withdrawn;

  assign grid_open = (state == STATE_PAYLOAD && route == ROUTE_GRID)
                   || (state == STATE_GRID_WAIT && grid_header_decision == DECISION_ACCEPT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_abort <= 1'b0;
      grid_withdrawn <= 1'b0;
    end else begin
      grid_abort <= (grid_withdrawn && grid_header_decision == DECISION_ACCEPT)
                 || (flush && grid_open)
                 || (!flush && take && fifo_data[31] && state == STATE_PAYLOAD && route == ROUTE_GRID);
      grid_withdrawn <= flush
                     && state == STATE_GRID_WAIT
                     && grid_header_decision == DECISION_NONE;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) take |-> state == STATE_HEADER || state == STATE_PAYLOAD);
  assert property (@(posedge clk) disable iff (!rst_n) grid_word_valid |-> !grid_abort);

endmodule
