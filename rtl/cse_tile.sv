// Charge-spreading tile

module cse_tile #(
  parameter int POINTS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Particle port. particle_ready is a register. It falls in the cycle after an accepted
  // transfer and is high again 64 / POINTS cycles after that transfer, so a steady valid is
  // accepted exactly once every 64 / POINTS cycles. It is low from the cycle after core_rst_n
  // is first sampled low, and it rises in the second cycle after core_rst_n is first high.
  input  logic         particle_valid,
  output logic         particle_ready,
  input  logic [63:0]  particle_data,

  // Idle is a register. It is low in the cycle after a particle is accepted at this port and
  // stays low until every bank write of the tile's particles is done. It rises two cycles after
  // the last cycle with bank_wr_en high. It is low in reset and rises in the second cycle after
  // core_rst_n is first high.
  output logic         idle,

  // scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  // spare pins for changes in metal, unread and tied low in the base
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   spare_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   spare_out,

  // bank ports, bank b at bits [7b+6:7b], [64b+63:64b] and [32b+31:32b]
  output logic [7:0]   bank_rd_en,
  output logic [55:0]  bank_rd_addr,
  input  logic [511:0] bank_rd_data,
  output logic [7:0]   bank_wr_en,
  output logic [55:0]  bank_wr_addr,
  output logic [255:0] bank_wr_data,
  output logic [7:0]   bank_wr_half
);

  localparam int INTERVAL = 64 / POINTS;

  logic                 reset_n;
  logic                 handshake_reset_n;

  logic                 accept;
  logic [3:0]           gap_count;
  logic                 in_valid;
  logic [63:0]          in_data;

  logic                 front_clk;
  logic                 front_enable;
  logic                 front_valid;
  logic [3:0]           front_cycle;
  logic [11:0]          front_base;
  logic [POINTS*32-1:0] front_contrib;
  logic                 front_busy;

  logic                 lane_clk;
  logic                 lane_enable;
  logic [7:0]           point_valid;
  logic [55:0]          point_addr;
  logic [7:0]           point_half;
  logic [255:0]         point_contrib;
  logic [7:0]           lane_pending;
  logic [7:0]           lane_active;

  // Stage the reset locally for fanout
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Pace the particle handshake. It also clears on the port reset, so ready is low in every
  // cycle in which the local stage holds the tile in reset.
  assign accept            = particle_valid & particle_ready;
  assign handshake_reset_n = core_rst_n & reset_n;

  always_ff @(posedge core_clk) begin
    if (!handshake_reset_n) begin
      particle_ready <= 1'b0;
      gap_count      <= '0;
      in_valid       <= 1'b0;
    end else begin
      in_valid <= accept;
      if (accept) begin
        particle_ready <= 1'b0;
        gap_count      <= 4'(INTERVAL - 2);
      end else if (gap_count != '0) begin
        gap_count <= gap_count - 4'd1;
      end else begin
        particle_ready <= 1'b1;
      end
    end
  end

  // Load the input register while ready, so it holds until ready rises again
  always_ff @(posedge core_clk) begin
    if (particle_ready) begin
      in_data <= particle_data;
    end
  end

  // Gate the spline and multiplier pipeline
  assign front_enable = in_valid | front_busy | front_valid | !reset_n;

  cse_clock_gate u_front_gate (
    .clk         (core_clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  cse_front #(
    .POINTS (POINTS)
  ) u_front (
    .clk         (front_clk),
    .rst_n       (reset_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .out_valid   (front_valid),
    .out_cycle   (front_cycle),
    .out_base    (front_base),
    .out_contrib (front_contrib),
    .busy        (front_busy)
  );

  // Gate the rotator and lanes. The clock runs on until the bypass history is empty, because an
  // entry frozen by the gate would still match reads after it opens again.
  assign lane_enable = front_valid | (|point_valid) | (|lane_active) | !reset_n;

  cse_clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  cse_rotator #(
    .POINTS (POINTS)
  ) u_rotator (
    .clk         (lane_clk),
    .rst_n       (reset_n),
    .in_valid    (front_valid),
    .in_cycle    (front_cycle),
    .in_base     (front_base),
    .in_contrib  (front_contrib),
    .out_valid   (point_valid),
    .out_addr    (point_addr),
    .out_half    (point_half),
    .out_contrib (point_contrib)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_lane
    cse_lane u_lane (
      .clk        (lane_clk),
      .rst_n      (reset_n),
      .in_valid   (point_valid[bank]),
      .in_addr    (point_addr[7*bank +: 7]),
      .in_half    (point_half[bank]),
      .in_contrib (point_contrib[32*bank +: 32]),
      .rd_en      (bank_rd_en[bank]),
      .rd_addr    (bank_rd_addr[7*bank +: 7]),
      .rd_data    (bank_rd_data[64*bank +: 64]),
      .wr_en      (bank_wr_en[bank]),
      .wr_addr    (bank_wr_addr[7*bank +: 7]),
      .wr_data    (bank_wr_data[32*bank +: 32]),
      .wr_half    (bank_wr_half[bank]),
      .pending    (lane_pending[bank]),
      .active     (lane_active[bank])
    );
  end

  // Register idle from every stage that can hold a particle or a pending write
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(accept | in_valid | front_busy | front_valid | (|point_valid) | (|lane_pending));
    end
  end

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = 4'b0000;

  // Tie the spare outputs
  assign spare_out = 2'b00;

endmodule
