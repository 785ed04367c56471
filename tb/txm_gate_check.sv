`timescale 1ps / 1ps

// EDGES PASSED BY EACH CLOCK GATE
package txm_gate_check_pkg;

`ifdef TXM_SIX_CARRIERS
  localparam int CARRIERS = 6;
`else
  localparam int CARRIERS = 8;
`endif
  localparam int GATES = 9 + CARRIERS;
  localparam int EDGE_LIMIT = 400001;

  string  gate_name [GATES];
  int     gate_count = 0;
  int     gate_overflow = 0;
  longint period_ps = 0;
  bit     passed [GATES][EDGE_LIMIT];

  function automatic longint core_period_ps();
    real period_ns;
    if (period_ps == 0) begin
      period_ns = 12.626;
      void'($value$plusargs("period_ns=%f", period_ns));
      period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    end
    return period_ps;
  endfunction

  // Cleared by hand, since a simulation may start from random values.
  function automatic void clear_passes();
    for (int gate = 0; gate < GATES; gate++) begin
      for (int edge_number = 0; edge_number < EDGE_LIMIT; edge_number++) begin
        passed[gate][edge_number] = 1'b0;
      end
    end
  endfunction

  function automatic int add_gate(string name);
    if (gate_count == GATES) begin
      gate_overflow++;
      return -1;
    end
    gate_name[gate_count] = name;
    gate_count++;
    return gate_count - 1;
  endfunction

  // A gated clock rises with its core edge, so the time gives the edge number.
  function automatic void record_pass(int gate, longint time_ps);
    longint edge_number;
    edge_number = (time_ps + core_period_ps() / 2) / core_period_ps();
    if (gate >= 0 && edge_number >= 0 && edge_number < EDGE_LIMIT) begin
      passed[gate][edge_number] = 1'b1;
    end
  endfunction

endpackage

