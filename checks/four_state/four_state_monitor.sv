// Unknown-value monitor of one output

`timescale 1ns / 1ps

// The output is sampled at every falling edge of its clock, 10 ps after open rises and once
// before the reset. Samples taken while open is high must be 0 or 1 in every bit.
module four_state_monitor #(
  parameter string NAME = "output",
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             open,
  input  logic [WIDTH-1:0] value,
  input  logic             finish,
  output logic             failed
);

  realtime window_start = -1.0;
  realtime first_known = -1.0;
  realtime last_unknown = -1.0;
  realtime first_bad = -1.0;
  logic [WIDTH-1:0] bad_bits = '0;
  int samples = 0;
  int unknown = 0;

  initial failed = 1'b1;

  task automatic sample();
    if (finish === 1'b1) begin
      return;
    end
    if ($isunknown(value)) begin
      last_unknown = $realtime;
    end else if (first_known < 0.0) begin
      first_known = $realtime;
    end
    if (open === 1'b1) begin
      if (window_start < 0.0) begin
        window_start = $realtime;
      end
      samples++;
      if ($isunknown(value)) begin
        unknown++;
        if (first_bad < 0.0) begin
          first_bad = $realtime;
        end
        for (int b = 0; b < WIDTH; b++) begin
          if ($isunknown(value[b])) begin
            bad_bits[b] = 1'b1;
          end
        end
      end
    end
  endtask

  always @(negedge clk) begin
    sample();
  end

  // Sample also at the start of the run and just after the window opens
  initial begin
    #0.05;
    sample();
  end

  always @(posedge open) begin
    #0.01;
    sample();
  end

  // Report once at the end of the run
  always @(posedge finish) begin
    string unknown_text;
    string bad_text;
    failed = samples == 0 || unknown != 0;
    unknown_text = last_unknown < 0.0 ? "never unknown" : $sformatf("unknown until %.3f ns", last_unknown);
    bad_text = unknown == 0 ? "" : $sformatf(", first at %.3f ns, bits %b", first_bad, bad_bits);
    $display("output %s result %s: checked from %.3f ns, %0d samples, %0d unknown%s, %s",
             NAME, failed ? "bad" : "ok", window_start, samples, unknown, bad_text, unknown_text);
  end

endmodule
