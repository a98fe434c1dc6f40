// Status transfer against a mutant of its sending side

module status_equivalence (
  input logic        core_clk,
  input logic        fabric_clk,
  input logic        core_rst_n,
  input logic        fabric_rst_n,
  input logic [2:0]  status,
  input logic [31:0] particles,
  input logic [31:0] dropped,
  input logic [31:0] frames
);

  logic        core_rst_n_sync;
  logic        fabric_rst_n_sync;
  logic        core_alive;
  logic        fabric_alive;
  logic        req [2];
  logic        ack [2];
  logic [98:0] hold [2];
  logic        valid [2];
  logic [98:0] shadow [2];
  logic        live [2];
  logic [98:0] seen [2];

  // Resets and the views of the other side, shared by both copies
  cse_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  cse_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk),
    .rst_n_async (fabric_rst_n),
    .rst_n_sync  (fabric_rst_n_sync)
  );

  cse_sync #(
    .WIDTH (1)
  ) u_core_alive_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n_sync),
    .async_in (core_rst_n_sync),
    .sync_out (core_alive)
  );

  cse_sync #(
    .WIDTH (1)
  ) u_fabric_alive_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n_sync),
    .async_in (fabric_rst_n_sync),
    .sync_out (fabric_alive)
  );

  // Copy 0 as designed
  cse_status_send u_send (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .fabric_alive (fabric_alive),
    .ack          (ack[0]),
    .status       (status),
    .particles    (particles),
    .dropped      (dropped),
    .frames       (frames),
    .req          (req[0]),
    .hold         (hold[0])
  );

  cse_status_receive u_receive (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n_sync),
    .core_alive (core_alive),
    .req        (req[0]),
    .hold       (hold[0]),
    .ack        (ack[0]),
    .valid      (valid[0]),
    .status     (shadow[0][98:96]),
    .particles  (shadow[0][95:64]),
    .dropped    (shadow[0][63:32]),
    .frames     (shadow[0][31:0])
  );

  // Copy 1 with the mutant
  cse_status_send_mutant u_send_mutant (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .fabric_alive (fabric_alive),
    .ack          (ack[1]),
    .status       (status),
    .particles    (particles),
    .dropped      (dropped),
    .frames       (frames),
    .req          (req[1]),
    .hold         (hold[1])
  );

  cse_status_receive u_receive_mutant (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n_sync),
    .core_alive (core_alive),
    .req        (req[1]),
    .hold       (hold[1]),
    .ack        (ack[1]),
    .valid      (valid[1]),
    .status     (shadow[1][98:96]),
    .particles  (shadow[1][95:64]),
    .dropped    (shadow[1][63:32]),
    .frames     (shadow[1][31:0])
  );

  // Mask the shadow as the register slave does
  // The slave reads the status pair only through this mask, so equal masked values give equal
  // reads at every port.
  for (genvar copy = 0; copy < 2; copy++) begin : g_seen
    assign live[copy] = valid[copy] & core_alive;
    assign seen[copy] = live[copy] ? shadow[copy] : 99'd0;
  end

`ifdef FORMAL
  logic core_rose;
  logic fabric_rose;
  logic core_last;
  logic fabric_last;
  logic core_port_last;
  logic fabric_port_last;
  logic core_reset_long;
  logic fabric_reset_long;
  logic core_started;
  logic fabric_started;
  logic primed;

  initial begin
    core_last = 1'b1;
    fabric_last = 1'b1;
    core_port_last = 1'b0;
    fabric_port_last = 1'b0;
    core_started = 1'b0;
    fabric_started = 1'b0;
  end

  assign core_rose = core_clk & ~core_last;
  assign fabric_rose = fabric_clk & ~fabric_last;
  assign primed = core_started & fabric_started;

  // Find the rising edges of the free clocks
  always @($global_clock) begin
    core_last <= core_clk;
    fabric_last <= fabric_clk;
    core_port_last <= core_rst_n;
    fabric_port_last <= fabric_rst_n;
    if (core_rose) begin
      core_started <= 1'b1;
    end
    if (fabric_rose) begin
      fabric_started <= 1'b1;
    end
  end

  // Count the edges in each port reset
  status_equivalence_reset_length u_core_reset_length (
    .port_rst_n  (core_rst_n),
    .core_rose   (core_rose),
    .fabric_rose (fabric_rose),
    .long_enough (core_reset_long)
  );

  status_equivalence_reset_length u_fabric_reset_length (
    .port_rst_n  (fabric_rst_n),
    .core_rose   (core_rose),
    .fabric_rose (fabric_rose),
    .long_enough (fabric_reset_long)
  );

  // Power up in both resets
  always @(*) begin
    if (!primed) begin
      assume (!core_rst_n && !fabric_rst_n);
    end
  end

  // Release a port reset only once it is long enough
  always @(*) begin
    if (core_rst_n && !core_port_last) begin
      assume (core_reset_long);
    end
    if (fabric_rst_n && !fabric_port_last) begin
      assume (fabric_reset_long);
    end
  end

  // Compare what the register slave reads, once each clock has had an edge in the power-up reset
  always @(*) begin
    if (primed) begin
      assert (live[0] == live[1]);
      assert (seen[0] == seen[1]);
    end
  end
`endif

endmodule

// Edges of both clocks in one port reset
// A reset of five periods of the slower clock holds at least four rising edges of each clock,
// and at least three of each clock after the other clock's second edge in the reset, because
// that edge comes no later than two of its periods after the port falls. The proof assumes no
// more than these counts, which also hold for clocks that are not periodic.

module status_equivalence_reset_length (
  input  logic port_rst_n,
  input  logic core_rose,
  input  logic fabric_rose,
  output logic long_enough
);

  logic [2:0] core_edges;
  logic [2:0] fabric_edges;
  logic [1:0] core_edges_late;
  logic [1:0] fabric_edges_late;
  logic       port_low;

  initial begin
    port_low = 1'b0;
    core_edges = 3'd0;
    fabric_edges = 3'd0;
    core_edges_late = 2'd0;
    fabric_edges_late = 2'd0;
  end

  // Count while the port is low, saturating at the assumed minimum
  // An edge in the step in which the port falls is not counted, because the design may take it
  // as the last edge before the reset.
  always @($global_clock) begin
    port_low <= ~port_rst_n;
    if (port_rst_n || !port_low) begin
      core_edges <= 3'd0;
      fabric_edges <= 3'd0;
      core_edges_late <= 2'd0;
      fabric_edges_late <= 2'd0;
    end else begin
      if (core_rose && core_edges != 3'd4) begin
        core_edges <= core_edges + 3'd1;
      end
      if (fabric_rose && fabric_edges != 3'd4) begin
        fabric_edges <= fabric_edges + 3'd1;
      end
      if (core_rose && fabric_edges >= 3'd2 && core_edges_late != 2'd3) begin
        core_edges_late <= core_edges_late + 2'd1;
      end
      if (fabric_rose && core_edges >= 3'd2 && fabric_edges_late != 2'd3) begin
        fabric_edges_late <= fabric_edges_late + 2'd1;
      end
    end
  end

  assign long_enough = core_edges == 3'd4 && fabric_edges == 3'd4
                       && core_edges_late == 2'd3 && fabric_edges_late == 2'd3;

endmodule
