`timescale 1ps / 1ps

// COPIES INTO THE ACTIVE BANKS
package txm_level_bank_pkg;

  int unsigned copies [8];

endpackage

// Counts each carrier's copies of its pending settings into its active bank.
module txm_level_bank_copies (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] takes_pending
);

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int carrier = 0; carrier < 8; carrier++) begin
        if (takes_pending[carrier] === 1'b1) begin
          txm_level_bank_pkg::copies[carrier]++;
        end
      end
    end
  end

endmodule

// The filter takes a pass's level once, at its level register's load, and the level
// register's load enable is only safe because the carrier's active bank cannot change from
// that load to the end of the pass. A copy into that bank in the window fails the run.
module txm_level_pass_check (
  input logic       clk,
  input logic       rst_n,
  input logic       level_load,
  input logic       busy,
  input logic [2:0] level_carrier,
  input logic [7:0] carrier_level,
  input logic [7:0] pass_level
);

  bit          in_pass = 1'b0;
  logic [2:0]  pass_carrier;
  int unsigned copies_at_load;
  int          passes = 0;

  task automatic fail(input string message);
    $error("level bank check: %s", message);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    $display("level bank check in %m");
  end

  always @(negedge rst_n) begin
    in_pass = 1'b0;
  end

  // Sampled between edges, after the copies of the edge before have been counted.
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      in_pass = 1'b0;
    end else if (level_load === 1'b1) begin
      in_pass = 1'b1;
      pass_carrier = level_carrier;
      copies_at_load = txm_level_bank_pkg::copies[level_carrier];
      passes++;
    end else if (in_pass) begin
      if (txm_level_bank_pkg::copies[pass_carrier] != copies_at_load) begin
        fail($sformatf("the active bank of carrier %0d was copied during its own filter pass %0d",
                       pass_carrier, passes));
      end else if (carrier_level !== pass_level) begin
        fail($sformatf("the level of carrier %0d changed from %0d to %0d during its own filter pass %0d",
                       pass_carrier, pass_level, carrier_level, passes));
      end
      if (busy !== 1'b1) begin
        in_pass = 1'b0;
      end
    end
  end

endmodule

bind txm_config txm_level_bank_copies level_bank_copies (
  .clk          (clk),
  .rst_n        (rst_n),
  .takes_pending(bank_takes_pending)
);

bind txm_polyphase_filter txm_level_pass_check level_pass_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .level_load   (issue_delay[0]),
  .busy         (busy),
  .level_carrier(level_carrier),
  .carrier_level(carrier_level),
  .pass_level   (pass_level)
);
