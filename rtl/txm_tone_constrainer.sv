// Pre-subtract, post-add and tone class rules around one limiter lane.
module txm_tone_constrainer
  import txm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // FRONT
  input  logic [31:0] sample,          // X
  input  logic [31:0] original,        // X0
  input  logic [1:0]  tone_class,
  output logic [31:0] error,
  output logic [31:0] base,

  // BACK
  input  logic        result_enable,
  input  logic [31:0] limited_error,
  input  logic [31:0] limited_base,
  output logic [31:0] result
);

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end
    if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // PRE-SUBTRACT
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic [31:0]        next_error;
  logic [31:0]        next_base;

  assign difference_i = $signed({sample[31], sample[31:16]}) - $signed({original[31], original[31:16]});
  assign difference_q = $signed({sample[15], sample[15:0]}) - $signed({original[15], original[15:0]});

  // Every class but data adds a fixed word to a zero error, which the lane passes unchanged.
  always_comb begin
    next_error = 32'd0;
    next_base = 32'd0;
    case (tone_class)
      CLASS_DATA: begin
        next_error = {saturate(difference_i), saturate(difference_q)};
        next_base = original;
      end
      CLASS_PILOT: next_base = original;
      CLASS_RESERVED: next_base = sample;
      default: next_base = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    error <= next_error;
    base <= next_base;
  end

  // POST-ADD
  // Each part of the limited error lies between 0 and the error itself, so adding it to X0
  // stays inside 16 bits and needs no saturation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 32'd0;
    end else if (result_enable) begin
      result[31:16] <= limited_base[31:16] + limited_error[31:16];
      result[15:0] <= limited_base[15:0] + limited_error[15:0];
    end
  end

endmodule
