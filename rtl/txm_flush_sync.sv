// Flush synchronizer that asserts and releases at edges of its own clock.
module txm_flush_sync (
  input  logic clk,
  input  logic rst_n,                     // reset of this domain
  input  logic other_rst_n,               // reset of the other domain
  output logic flush
);

  logic released;

  always_ff @(posedge clk or negedge other_rst_n) begin
    if (!other_rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // The first stage clears without an edge, so this register takes it before any
  // synchronous logic does, and every flop that the flush drives sees the flush at the
  // same edge. It is the second stage of the release and the only stage of the
  // assertion: a second register would let the other domain's cleared pointer cross
  // before the flush.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= ~released;
    end
  end

endmodule
