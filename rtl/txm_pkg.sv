// Constants and codes shared by the Vanderhoof-TXM units.
package txm_pkg;

  // SIZES
  localparam int CARRIERS_MAX = 8;
  localparam int POINTS = 128;
  localparam int BURST_SAMPLES = 144;
  localparam int TAPS = 432;

  // SCHEDULE
  localparam int SLOT_CYCLES = 3888;
  localparam int LOAD_WINDOW = 160;
  localparam int SYNTHESIS_WINDOW = 464;
  localparam int SWEEP_WINDOW = 88;
  localparam int TRANSFORM_WINDOW = 456;
  localparam int FILTER_WINDOW = 160;
  localparam int ITERATIONS = 3;             // clip-and-filter iterations per slot
  localparam int LOAD_DECISION_DELAY = 96;   // strobe edge to first load decision
  localparam int FIRST_SAMPLE_DELAY = 4000;  // strobe edge to first sample of carrier 0

  // PIPELINE CONTRACTS
  localparam int BUTTERFLY_LOOP = 7;         // read address to write-back
  localparam int SWEEP_LANE_DELAY = 4;       // pass start to lane input of step 0
  localparam int LIMITER_LATENCY_MAX = 16;
  localparam int FILTER_STREAM_DELAY = 4;    // filter start to stream sample 0
  localparam int FILTER_LATENCY = 8;         // stream sample n to output register
  localparam int GRID_READ_LATENCY = 3;      // grid read request to data

  // PASS KINDS
  typedef enum logic [2:0] {
    PASS_NONE      = 3'd0,
    PASS_INVERSE   = 3'd1,
    PASS_FORWARD   = 3'd2,
    PASS_CLIP      = 3'd3,
    PASS_CONSTRAIN = 3'd4,
    PASS_FILTER    = 3'd5
  } pass_kind_t;

  // TONE CLASSES
  localparam logic [1:0] CLASS_DATA = 2'd0;
  localparam logic [1:0] CLASS_PILOT = 2'd1;     // pilot or sync: keeps X0
  localparam logic [1:0] CLASS_RESERVED = 2'd2;
  localparam logic [1:0] CLASS_UNUSED = 2'd3;

  // HEADER DECISIONS
  localparam logic [1:0] DECISION_NONE = 2'd0;
  localparam logic [1:0] DECISION_ACCEPT = 2'd1;
  localparam logic [1:0] DECISION_DROP = 2'd2;

endpackage
