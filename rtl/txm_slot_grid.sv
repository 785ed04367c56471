// Slot-grid ring with the symbol count, header decisions and the mapper read port.
module txm_slot_grid
  import txm_pkg::*;
#(
  parameter int NUM_CARRIERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // PARSER
  input  logic        grid_header_valid,
  input  logic [2:0]  grid_header_carrier,
  input  logic [5:0]  grid_header_count,
  input  logic [1:0]  grid_header_burst_type,
  output logic [1:0]  grid_header_decision,
  input  logic        grid_word_valid,
  input  logic [3:0]  grid_word_index,
  input  logic [31:0] grid_word_data,
  input  logic        grid_done,
  input  logic        grid_abort,

  // SCHEDULER
  input  logic        decision_valid,
  input  logic [2:0]  decision_carrier,
  output logic        status_present,
  output logic [1:0]  status_burst_type,
  input  logic        symbol_release,
  output logic [5:0]  symbol_count,

  // MAPPER
  input  logic        grid_read_valid,
  input  logic [2:0]  grid_read_carrier,
  input  logic [3:0]  grid_read_word,
  output logic [31:0] grid_read_data,

  // RING MEMORY 0
  output logic        ring0_port0_enable,
  output logic        ring0_port0_write,
  output logic [3:0]  ring0_port0_mask,
  output logic [8:0]  ring0_port0_address,
  output logic [31:0] ring0_port0_write_data,
  output logic        ring0_port1_enable,
  output logic [8:0]  ring0_port1_address,
  input  logic [31:0] ring0_port1_read_data,

  // RING MEMORY 1
  output logic        ring1_port0_enable,
  output logic        ring1_port0_write,
  output logic [3:0]  ring1_port0_mask,
  output logic [8:0]  ring1_port0_address,
  output logic [31:0] ring1_port0_write_data,
  output logic        ring1_port1_enable,
  output logic [8:0]  ring1_port1_address,
  input  logic [31:0] ring1_port1_read_data
);

  localparam int POSITIONS = 10;
  localparam int GRID_WORDS = 12;

  // SYMBOL COUNT AND RING BASE
  logic [3:0] base;                        // ring position of symbol_count

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
      base <= '0;
    end else if (symbol_release) begin
      symbol_count <= symbol_count + 6'd1;
      base <= (base == 4'(POSITIONS - 1)) ? 4'd0 : base + 4'd1;
    end
  end

  // LOADS DECIDED FOR THIS SYMBOL
  // A header may name a carrier beyond NUM_CARRIERS, which is never decided.
  logic [NUM_CARRIERS-1:0] decided;
  logic [CARRIERS_MAX-1:0] decided_all;

  assign decided_all = CARRIERS_MAX'(decided);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= '0;
    end else if (symbol_release) begin
      decided <= '0;
    end else if (decision_valid) begin
      decided[decision_carrier] <= 1'b1;
    end
  end

  // HEADER DISTANCE
  // The distance is registered before the decision. A release between the two
  // would make it stale, so it is marked not ready for one cycle after a release
  // and no decision is taken in a release cycle.
  logic [5:0] distance;
  logic       distance_ready;
  logic       decide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
      distance_ready <= 1'b0;
    end else begin
      distance <= grid_header_count - symbol_count;
      distance_ready <= grid_header_valid
                        && !symbol_release
                        && !decide
                        && grid_header_decision == DECISION_NONE;
    end
  end

  // HEADER DECISION
  logic       distance_near;
  logic       distance_late;
  logic       carrier_decided;
  logic       accept;
  logic       drop;
  logic [4:0] position_sum;
  logic [3:0] position;

  always_comb begin
    distance_near = distance < 6'(POSITIONS);
    distance_late = distance[5];
    carrier_decided = decided_all[grid_header_carrier]
                      || (decision_valid && decision_carrier == grid_header_carrier);
    accept = distance_near && !(distance == 6'd0 && carrier_decided);
    drop = distance_late || (distance == 6'd0 && carrier_decided);
    decide = grid_header_valid && distance_ready && !symbol_release && (accept || drop);

    position_sum = {1'b0, base} + {1'b0, distance[3:0]};
    if (position_sum >= 5'(POSITIONS)) begin
      position = 4'(position_sum - 5'(POSITIONS));
    end else begin
      position = position_sum[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_header_decision <= DECISION_NONE;
    end else if (decide) begin
      grid_header_decision <= accept ? DECISION_ACCEPT : DECISION_DROP;
    end else begin
      grid_header_decision <= DECISION_NONE;
    end
  end

  // PACKET IN FLIGHT
  // A packet whose ring position is released before its last word is stale: its
  // words are not written and its done pulse sets no present mark.
  logic       target_active;
  logic [3:0] target_position;
  logic [2:0] target_carrier;
  logic [1:0] target_burst_type;
  logic [9:2] target_entry;                // first ring entry of the target, a multiple of 4
  logic       target_released;
  logic       accepted;

  assign accepted = decide && accept;
  assign target_released = symbol_release && target_position == base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_active <= 1'b0;
      target_position <= '0;
      target_carrier <= '0;
      target_burst_type <= '0;
    end else if (accepted) begin
      target_active <= 1'b1;
      target_position <= position;
      target_carrier <= grid_header_carrier;
      target_burst_type <= grid_header_burst_type;
    end else if (grid_done || grid_abort || target_released) begin
      target_active <= 1'b0;
    end
  end

  // The parser sees the accept one cycle after it is registered, so the entry
  // computed here is ready before its first word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_entry <= '0;
    end else begin
      target_entry <= 8'({target_position, target_carrier}) * 8'(GRID_WORDS / 4);
    end
  end

  // PRESENT MARKS AND BURST TYPES
  // A grid of a carrier beyond NUM_CARRIERS is written to the ring but never marked.
  logic [NUM_CARRIERS-1:0] present [POSITIONS];
  logic [1:0]              burst_type [POSITIONS][NUM_CARRIERS];
  logic                    completed;

  assign completed = grid_done && target_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int ring_position = 0; ring_position < POSITIONS; ring_position++) begin
        present[ring_position] <= '0;
      end
    end else begin
      for (int ring_position = 0; ring_position < POSITIONS; ring_position++) begin
        for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
          if (symbol_release && base == 4'(ring_position)) begin
            present[ring_position][carrier] <= 1'b0;
          end else if (accepted && position == 4'(ring_position) && grid_header_carrier == 3'(carrier)) begin
            present[ring_position][carrier] <= 1'b0;
          end else if (completed && target_position == 4'(ring_position) && target_carrier == 3'(carrier)) begin
            present[ring_position][carrier] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ring_position = 0; ring_position < POSITIONS; ring_position++) begin
      for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
        if (completed && target_position == 4'(ring_position) && target_carrier == 3'(carrier)) begin
          burst_type[ring_position][carrier] <= target_burst_type;
        end
      end
    end
  end

  // STATUS ANSWER
  logic [NUM_CARRIERS-1:0] base_present;
  logic [1:0]              base_burst_type [NUM_CARRIERS];

  always_comb begin
    base_present = '0;
    for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
      base_burst_type[carrier] = '0;
    end
    for (int ring_position = 0; ring_position < POSITIONS; ring_position++) begin
      if (base == 4'(ring_position)) begin
        base_present = present[ring_position];
        for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
          base_burst_type[carrier] = burst_type[ring_position][carrier];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_present <= 1'b0;
      status_burst_type <= '0;
    end else if (decision_valid) begin
      status_present <= base_present[decision_carrier];
      status_burst_type <= base_present[decision_carrier] ? base_burst_type[decision_carrier] : 2'd0;
    end
  end

  // GRID WRITES
  logic [9:0]  write_entry;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  assign write_entry = {target_entry, 2'b00} + 10'(grid_word_index);
  assign write_enable = grid_word_valid && target_active && !target_released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring0_port0_enable <= 1'b0;
      ring1_port0_enable <= 1'b0;
      write_address <= '0;
    end else begin
      ring0_port0_enable <= write_enable && !write_entry[9];
      ring1_port0_enable <= write_enable && write_entry[9];
      write_address <= write_entry[8:0];
    end
  end

  always_ff @(posedge clk) begin
    write_data <= grid_word_data;
  end

  assign ring0_port0_write = 1'b1;
  assign ring1_port0_write = 1'b1;
  assign ring0_port0_mask = 4'hf;
  assign ring1_port0_mask = 4'hf;
  assign ring0_port0_address = write_address;
  assign ring1_port0_address = write_address;
  assign ring0_port0_write_data = write_data;
  assign ring1_port0_write_data = write_data;

  // MAPPER READS
  // Read data comes from the wrapper registers through one select level, so it
  // is valid GRID_READ_LATENCY cycles after the request.
  logic [9:0] read_entry;
  logic [8:0] read_address;
  logic [2:0] read_select;                 // memory 1 selected, one bit per cycle of latency

  assign read_entry = 10'({base, grid_read_carrier}) * 10'(GRID_WORDS) + 10'(grid_read_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring0_port1_enable <= 1'b0;
      ring1_port1_enable <= 1'b0;
      read_address <= '0;
      read_select <= '0;
    end else begin
      ring0_port1_enable <= grid_read_valid && !read_entry[9];
      ring1_port1_enable <= grid_read_valid && read_entry[9];
      read_address <= read_entry[8:0];
      read_select <= {read_select[1:0], read_entry[9]};
    end
  end

  assign ring0_port1_address = read_address;
  assign ring1_port1_address = read_address;
  assign grid_read_data = read_select[2] ? ring1_port1_read_data : ring0_port1_read_data;

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n && grid_read_valid) begin
      read_of_present_grid: assert (decided[grid_read_carrier] && base_present[grid_read_carrier]);
    end
    if (rst_n && ring0_port0_enable && ring0_port1_enable) begin
      ring0_ports_apart: assert (ring0_port0_address != ring0_port1_address);
    end
    if (rst_n && ring1_port0_enable && ring1_port1_enable) begin
      ring1_ports_apart: assert (ring1_port0_address != ring1_port1_address);
    end
  end

endmodule
