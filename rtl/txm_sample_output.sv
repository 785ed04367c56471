// Sample port registers, held at zero between bursts.
module txm_sample_output (
  input  logic        clk,
  input  logic        rst_n,

  // FROM FILTER
  input  logic        result_valid,
  input  logic        result_first,
  input  logic [2:0]  result_carrier,
  input  logic        result_underrun,
  input  logic [31:0] result_sample,    // {I, Q}

  // SAMPLE PORT
  output logic        smp_valid,
  output logic        smp_first,
  output logic        smp_underrun,
  output logic [2:0]  smp_carrier,
  output logic [15:0] smp_i,
  output logic [15:0] smp_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      smp_underrun <= 1'b0;
      smp_carrier <= 3'd0;
      smp_i <= 16'd0;
      smp_q <= 16'd0;
    end else begin
      smp_valid <= result_valid;
      smp_first <= result_valid & result_first;
      smp_underrun <= result_valid & result_underrun;
      smp_carrier <= result_valid ? result_carrier : 3'd0;
      smp_i <= result_valid ? result_sample[31:16] : 16'd0;
      smp_q <= result_valid ? result_sample[15:0] : 16'd0;
    end
  end

endmodule
