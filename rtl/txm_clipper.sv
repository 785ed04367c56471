// Clip-pass input selection for one limiter lane.
module txm_clipper
  import txm_pkg::*;
(
  input  logic        kind,            // 0 clip, 1 constrain
  input  logic [31:0] original,
  input  logic [1:0]  tone_class,
  output logic [31:0] selected_original,
  output logic [1:0]  selected_class
);

  // A clip pass runs as a constraint of data tones around a zero grid, which gives limit(x, T)
  // exactly, so the lane needs no second output path.
  assign selected_original = kind ? original : 32'd0;
  assign selected_class = kind ? tone_class : CLASS_DATA;

endmodule
