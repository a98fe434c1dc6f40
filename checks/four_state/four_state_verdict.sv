// Four-state verdict of a testbench

`timescale 1ns / 1ps

// Runs for CYCLES rising edges of clk after ready, then raises finish, counts the monitors that
// failed and ends the run. A run that hangs is stopped at 1000 ns.
module four_state_verdict #(
  parameter int OUTPUTS = 4,
  parameter int CYCLES = 100
) (
  input  logic               clk,
  input  logic               ready,
  input  logic [OUTPUTS-1:0] failed,
  output logic               finish
);

  logic finished = 1'b0;
  assign finish = finished;

  // End the run and collect the verdicts
  initial begin
    int failures;
    wait (ready);
    repeat (CYCLES) @(posedge clk);
    @(negedge clk);
    #0.01;
    finished = 1'b1;
    #0.01;
    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      failures += failed[i] !== 1'b0;
    end
    if (failures == 0) begin
      $display("four-state: PASS, %0d outputs known after reset", OUTPUTS);
    end else begin
      $error("four-state: FAIL, %0d of %0d outputs unknown after reset", failures, OUTPUTS);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1000;
    $error("four-state: FAIL, time-out at %t", $realtime);
    $finish;
  end

endmodule
