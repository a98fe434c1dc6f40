// Tile front end: spline weights and multiplier array

module cse_front #(
  parameter int POINTS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic [63:0]           in_data,
  output logic                  out_valid,
  output logic [3:0]            out_cycle,
  output logic [11:0]           out_base,
  output logic [POINTS*32-1:0]  out_contrib,
  output logic                  busy
);

  // Schedule shape
  localparam int CYCLES = 64 / POINTS;
  localparam int ROWS   = POINTS / 4;
  localparam int GROUPS = CYCLES / 4;

  // Event cycles, counted from the in_valid cycle
  localparam int SPLINE_LATENCY = 11;
  localparam int MUL_LATENCY    = 3;
  localparam int WEIGHT_LOAD    = SPLINE_LATENCY;
  localparam int PRODUCT_START  = WEIGHT_LOAD + 1;
  localparam int BUFFER_LOAD    = PRODUCT_START + MUL_LATENCY + CYCLES - 1;
  localparam int Z_START        = BUFFER_LOAD - SPLINE_LATENCY;
  localparam int SPREAD_START   = BUFFER_LOAD + 1;
  localparam int CHARGE_LOAD    = SPREAD_START + MUL_LATENCY - 1;

  // First out_valid, in cycles after in_valid: 29 for POINTS = 8, 37 for POINTS = 4
  localparam int LATENCY        = SPREAD_START + 2 * MUL_LATENCY;
  localparam int OUTPUT_LOAD    = LATENCY - 1;
  localparam int HOLD_STAGES    = (CHARGE_LOAD - 1) / CYCLES;
  localparam int Z_LAST_SHIFT   = BUFFER_LOAD + 3 * GROUPS;
  localparam int TRACK_LENGTH   = (Z_LAST_SHIFT > OUTPUT_LOAD) ? Z_LAST_SHIFT : OUTPUT_LOAD;

  // Particle tracking, bit k set k cycles after in_valid
  logic [TRACK_LENGTH:1] track;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track <= '0;
    end else begin
      track <= {track[TRACK_LENGTH-1:1], in_valid};
    end
  end

  // Output sequence. busy is high from the cycle after in_valid through the
  // particle's last out_valid cycle. in_data is read in the in_valid cycle only.
  logic out_last;
  logic out_valid_next;

  assign out_last       = (out_cycle == 4'(CYCLES - 1));
  assign out_valid_next = track[OUTPUT_LOAD] | (out_valid & ~out_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_cycle <= 4'h0;
      busy      <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      out_cycle <= track[OUTPUT_LOAD] ? 4'h0 : out_cycle + 4'(out_valid);
      busy      <= in_valid | (|track[TRACK_LENGTH-1:1]) | out_valid_next;
    end
  end

  // Hold charge, base and z fraction while the particle moves through.
  // Particles arrive at least CYCLES apart, so stage m is loaded m * CYCLES
  // cycles after in_valid and holds until the next particle overwrites it.
  logic [15:0] charge_hold [HOLD_STAGES+1];
  logic [11:0] base_hold   [HOLD_STAGES+1];
  logic [11:0] z_fraction_hold [2];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      charge_hold[0]     <= in_data[63:48];
      base_hold[0]       <= {in_data[47:44], in_data[31:28], in_data[15:12]};
      z_fraction_hold[0] <= in_data[43:32];
    end
    for (int m = 1; m <= HOLD_STAGES; m++) begin
      if (track[m*CYCLES]) begin
        charge_hold[m] <= charge_hold[m-1];
        base_hold[m]   <= base_hold[m-1];
      end
    end
    if (track[CYCLES]) begin
      z_fraction_hold[1] <= z_fraction_hold[0];
    end
  end

  // Spline units. The z unit starts later so that its weights arrive when
  // the spread starts.
  logic [15:0] weight_x [4];
  logic [15:0] weight_y [4];
  logic [15:0] weight_z [4];

  cse_spline_axis u_spline_x (
    .clk      (clk),
    .start    (in_valid),
    .fraction (in_data[11:0]),
    .weight0  (weight_x[0]),
    .weight1  (weight_x[1]),
    .weight2  (weight_x[2]),
    .weight3  (weight_x[3])
  );

  cse_spline_axis u_spline_y (
    .clk      (clk),
    .start    (in_valid),
    .fraction (in_data[27:16]),
    .weight0  (weight_y[0]),
    .weight1  (weight_y[1]),
    .weight2  (weight_y[2]),
    .weight3  (weight_y[3])
  );

  cse_spline_axis u_spline_z (
    .clk      (clk),
    .start    (track[Z_START]),
    .fraction (z_fraction_hold[1]),
    .weight0  (weight_z[0]),
    .weight1  (weight_z[1]),
    .weight2  (weight_z[2]),
    .weight3  (weight_z[3])
  );

  // Weight operands for the xy products. Step k takes dx = k mod 4 and, on
  // multiplier m, dy = ROWS * (k div 4) + m. The x weights rotate every
  // cycle and the y weights shift every four.
  logic [15:0] x_operand [4];
  logic [15:0] y_operand [ROWS][GROUPS];
  logic        y_shift;

  always_comb begin
    y_shift = 1'b0;
    for (int g = 0; g < GROUPS - 1; g++) begin
      y_shift = y_shift | track[PRODUCT_START + 4*g + 3];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (track[WEIGHT_LOAD]) begin
        x_operand[i] <= weight_x[i];
      end else begin
        x_operand[i] <= x_operand[(i + 1) % 4];
      end
    end
    for (int m = 0; m < ROWS; m++) begin
      for (int e = 0; e < GROUPS; e++) begin
        if (track[WEIGHT_LOAD]) begin
          y_operand[m][e] <= weight_y[ROWS*e + m];
        end else if (y_shift && e < GROUPS - 1) begin
          y_operand[m][e] <= y_operand[m][e+1];
        end
      end
    end
  end

  // xy products
  logic [15:0] xy_product [ROWS];

  for (genvar m = 0; m < ROWS; m++) begin : g_xy
    cse_mul16 #(
      .SIGNED_B (1'b0),
      .WIDTH    (16)
    ) u_mul (
      .clk     (clk),
      .a       (x_operand[0]),
      .b       (y_operand[m][0]),
      .product (xy_product[m])
    );
  end

  // Collect the next particle's xy products. When the last one leaves the
  // multipliers, tap s holds step CYCLES - 1 - s.
  logic [15:0] xy_delay [CYCLES-1][ROWS];
  logic [15:0] xy_tap [CYCLES][ROWS];

  always_ff @(posedge clk) begin
    for (int m = 0; m < ROWS; m++) begin
      xy_delay[0][m] <= xy_product[m];
    end
    for (int s = 1; s < CYCLES - 1; s++) begin
      for (int m = 0; m < ROWS; m++) begin
        xy_delay[s][m] <= xy_delay[s-1][m];
      end
    end
  end

  always_comb begin
    for (int m = 0; m < ROWS; m++) begin
      xy_tap[0][m] = xy_product[m];
    end
    for (int s = 1; s < CYCLES; s++) begin
      for (int m = 0; m < ROWS; m++) begin
        xy_tap[s][m] = xy_delay[s-1][m];
      end
    end
  end

  // Current particle's xy products, one dy group a cycle. Group 0 feeds the
  // multipliers and the groups rotate every cycle.
  logic [15:0] xy_weight [GROUPS][ROWS][4];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < ROWS; m++) begin
        for (int dx = 0; dx < 4; dx++) begin
          if (track[BUFFER_LOAD]) begin
            xy_weight[g][m][dx] <= xy_tap[CYCLES - 1 - (4*g + dx)][m];
          end else begin
            xy_weight[g][m][dx] <= xy_weight[(g + 1) % GROUPS][m][dx];
          end
        end
      end
    end
  end

  // z weights, one dz every GROUPS cycles
  logic [15:0] z_operand [4];
  logic        z_shift;

  always_comb begin
    z_shift = 1'b0;
    for (int i = 1; i < 4; i++) begin
      z_shift = z_shift | track[BUFFER_LOAD + GROUPS*i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (track[BUFFER_LOAD]) begin
        z_operand[i] <= weight_z[i];
      end else if (z_shift && i < 3) begin
        z_operand[i] <= z_operand[i+1];
      end
    end
  end

  // Charge and base for the spread
  logic [15:0] charge;

  always_ff @(posedge clk) begin
    if (track[CHARGE_LOAD]) begin
      charge <= charge_hold[HOLD_STAGES];
    end
    if (track[OUTPUT_LOAD]) begin
      out_base <= base_hold[HOLD_STAGES];
    end
  end

  // Point weights and contributions, point p = 4 j + dx
  for (genvar p = 0; p < POINTS; p++) begin : g_point
    logic [15:0] point_weight;

    cse_mul16 #(
      .SIGNED_B (1'b0),
      .WIDTH    (16)
    ) u_mul_weight (
      .clk     (clk),
      .a       (xy_weight[0][p/4][p%4]),
      .b       (z_operand[0]),
      .product (point_weight)
    );

    cse_mul16 #(
      .SIGNED_B (1'b1),
      .WIDTH    (32)
    ) u_mul_charge (
      .clk     (clk),
      .a       (point_weight),
      .b       (charge),
      .product (out_contrib[32*p +: 32])
    );
  end

endmodule
