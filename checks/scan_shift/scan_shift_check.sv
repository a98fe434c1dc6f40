// Scan shift checker

`timescale 1ns / 1ps

// The chains' lengths and polarities come from chains.svh, which the chain trace writes for the
// netlist under test. Every chain starts from X, so the first known bit at a scan output marks
// the chain's length, and the rest of the sequence must follow it bit for bit. The checker drives
// the shift clock and ends the run once it has reported.
module scan_shift_check #(
  parameter int PORTS = 4
) (
  output logic             clk,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  `include "chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int c = 0; c < PORTS; c++) begin
      longest = CHAIN_REPORTED[c] > longest ? CHAIN_REPORTED[c] : longest;
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
    end
    return longest;
  endfunction

  // The compared part of every sequence is longer than the longest chain
  localparam int LONGEST = longest_chain();
  localparam int SHIFT = 2 * LONGEST + 64;

  logic pattern [PORTS][SHIFT];
  logic observed [PORTS][SHIFT];

  // Shift clock, 5.0 ns as in the shift mode
  logic shift_clk = 1'b0;
  always #2.5 shift_clk = ~shift_clk;
  assign clk = shift_clk;

  // Every chain draws its own sequence from its own seed
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Shift, sampling and driving before the first rising edge and then half a cycle after each
  initial begin
    logic [31:0] state;
    $timeformat(-9, 1, " ns", 0);
    for (int c = 0; c < PORTS; c++) begin
      state = 32'h9e37_79b9 * (c + 1) + 32'h2545_f491;
      for (int j = 0; j < SHIFT; j++) begin
        state = next_state(state);
        pattern[c][j] = state[16];
      end
    end

    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", PORTS, LONGEST, SHIFT);
    for (int j = 0; j < SHIFT; j++) begin
      for (int c = 0; c < PORTS; c++) begin
        observed[c][j] = scan_out[c];
        scan_in[c] = pattern[c][j];
      end
      if (j % 500 == 0) begin
        $display("scan shift: cycle %0d of %0d at %t", j, SHIFT, $time);
      end
      @(negedge shift_clk);
    end
    report();
    $finish;
  end

  // Compare every scan output with its input sequence delayed by the chain's length
  task automatic report();
    int failures = 0;
    for (int c = 0; c < PORTS; c++) begin
      int found = -1;
      int compared = 0;
      int mismatches = 0;
      int rises = 0;
      int falls = 0;
      logic expected;
      string verdict;
      for (int j = 0; j < SHIFT && found < 0; j++) begin
        if (!$isunknown(observed[c][j])) begin
          found = j;
        end
      end
      if (found >= 0) begin
        for (int j = found; j < SHIFT; j++) begin
          expected = pattern[c][j - found] ^ CHAIN_INVERTED[c];
          compared++;
          if (observed[c][j] !== expected) begin
            mismatches++;
          end
          if (j > found && observed[c][j - 1] === 1'b0 && observed[c][j] === 1'b1) begin
            rises++;
          end
          if (j > found && observed[c][j - 1] === 1'b1 && observed[c][j] === 1'b0) begin
            falls++;
          end
        end
      end
      verdict = "ok";
      if (found < 0) begin
        verdict = "bad (scan output never known)";
      end else if (found != CHAIN_REPORTED[c] || found != CHAIN_LENGTH[c]) begin
        verdict = "bad (length)";
      end else if (mismatches == compared) begin
        verdict = "bad (polarity)";
      end else if (mismatches != 0) begin
        verdict = "bad (sequence)";
      end else if (rises == 0 || falls == 0 || compared <= LONGEST) begin
        verdict = "bad (too few transitions)";
      end
      if (verdict != "ok") begin
        failures++;
      end
      $display("chain %0d length %0d report %0d netlist %0d inverted %0d compared %0d mismatches %0d rises %0d falls %0d result %s",
               c, found, CHAIN_REPORTED[c], CHAIN_LENGTH[c], CHAIN_INVERTED[c], compared, mismatches,
               rises, falls, verdict);
    end
    if (failures == 0) begin
      $display("scan shift: PASS, %0d chains", PORTS);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains", failures, PORTS);
    end
  endtask

endmodule