// Watches one clock-gate cell.
module txm_gate_monitor (
  input wire GCLK
);

  int gate;

  initial begin
    gate = txm_gate_check_pkg::add_gate($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    txm_gate_check_pkg::record_pass(gate, longint'($time));
  end

endmodule

// Judges the edges that each gate passed against the windows of the case.
module txm_gate_judge (
  input logic core_clk
);

  localparam int WINDOW_DEPTH = 65536;
  localparam int UNITS = 16;

  localparam logic [7:0] KIND_CLOSED = 8'd1;
  localparam logic [7:0] KIND_OPEN = 8'd2;
  localparam logic [7:0] KIND_PASSES = 8'd3;
  localparam logic [7:0] KIND_END = 8'd255;

  logic [95:0] windows [0:WINDOW_DEPTH-1];
  string       test_name;
  int          window_count;
  int          last_edge;
  int          gate_unit [txm_gate_check_pkg::GATES];
  int          closed_count;
  int          open_count;
  int          passes_count;
  bit          failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%s", message);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic bit contains(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string unit_name(input int unit);
    case (unit)
      0: return "front end";
      1: return "scheduler";
      2: return "transform";
      3: return "mapper";
      4: return "limiter";
      5: return "filter";
      6: return "coefficient memory";
      default: return $sformatf("settings bank %0d", unit - 8);
    endcase
  endfunction

  // Units by instance name. The flat netlist keeps the names as escaped identifiers.
  function automatic int unit_of(input string name);
    if (contains(name, "u_parser_gate.") || contains(name, "u_config_gate.") || contains(name, "u_slot_grid_gate.")) begin
      return 0;
    end
    if (contains(name, "u_scheduler_gate.")) return 1;
    if (contains(name, "u_transform_gate.")) return 2;
    if (contains(name, "u_mapper_gate.")) return 3;
    if (contains(name, "u_limiter_gate.")) return 4;
    if (contains(name, "u_filter_gate.")) return 5;
    if (contains(name, "u_coef_gate.")) return 6;
    for (int carrier = 0; carrier < txm_gate_check_pkg::CARRIERS; carrier++) begin
      if (contains(name, $sformatf("g_bank[%0d].", carrier)) && contains(name, "u_bank_gate.")) begin
        return 8 + carrier;
      end
    end
    return -1;
  endfunction

  // LOADING
  task automatic load_windows();
    logic [7:0] kind;
    window_count = 0;
    last_edge = -1;
    for (int index = 0; index < WINDOW_DEPTH; index++) begin
      windows[index] = '0;
    end
    $readmemh({"tests/cases/", test_name, ".gates"}, windows);
    while (last_edge < 0 && !failed) begin
      if (window_count == WINDOW_DEPTH || windows[window_count] === '0 || $isunknown(windows[window_count])) begin
        fail($sformatf("tests/cases/%s.gates is missing or has no END record", test_name));
        return;
      end
      kind = windows[window_count][95:88];
      if (kind == KIND_END) begin
        last_edge = int'(windows[window_count][63:32]);
      end else if (kind != KIND_CLOSED && kind != KIND_OPEN && kind != KIND_PASSES) begin
        fail($sformatf("gate window %0d has unknown kind %0d", window_count, kind));
        return;
      end
      window_count++;
    end
    if (last_edge >= txm_gate_check_pkg::EDGE_LIMIT) begin
      fail($sformatf("gate windows end at edge %0d, past the record of passes", last_edge));
    end
  endtask

  // Every gate of the design belongs to a unit, and every unit has its gates.
  task automatic map_gates();
    int expected [UNITS];
    int found [UNITS];
    for (int unit = 0; unit < UNITS; unit++) begin
      expected[unit] = unit == 0 ? 3 : (unit == 7 || unit >= 8 + txm_gate_check_pkg::CARRIERS ? 0 : 1);
      found[unit] = 0;
    end
    if (txm_gate_check_pkg::gate_overflow != 0) begin
      fail($sformatf("more than %0d clock gates in the design", txm_gate_check_pkg::GATES));
      return;
    end
    for (int gate = 0; gate < txm_gate_check_pkg::gate_count; gate++) begin
      gate_unit[gate] = unit_of(txm_gate_check_pkg::gate_name[gate]);
      if (gate_unit[gate] < 0) begin
        fail($sformatf("clock gate %s belongs to no unit", txm_gate_check_pkg::gate_name[gate]));
        return;
      end
      found[gate_unit[gate]]++;
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      if (found[unit] != expected[unit]) begin
        fail($sformatf("%0d clock gates found for the %s, %0d expected", found[unit], unit_name(unit), expected[unit]));
        return;
      end
    end
  endtask

  // JUDGING
  task automatic judge_windows();
    logic [7:0] kind;
    int unit;
    int needed;
    int first;
    int last;
    int count;
    int first_wrong;
    string gate_label;

    closed_count = 0;
    open_count = 0;
    passes_count = 0;
    for (int index = 0; index < window_count && !failed; index++) begin
      kind = windows[index][95:88];
      unit = int'(windows[index][71:64]);
      needed = int'(windows[index][87:72]);
      first = int'(windows[index][63:32]);
      last = int'(windows[index][31:0]);
      if (kind == KIND_END) begin
        continue;
      end
      for (int gate = 0; gate < txm_gate_check_pkg::gate_count && !failed; gate++) begin
        if (gate_unit[gate] != unit) begin
          continue;
        end
        count = 0;
        first_wrong = -1;
        for (int edge_number = first; edge_number <= last; edge_number++) begin
          if (txm_gate_check_pkg::passed[gate][edge_number]) begin
            count++;
            if (kind == KIND_CLOSED && first_wrong < 0) begin
              first_wrong = edge_number;
            end
          end else if (kind == KIND_OPEN && first_wrong < 0) begin
            first_wrong = edge_number;
          end
        end
        gate_label = $sformatf("clock gate %s (%s)", txm_gate_check_pkg::gate_name[gate], unit_name(unit));
        if (kind == KIND_CLOSED && count != 0) begin
          fail($sformatf("%s passes %0d edges from core edge %0d, where its unit is idle from %0d to %0d",
                         gate_label, count, first_wrong, first, last));
          return;
        end
        if (kind == KIND_OPEN && count != last - first + 1) begin
          fail($sformatf("%s stops at core edge %0d, where its unit works from %0d to %0d",
                         gate_label, first_wrong, first, last));
          return;
        end
        if (kind == KIND_PASSES && count < needed) begin
          fail($sformatf("%s passes %0d edges from core edge %0d to %0d, where its unit needs %0d",
                         gate_label, count, first, last, needed));
          return;
        end
      end
      if (kind == KIND_CLOSED) closed_count++;
      if (kind == KIND_OPEN) open_count++;
      if (kind == KIND_PASSES) passes_count++;
    end
  endtask

  // MAIN
  initial begin
    int edge_number;
    txm_gate_check_pkg::clear_passes();
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    if (test_name != "") begin
      load_windows();
      edge_number = 0;
      while (edge_number <= last_edge) begin
        @(posedge core_clk);
        edge_number++;
      end
      #1;
      if (!failed) begin
        map_gates();
      end
      if (!failed) begin
        judge_windows();
      end
      if (!failed) begin
        $display("%0d clock gates held %0d closed, %0d open and %0d counted windows to core edge %0d",
                 txm_gate_check_pkg::gate_count, closed_count, open_count, passes_count, last_edge);
      end
    end
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 txm_gate_monitor gate_monitor (.GCLK(GCLK));
bind vanderhoof_txm_tb txm_gate_judge gate_judge (.core_clk(core_clk));
