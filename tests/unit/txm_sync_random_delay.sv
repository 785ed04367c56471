// Two-flop synchronizer whose input bits arrive after a random delay up to the crossing bound.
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

  localparam int MAX_DELAY_PS = 10000;    // crossing bound of the timing constraints

  logic [WIDTH-1:0] arrived = '0;
  logic [WIDTH-1:0] first_stage;

  // Each transition of each bit draws its own delay, so the bits of one Gray step reach the
  // first flop up to one edge apart, as wire skew and metastability leave them in silicon.
  // The bound keeps two steps of one pointer in order, as the constraints do.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    always @(d[bit_index]) begin
      arrived[bit_index] <= #(1ps * $urandom_range(MAX_DELAY_PS)) d[bit_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= '0;
      q <= '0;
    end else begin
      first_stage <= arrived;
      q <= first_stage;
    end
  end

endmodule
