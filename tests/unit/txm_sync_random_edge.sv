// Two-flop synchronizer whose first flop takes each input transition at one of two edges at random.
module txm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SKEW_BOUND = 10ns;    // crossing bound of the timing constraints

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] seen = '0;
  logic [WIDTH-1:0] previous = '0;
  logic [WIDTH-1:0] late = '0;
  realtime          changed_at [WIDTH];
  realtime          last_edge = 0ns;

  // TRANSITIONS
  // A transition that lands within the bound before an edge is taken there or at the next
  // edge, drawn per bit. Older transitions have settled. The bound keeps two steps of one
  // Gray pointer apart, as the constraints do, so a reset's jump is the only multi-bit change.
  always @(d) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (d[bit_index] !== seen[bit_index]) begin
        previous[bit_index] = seen[bit_index];
        changed_at[bit_index] = $realtime;
        late[bit_index] = 1'($urandom % 2);
      end
    end
    seen = d;
  end

  always @(posedge clk) begin
    last_edge <= $realtime;
  end

  // STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= '0;
      q <= '0;
    end else begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (late[bit_index] && changed_at[bit_index] > last_edge
            && $realtime - changed_at[bit_index] < SKEW_BOUND) begin
          first_stage[bit_index] <= previous[bit_index];
        end else begin
          first_stage[bit_index] <= d[bit_index];
        end
      end
      q <= first_stage;
    end
  end

endmodule
