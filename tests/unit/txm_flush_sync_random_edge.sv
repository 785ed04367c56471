// Flush synchronizer whose flops take the other reset's assertion and release at one of two edges at random.
module txm_flush_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic other_rst_n,
  output logic flush
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SKEW_BOUND = 10ns;    // crossing bound of the timing constraints

  logic    released;
  logic    release_late = 1'b0;
  logic    assert_late = 1'b0;
  realtime released_at = -1ns;
  realtime asserted_at = -1ns;
  realtime last_edge = 0ns;

  always @(posedge other_rst_n) begin
    released_at = $realtime;
    release_late = 1'($urandom % 2);
  end

  // The first stage clears without an edge, so its output falls between edges.
  always @(negedge released) begin
    asserted_at = $realtime;
    assert_late = 1'($urandom % 2);
  end

  always @(posedge clk) begin
    last_edge <= $realtime;
  end

  // RELEASE
  always_ff @(posedge clk or negedge other_rst_n) begin
    if (!other_rst_n) begin
      released <= 1'b0;
    end else if (!(release_late && released_at > last_edge && $realtime - released_at < SKEW_BOUND)) begin
      released <= 1'b1;
    end
  end

  // ASSERTION
  // A late flop still holds the value from before the first stage cleared, which is no flush.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else if (assert_late && asserted_at > last_edge && $realtime - asserted_at < SKEW_BOUND) begin
      flush <= 1'b0;
    end else begin
      flush <= ~released;
    end
  end

endmodule
