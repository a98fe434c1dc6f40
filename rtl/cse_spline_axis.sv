// Cubic B-spline weights of one axis

module cse_spline_axis (
  input  logic        clk,
  input  logic        start,
  input  logic [11:0] fraction,
  output logic [15:0] weight0,
  output logic [15:0] weight1,
  output logic [15:0] weight2,
  output logic [15:0] weight3
);

  // Rounding offset 3 * 2^20 for the outer weights
  localparam logic [36:0] OUTER_OFFSET = 37'h00_0030_0000;

  // (2^38 - 1) / 3 + 2^20 + 2^13, modulo 2^37, for the inner weights.
  // The inner numerator is 3 * (t^3 - 2^13 t^2) + 2^38, so its remainder by 3
  // is always 1 and rounding reduces to adding 2^20 to the quotient. The 2^13
  // completes the two's complement of 2^13 t^2.
  localparam logic [36:0] INNER_OFFSET = 37'd91627025749;

  function automatic logic [47:0] compress_square(
    input logic [23:0] x,
    input logic [23:0] y,
    input logic [23:0] z
  );
    logic [23:0] sum;
    logic [23:0] carry;
    sum   = x ^ y ^ z;
    carry = {(x[22:0] & y[22:0]) | (x[22:0] & z[22:0]) | (y[22:0] & z[22:0]), 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic [73:0] compress_cube(
    input logic [36:0] x,
    input logic [36:0] y,
    input logic [36:0] z
  );
    logic [36:0] sum;
    logic [36:0] carry;
    sum   = x ^ y ^ z;
    carry = {(x[35:0] & y[35:0]) | (x[35:0] & z[35:0]) | (y[35:0] & z[35:0]), 1'b0};
    return {carry, sum};
  endfunction

  // x + y carries out exactly when x > ~y
  function automatic logic carry_out(
    input logic [20:0] x,
    input logic [20:0] y
  );
    return x > ~y;
  endfunction

  // Quotient digits of a nibble divided by 3, remainder in
  function automatic logic [3:0] quotient_nibble(
    input logic [1:0] remainder_in,
    input logic [3:0] dividend
  );
    logic [1:0] remainder;
    logic [1:0] next_remainder;
    logic [3:0] quotient;
    remainder = remainder_in;
    for (int i = 3; i >= 0; i--) begin
      quotient[i]       = remainder[1] | (remainder[0] & dividend[i]);
      next_remainder[1] = (remainder[0] & ~dividend[i]) | (remainder[1] & dividend[i]);
      next_remainder[0] = (~remainder[1] & ~remainder[0] & dividend[i]) | (remainder[1] & ~dividend[i]);
      remainder         = next_remainder;
    end
    return quotient;
  endfunction

  // Remainder after a nibble, taken directly rather than through the digits
  function automatic logic [1:0] residue(
    input logic [1:0] remainder_in,
    input logic [3:0] dividend
  );
    logic [5:0] value;
    value = {remainder_in, dividend};
    return 2'(value % 6'd3);
  endfunction

  // Select u after start, then v = 4096 - u
  logic [11:0] fraction_reg;
  logic [12:0] operand;

  always_ff @(posedge clk) begin
    fraction_reg <= fraction;
    operand      <= start ? {1'b0, fraction} : 13'd4096 - {1'b0, fraction_reg};
  end

  // Square: cross products twice, diagonal once.
  // Rows i and i + 6 do not overlap, so they share a row.
  logic [23:0] square_level0 [7];

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      square_level0[r] = '0;
    end
    for (int i = 0; i < 12; i++) begin
      square_level0[6][2*i] = operand[i];
      for (int j = i + 1; j < 12; j++) begin
        square_level0[i % 6][i + j + 1] = operand[i] & operand[j];
      end
    end
  end

  logic [23:0] square_level1 [5];
  logic [23:0] square_level2 [4];
  logic [23:0] square_level3 [3];

  assign {square_level1[1], square_level1[0]} = compress_square(square_level0[0], square_level0[1], square_level0[2]);
  assign {square_level1[3], square_level1[2]} = compress_square(square_level0[3], square_level0[4], square_level0[5]);
  assign square_level1[4] = square_level0[6];

  assign {square_level2[1], square_level2[0]} = compress_square(square_level1[0], square_level1[1], square_level1[2]);
  assign square_level2[2] = square_level1[3];
  assign square_level2[3] = square_level1[4];

  assign {square_level3[1], square_level3[0]} = compress_square(square_level2[0], square_level2[1], square_level2[2]);
  assign square_level3[2] = square_level2[3];

  // Register only the bits of the square rows that can be set. Row 2 is the
  // diagonal, which is operand_d1 spread to the even bits.
  logic [22:2] square_row0;
  logic [22:7] square_row1;
  logic [12:0] operand_d1;

  always_ff @(posedge clk) begin
    square_row0 <= square_level3[0][22:2];
    square_row1 <= square_level3[1][22:7];
    operand_d1  <= operand;
  end

  logic [23:0] square_rows [3];

  always_comb begin
    square_rows[0] = {1'b0, square_row0, 2'b00};
    square_rows[1] = {1'b0, square_row1, 7'h00};
    square_rows[2] = '0;
    for (int i = 0; i < 12; i++) begin
      square_rows[2][2*i] = operand_d1[i];
    end
  end

  // Finish the square's carry-save form and add its lower half
  logic [23:0] square_level4 [2];
  logic [12:2] square_low_total;

  assign {square_level4[1], square_level4[0]} = compress_square(square_rows[0], square_rows[1], square_rows[2]);
  // Bits 1:0 of the two rows never carry, so the add starts at bit 2
  assign square_low_total = {1'b0, square_level4[0][11:2]} + {1'b0, square_level4[1][11:2]};

  logic [11:2] square_low;
  logic        square_carry;
  logic [10:0] square_high_sum;
  logic [11:0] square_high_carry;
  logic [12:0] operand_d2;

  always_ff @(posedge clk) begin
    square_low        <= square_low_total[11:2];
    square_carry      <= square_low_total[12];
    square_high_sum   <= square_level4[0][22:12];
    square_high_carry <= square_level4[1][23:12];
    operand_d2        <= operand_d1;
  end

  // Add the square's upper half. Bit 1 of a square is always clear and bit 0
  // equals bit 0 of the operand, so neither is registered with the square.
  logic [11:0] square_high;
  logic [23:2] square;
  logic [12:0] operand_d3;

  assign square_high = {1'b0, square_high_sum} + square_high_carry + {11'h000, square_carry};

  always_ff @(posedge clk) begin
    square     <= {square_high, square_low};
    operand_d3 <= operand_d2;
  end

  logic [23:0] square_value;

  assign square_value = {square, 1'b0, operand_d3[0]};

  // Cube partial products. Only t = 4096 sets operand bit 12, and then the
  // other bits and the 24-bit square are zero, so bit 36 alone gives 2^36.
  logic [36:0] cube_level0 [12];

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      cube_level0[j] = {13'h0000, square_value & {24{operand_d3[j]}}} << j;
    end
    cube_level0[0][36] = operand_d3[12];
  end

  // Reduce 12 rows to 4
  logic [36:0] cube_level1 [8];
  logic [36:0] cube_level2 [6];
  logic [36:0] cube_level3 [4];

  for (genvar g = 0; g < 4; g++) begin : g_cube_level1
    assign {cube_level1[2*g+1], cube_level1[2*g]} = compress_cube(cube_level0[3*g], cube_level0[3*g+1], cube_level0[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_cube_level2
    assign {cube_level2[2*g+1], cube_level2[2*g]} = compress_cube(cube_level1[3*g], cube_level1[3*g+1], cube_level1[3*g+2]);
  end
  assign cube_level2[4] = cube_level1[6];
  assign cube_level2[5] = cube_level1[7];

  for (genvar g = 0; g < 2; g++) begin : g_cube_level3
    assign {cube_level3[2*g+1], cube_level3[2*g]} = compress_cube(cube_level2[3*g], cube_level2[3*g+1], cube_level2[3*g+2]);
  end

  // Register only the bits of the cube rows that can be set. The bits left
  // out stay clear for every t from 0 to 4096.
  logic        cube_row0_top;
  logic [31:0] cube_row0;
  logic [29:5] cube_row1;
  logic [34:9] cube_row2;
  logic        cube_row3_top;
  logic [33:10] cube_row3;
  logic [23:2] square_d1;
  logic        square_d1_odd;

  always_ff @(posedge clk) begin
    cube_row0_top <= cube_level3[0][36];
    cube_row0     <= cube_level3[0][31:0];
    cube_row1     <= cube_level3[1][29:5];
    cube_row2     <= cube_level3[2][34:9];
    cube_row3_top <= cube_level3[3][35];
    cube_row3     <= cube_level3[3][33:10];
    square_d1     <= square;
    square_d1_odd <= operand_d3[0];
  end

  logic [36:0] cube_rows [4];

  assign cube_rows[0] = {cube_row0_top, 4'h0, cube_row0};
  assign cube_rows[1] = {7'h00, cube_row1, 5'h00};
  assign cube_rows[2] = {2'b00, cube_row2, 9'h000};
  assign cube_rows[3] = {1'b0, cube_row3_top, 1'b0, cube_row3, 10'h000};

  // Outer numerator: t^3 + 3 * 2^20
  logic [36:0] outer_level1 [4];
  logic [36:0] outer_level2 [3];
  logic [36:0] outer_level3 [2];

  assign {outer_level1[1], outer_level1[0]} = compress_cube(cube_rows[0], cube_rows[1], cube_rows[2]);
  assign outer_level1[2] = cube_rows[3];
  assign outer_level1[3] = OUTER_OFFSET;
  assign {outer_level2[1], outer_level2[0]} = compress_cube(outer_level1[0], outer_level1[1], outer_level1[2]);
  assign outer_level2[2] = outer_level1[3];
  assign {outer_level3[1], outer_level3[0]} = compress_cube(outer_level2[0], outer_level2[1], outer_level2[2]);

  // Inner quotient: t^3 - 2^13 t^2 + offset, modulo 2^37
  logic [36:0] inner_level1 [4];
  logic [36:0] inner_level2 [3];
  logic [36:0] inner_level3 [2];

  assign {inner_level1[1], inner_level1[0]} = compress_cube(cube_rows[0], cube_rows[1], cube_rows[2]);
  assign {inner_level1[3], inner_level1[2]} = compress_cube(cube_rows[3], {~square_d1, 1'b1, ~square_d1_odd, 13'h0000}, INNER_OFFSET);
  assign {inner_level2[1], inner_level2[0]} = compress_cube(inner_level1[0], inner_level1[1], inner_level1[2]);
  assign inner_level2[2] = inner_level1[3];
  assign {inner_level3[1], inner_level3[0]} = compress_cube(inner_level2[0], inner_level2[1], inner_level2[2]);

  // The low bits of the carry rows and the top outer carry bit are never set.
  // Below bit 8 the inner carry row can set only bits 2, 4 and 6.
  logic [36:0] outer_row0;
  logic [35:8] outer_row1;
  logic [36:0] inner_row0;
  logic [36:8] inner_row1;
  logic [2:0]  inner_row1_even;

  always_ff @(posedge clk) begin
    outer_row0      <= outer_level3[0];
    outer_row1      <= outer_level3[1][35:8];
    inner_row0      <= inner_level3[0];
    inner_row1      <= inner_level3[1][36:8];
    inner_row1_even <= {inner_level3[1][6], inner_level3[1][4], inner_level3[1][2]};
  end

  logic [36:0] outer_rows [2];
  logic [36:0] inner_rows [2];

  assign outer_rows[0] = outer_row0;
  assign outer_rows[1] = {1'b0, outer_row1, 8'h00};
  assign inner_rows[0] = inner_row0;
  assign inner_rows[1] = {inner_row1, 1'b0, inner_row1_even[2], 1'b0, inner_row1_even[1], 1'b0, inner_row1_even[0], 2'b00};

  // Carry out of the 21 bits below the weight
  logic        outer_carry;
  logic [15:0] outer_high_sum;
  logic [14:0] outer_high_carry;
  logic        inner_carry;
  logic [15:0] inner_high_sum;
  logic [15:0] inner_high_carry;

  always_ff @(posedge clk) begin
    outer_carry      <= carry_out(outer_rows[0][20:0], outer_rows[1][20:0]);
    outer_high_sum   <= outer_rows[0][36:21];
    outer_high_carry <= outer_rows[1][35:21];
    inner_carry      <= carry_out(inner_rows[0][20:0], inner_rows[1][20:0]);
    inner_high_sum   <= inner_rows[0][36:21];
    inner_high_carry <= inner_rows[1][36:21];
  end

  // Add the upper 16 bits. The inner sum is split into two bytes over this
  // stage and the next, which only delays it, to keep the full carry chain
  // out of one cycle.
  logic [15:0] outer_scaled;
  logic [8:0]  inner_low_sum;
  logic [7:0]  inner_high_byte;

  always_ff @(posedge clk) begin
    outer_scaled    <= outer_high_sum + {1'b0, outer_high_carry} + {15'h0000, outer_carry};
    inner_low_sum   <= {1'b0, inner_high_sum[7:0]} + {1'b0, inner_high_carry[7:0]} + {8'h00, inner_carry};
    inner_high_byte <= inner_high_sum[15:8] + inner_high_carry[15:8];
  end

  // Divide the outer value by 3, upper byte first. No tie can occur: it would
  // need t^3 to have exactly 20 trailing zero bits, and that count is a
  // multiple of 3, so truncating after the offset is exact. The remainder
  // ahead of each nibble is formed directly, so the digit chains are four
  // steps long.
  logic [1:0]  outer_residue3;
  logic [1:0]  outer_residue2;
  logic [1:0]  outer_quotient_top;
  logic [5:0]  outer_quotient_high;
  logic [1:0]  outer_remainder;
  logic [7:0]  outer_low_byte;
  logic [15:0] inner_weight_d1;

  assign outer_residue3 = residue(2'b00, outer_scaled[15:12]);
  assign outer_residue2 = residue(outer_residue3, outer_scaled[11:8]);

  // The quotient is at most 10923, so its two top bits stay clear
  // and the outer weights are kept in 14 bits
  assign outer_quotient_top = 2'(quotient_nibble(2'b00, outer_scaled[15:12]));

  always_ff @(posedge clk) begin
    outer_quotient_high <= {outer_quotient_top, quotient_nibble(outer_residue3, outer_scaled[11:8])};
    outer_remainder     <= outer_residue2;
    outer_low_byte      <= outer_scaled[7:0];
    inner_weight_d1     <= {inner_high_byte + {7'h00, inner_low_sum[8]}, inner_low_sum[7:0]};
  end

  logic [1:0] outer_residue1;

  assign outer_residue1 = residue(outer_remainder, outer_low_byte[7:4]);

  // Hold the u results one cycle so that all four weights line up with v
  logic [13:0] outer_weight;
  logic [15:0] inner_weight_d2;
  logic [13:0] outer_weight_u;
  logic [15:0] inner_weight_u;

  always_ff @(posedge clk) begin
    outer_weight    <= {outer_quotient_high, quotient_nibble(outer_remainder, outer_low_byte[7:4]), quotient_nibble(outer_residue1, outer_low_byte[3:0])};
    inner_weight_d2 <= inner_weight_d1;
    outer_weight_u  <= outer_weight;
    inner_weight_u  <= inner_weight_d2;
  end

  assign weight0 = {2'b00, outer_weight};
  assign weight1 = inner_weight_u;
  assign weight2 = inner_weight_d2;
  assign weight3 = {2'b00, outer_weight_u};

endmodule
