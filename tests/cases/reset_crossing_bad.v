module reset_crossing_bad (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q,
  output wire p
);
  wire one;
  wire first;
  wire second;
  wire clear_n;
  wire mixed;
  sky130_fd_sc_hd__conb_1 u_tie (.HI(one));
  sky130_fd_sc_hd__dfrtp_1 \u_reset_sync.first_stage  (.CLK(clk), .D(one), .RESET_B(rst_n), .Q(first));
  sky130_fd_sc_hd__dfrtp_1 \u_reset_sync.second_stage  (.CLK(clk), .D(first), .RESET_B(rst_n), .Q(second));
  sky130_fd_sc_hd__buf_2 u_reset_buffer (.A(second), .X(clear_n));
  sky130_fd_sc_hd__dfrtp_1 u_cleared (.CLK(clk), .D(d), .RESET_B(clear_n), .Q(q));
  sky130_fd_sc_hd__and2_1 u_mix (.A(d), .B(second), .X(mixed));
  sky130_fd_sc_hd__dfxtp_1 u_taken (.CLK(clk), .D(mixed), .Q(p));
endmodule
