// Vanderhoof-TXM transmit modulator for six TEDS carriers.
module vanderhoof_txm6 (
  input  logic        core_clk,
  input  logic        coder_clk,
  input  logic        core_rst_n,
  input  logic        coder_rst_n,

  input  logic        cin_valid,
  input  logic [31:0] cin_data,
  output logic        cin_ready,

  input  logic        sym_strobe,

  output logic        smp_valid,
  output logic        smp_first,
  output logic        smp_underrun,
  output logic [2:0]  smp_carrier,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  vanderhoof_txm #(
    .NUM_CARRIERS(6)
  ) u_core (
    .core_clk    (core_clk),
    .coder_clk   (coder_clk),
    .core_rst_n  (core_rst_n),
    .coder_rst_n (coder_rst_n),
    .cin_valid   (cin_valid),
    .cin_data    (cin_data),
    .cin_ready   (cin_ready),
    .sym_strobe  (sym_strobe),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_underrun(smp_underrun),
    .smp_carrier (smp_carrier),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
