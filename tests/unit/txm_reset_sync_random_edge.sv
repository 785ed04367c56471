// Reset synchronizer whose first flop takes the release at one of two edges at random.
module txm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SKEW_BOUND = 10ns;    // crossing bound of the timing constraints

  logic    first_stage;
  logic    second_stage;
  logic    release_late = 1'b0;
  realtime released_at = -1ns;
  realtime last_edge = 0ns;

  always @(posedge rst_n_in) begin
    released_at = $realtime;
    release_late = 1'($urandom % 2);
  end

  always @(posedge clk) begin
    last_edge <= $realtime;
  end

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      if (!(release_late && released_at > last_edge && $realtime - released_at < SKEW_BOUND)) begin
        first_stage <= 1'b1;
      end
      second_stage <= first_stage;
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
