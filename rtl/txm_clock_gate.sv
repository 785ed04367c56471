// Clock gate on the kit's scan-enabled latch gate.
module txm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The latch is open while clk is low, so an enable driven in one cycle passes the
  // next rising edge.
  sky130_fd_sc_hd__sdlclkp_4 u_gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
