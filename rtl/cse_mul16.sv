// Pipelined 16x16 multiplier

module cse_mul16 #(
  parameter bit SIGNED_B = 1'b0,
  parameter int WIDTH    = 32
) (
  input  logic             clk,
  input  logic [15:0]      a,
  input  logic [15:0]      b,
  output logic [WIDTH-1:0] product
);

  // Round to the upper half, nearest even, when only 16 bits are kept
  localparam bit ROUND = (WIDTH == 16);

  // Baugh-Wooley correction for a signed b, and the rounding half
  localparam logic [31:0] SIGN_OFFSET  = SIGNED_B ? 32'h8000_8000 : 32'h0000_0000;
  localparam logic [31:0] ROUND_OFFSET = ROUND ? 32'h0000_8000 : 32'h0000_0000;
  localparam logic [31:0] OFFSET       = SIGN_OFFSET + ROUND_OFFSET;

  // Bits of the four reduced rows that can be set
  // Outside these ranges every row is 0, except bit 31 of row 2, which is SIGNED_B. The ranges
  // hold for every setting of SIGNED_B and ROUND.
  localparam int ROW_LOW  [4] = '{0, 5, 10, 15};
  localparam int ROW_HIGH [4] = '{29, 24, 30, 31};

  function automatic logic [63:0] compress(
    input logic [31:0] x,
    input logic [31:0] y,
    input logic [31:0] z
  );
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = x ^ y ^ z;
    carry = {(x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Partial products
  logic [31:0] level0 [17];

  always_comb begin
    for (int j = 0; j < 15; j++) begin
      level0[j] = {16'h0000, a & {16{b[j]}}} << j;
    end
    if (SIGNED_B) begin
      level0[15] = {16'h0000, ~(a & {16{b[15]}})} << 15;
    end else begin
      level0[15] = {16'h0000, a & {16{b[15]}}} << 15;
    end
    level0[16] = OFFSET;
  end

  // Reduce 17 rows to 4
  logic [31:0] level1 [12];
  logic [31:0] level2 [8];
  logic [31:0] level3 [6];
  logic [31:0] level4 [4];

  for (genvar g = 0; g < 5; g++) begin : g_level1
    assign {level1[2*g+1], level1[2*g]} = compress(level0[3*g], level0[3*g+1], level0[3*g+2]);
  end
  assign level1[10] = level0[15];
  assign level1[11] = level0[16];

  for (genvar g = 0; g < 4; g++) begin : g_level2
    assign {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
  end

  // Register the live bits of each row
  // The bits of stage1_rows outside a row's range have no flop, because they are constant.
  logic [31:0] stage1_rows [4];

  for (genvar r = 0; r < 4; r++) begin : g_stage1
    always_ff @(posedge clk) begin
      stage1_rows[r][ROW_HIGH[r]:ROW_LOW[r]] <= level4[r][ROW_HIGH[r]:ROW_LOW[r]];
    end
  end

  // Restore the constant bits
  logic [31:0] row [4];

  assign row[0] = {2'b00, stage1_rows[0][29:0]};
  assign row[1] = {7'h00, stage1_rows[1][24:5], 5'h00};
  assign row[2] = {SIGNED_B, stage1_rows[2][30:10], 10'h000};
  assign row[3] = {stage1_rows[3][31:15], 15'h0000};

  // Reduce 4 rows to 2
  logic [31:0] level5 [3];
  logic [31:0] level6 [2];

  assign {level5[1], level5[0]} = compress(row[0], row[1], row[2]);
  assign level5[2] = row[3];
  assign {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);

  // Add the lower half
  logic [15:0] low_sum;
  logic [15:0] low_carry;
  logic        low_carry_out;
  logic        stage2_carry;
  logic [15:0] stage2_high_sum;
  logic [15:0] stage2_high_carry;

  assign low_sum   = level6[0][15:0];
  assign low_carry = level6[1][15:0];

  always_ff @(posedge clk) begin
    stage2_carry      <= low_carry_out;
    stage2_high_sum   <= level6[0][31:16];
    stage2_high_carry <= level6[1][31:16];
  end

  // Fold the carry-in into a carry-save step
  // Only bit 0 has three inputs, so the step is a full adder there and half adders above,
  // ahead of one two-operand add.
  logic [15:0] high_sum;
  logic [15:0] high_carry;
  logic [15:0] high_total;

  assign high_sum   = {stage2_high_sum[15:1] ^ stage2_high_carry[15:1],
                       stage2_high_sum[0] ^ stage2_high_carry[0] ^ stage2_carry};
  assign high_carry = {stage2_high_sum[14:1] & stage2_high_carry[14:1],
                       (stage2_high_sum[0] & stage2_high_carry[0]) |
                       (stage2_high_sum[0] & stage2_carry) |
                       (stage2_high_carry[0] & stage2_carry),
                       1'b0};
  assign high_total = high_sum + high_carry;

  if (ROUND) begin : g_round
    logic stage2_tie;

    // Take only the carry out of the lower half
    assign low_carry_out = (low_carry > ~low_sum);

    // Flag a tie: the low half of product + 2^15 is zero
    // The carry-save pair sums to 0 mod 2^16 exactly when bit i of low_sum ^ low_carry equals
    // bit i-1 of low_sum | low_carry, with 0 below bit 0, so no carry chain is needed. The
    // carry out of bit 15 is not part of the test.
    always_ff @(posedge clk) begin
      stage2_tie <= ((low_sum ^ low_carry) == {low_sum[14:0] | low_carry[14:0], 1'b0});
    end

    // Clear the LSB on a tie to round to even
    always_ff @(posedge clk) begin
      product <= {high_total[15:1], high_total[0] & ~stage2_tie};
    end
  end else begin : g_exact
    logic [16:0] low_total;
    logic [15:0] stage2_low;

    assign low_total     = {1'b0, low_sum} + {1'b0, low_carry};
    assign low_carry_out = low_total[16];

    always_ff @(posedge clk) begin
      stage2_low <= low_total[15:0];
    end

    always_ff @(posedge clk) begin
      product <= {high_total, stage2_low};
    end
  end

endmodule
