// Unit check of the limiter lanes against vectors from a transcription of limit().
module limiter_tb;
  import txm_pkg::*;

  localparam int LATENCY = 12;
  localparam int RECORDS_MAX = 65536;
  localparam logic [3:0] END_MARK = 4'h8;
  localparam int REPORT_MAX = 20;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // VECTORS
  logic [255:0] records [RECORDS_MAX];
  logic [255:0] stimulus;
  string        vector_file;
  int           record_count;
  int           cycle;
  logic         running;

  function automatic logic [107:0] lane_field(input logic [255:0] value, input int lane);
    return lane == 0 ? value[219:112] : value[111:4];
  endfunction

  // DUT
  logic [107:0] field0;
  logic [107:0] field1;
  logic        clip_input;
  logic        lane_valid;
  logic        lane_kind;
  logic [6:0]  lane_index0;
  logic [31:0] lane_data0;
  logic [6:0]  lane_index1;
  logic [31:0] lane_data1;
  logic [31:0] x0_data0;
  logic [1:0]  x0_class0;
  logic [31:0] x0_data1;
  logic [1:0]  x0_class1;
  logic [15:0] slot_clip_threshold;
  logic [15:0] slot_radius;
  logic        limited_valid;
  logic [6:0]  limited_index0;
  logic [31:0] limited_data0;
  logic [6:0]  limited_index1;
  logic [31:0] limited_data1;

  assign lane_valid = stimulus[252];
  assign lane_kind = stimulus[253];
  assign slot_clip_threshold = stimulus[251:236];
  assign slot_radius = stimulus[235:220];
  assign field0 = lane_field(stimulus, 0);
  assign field1 = lane_field(stimulus, 1);
  assign lane_index0 = field0[106:100];
  assign lane_data0 = field0[99:68];
  assign lane_index1 = field1[106:100];
  assign lane_data1 = field1[99:68];

  // X0 and the class are unknown in a clip pass, which must not matter.
  assign clip_input = lane_valid && !lane_kind;
  assign x0_data0 = clip_input ? 'x : field0[67:36];
  assign x0_class0 = clip_input ? 'x : field0[33:32];
  assign x0_data1 = clip_input ? 'x : field1[67:36];
  assign x0_class1 = clip_input ? 'x : field1[33:32];

  txm_limiter dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lane_valid          (lane_valid),
    .lane_kind           (lane_kind),
    .lane_index0         (lane_index0),
    .lane_data0          (lane_data0),
    .lane_index1         (lane_index1),
    .lane_data1          (lane_data1),
    .x0_data0            (x0_data0),
    .x0_class0           (x0_class0),
    .x0_data1            (x0_data1),
    .x0_class1           (x0_class1),
    .slot_clip_threshold (slot_clip_threshold),
    .slot_radius         (slot_radius),
    .limited_valid       (limited_valid),
    .limited_index0      (limited_index0),
    .limited_data0       (limited_data0),
    .limited_index1      (limited_index1),
    .limited_data1       (limited_data1)
  );

  // STIMULUS
  always_ff @(posedge clk) begin
    if (running && cycle < record_count) begin
      stimulus <= records[cycle];
    end else begin
      stimulus <= 256'd0;
    end
  end

  // CHECKS
  int passed;
  int failed;
  int reports;

  task automatic report(input string message);
    failed++;
    if (reports < REPORT_MAX) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
    reports++;
  endtask

  task automatic check_lane(input logic [255:0] source, input int lane, input logic [6:0] index,
                            input logic [31:0] data);
    logic [107:0] field;
    field = lane_field(source, lane);
    if (index === field[106:100] && data === field[31:0]) begin
      passed++;
    end else begin
      report($sformatf("lane %0d kind %0d class %0d x %08h x0 %08h threshold %0d radius %0d: index %0d data %08h, expected index %0d data %08h",
                       lane, source[253], field[33:32], field[99:68], field[67:36], source[251:236],
                       source[235:220], index, data, field[106:100], field[31:0]));
    end
  endtask

  // At edge n the outputs hold what was loaded at edge n-1, which belongs to the record
  // applied LATENCY cycles before.
  always @(posedge clk) begin
    int           source_cycle;
    logic [255:0] source;
    logic         expected_valid;
    if (running) begin
      source_cycle = cycle - 1 - LATENCY;
      source = 256'd0;
      if (source_cycle >= 0 && source_cycle < record_count) begin
        source = records[source_cycle];
      end
      expected_valid = source[252];
      if (limited_valid !== expected_valid) begin
        report($sformatf("limited_valid %b, expected %b", limited_valid, expected_valid));
      end else if (expected_valid) begin
        check_lane(source, 0, limited_index0, limited_data0);
        check_lane(source, 1, limited_index1, limited_data1);
      end
      cycle <= cycle + 1;
    end
  end

  // RUN
  initial begin
    running = 1'b0;
    cycle = 0;
    passed = 0;
    failed = 0;
    reports = 0;
    if (LATENCY > LIMITER_LATENCY_MAX) begin
      $fatal(1, "latency %0d over the limit of %0d", LATENCY, LIMITER_LATENCY_MAX);
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    for (int index = 0; index < RECORDS_MAX; index++) begin
      records[index] = {END_MARK, 252'd0};
    end
    $readmemh(vector_file, records);
    record_count = 0;
    while (record_count < RECORDS_MAX && records[record_count][255:252] != END_MARK) begin
      record_count++;
    end
    if (record_count == 0 || record_count == RECORDS_MAX) begin
      $fatal(1, "vector file %s holds no records or no end mark", vector_file);
    end

    repeat (3) @(posedge clk);
    #1;
    if (limited_valid !== 1'b0 || limited_index0 !== 7'd0 || limited_data0 !== 32'd0
        || limited_index1 !== 7'd0 || limited_data1 !== 32'd0) begin
      report("outputs not zero in reset");
    end
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    running = 1'b1;

    wait (cycle == record_count + LATENCY + 2);
    @(posedge clk);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $error("limiter unit check failed");
    end
    $finish;
  end

endmodule
