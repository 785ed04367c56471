module banned_cell (
  input  wire a,
  output wire y,
  output wire z
);
  wire n1;
  sky130_fd_sc_hd__buf_2 u_allowed (.A(a), .X(n1));
  sky130_fd_sc_hd__buf_1 u_banned (.A(n1), .X(y));
  sky130_fd_sc_hd__dlygate4sd3_1 u_delay (.A(n1), .X(z));
endmodule
