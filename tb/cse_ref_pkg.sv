// Reference model of the grid

package cse_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILES = 8;
  localparam int BEATS = 4096;
  localparam logic [23:0] ID_CODE = 24'h43_5345;
  localparam logic [3:0] BASE_REVISION = 4'h1;
  localparam logic [3:0] METAL_REVISION = 4'h1;
  localparam logic [63:0] FNV_OFFSET = 64'hCBF2_9CE4_8422_2325;
  localparam logic [63:0] FNV_PRIME = 64'h0000_0100_0000_01B3;

  typedef logic [15:0] weights_t [4];

  // expected accumulators [tile][x][y][z]
  logic [31:0] grid [TILES][16][16][8];
  logic [31:0] particles;
  logic [31:0] dropped;
  logic [31:0] frames;

  function automatic longint unsigned round_nearest_even(longint unsigned numerator,
                                                          longint unsigned denominator);
    longint unsigned quotient;
    longint unsigned twice;
    quotient = numerator / denominator;
    twice = 2 * (numerator % denominator);
    if (twice > denominator || (twice == denominator && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic logic [15:0] inner_weight(longint unsigned fraction);
    longint signed numerator;
    numerator = (longint'(1) << 38) - 3 * (longint'(1) << 13) * fraction * fraction
                + 3 * fraction * fraction * fraction;
    return 16'(round_nearest_even(numerator, 3 << 21));
  endfunction

  function automatic weights_t spline_weights(logic [11:0] fraction);
    weights_t weights;
    longint unsigned u;
    longint unsigned v;
    u = longint'(fraction);
    v = 4096 - u;
    weights[0] = 16'(round_nearest_even(v * v * v, 3 << 21));
    weights[1] = inner_weight(u);
    weights[2] = inner_weight(v);
    weights[3] = 16'(round_nearest_even(u * u * u, 3 << 21));
    return weights;
  endfunction

  function automatic logic [15:0] rne16(logic [31:0] product);
    return 16'(round_nearest_even(longint'(product), 1 << 16));
  endfunction

  function automatic logic in_range(logic [71:0] word);
    return word[15:12] <= 4'd12 && word[31:28] <= 4'd12 && word[47:44] <= 4'd4;
  endfunction

  function automatic void reset_grid();
    for (int t = 0; t < TILES; t++) begin
      for (int x = 0; x < 16; x++) begin
        for (int y = 0; y < 16; y++) begin
          for (int z = 0; z < 8; z++) begin
            grid[t][x][y][z] = '0;
          end
        end
      end
    end
  endfunction

  function automatic void reset_counters();
    particles = '0;
    dropped = '0;
    frames = '0;
  endfunction

  // Accumulate one accepted particle; returns 1 when it is spread.
  function automatic logic spread(logic [71:0] word, logic [7:0] tile_enable);
    weights_t weights_x;
    weights_t weights_y;
    weights_t weights_z;
    logic [15:0] weight_xy;
    logic [15:0] weight;
    logic signed [15:0] charge;
    logic signed [31:0] contribution;
    int tile;
    int base_x;
    int base_y;
    int base_z;

    particles = particles + 1;
    tile = int'(word[66:64]);
    if (!in_range(word) || !tile_enable[tile]) begin
      dropped = dropped + 1;
      return 1'b0;
    end

    weights_x = spline_weights(word[11:0]);
    weights_y = spline_weights(word[27:16]);
    weights_z = spline_weights(word[43:32]);
    base_x = int'(word[15:12]);
    base_y = int'(word[31:28]);
    base_z = int'(word[47:44]);
    charge = word[63:48];
    for (int dz = 0; dz < 4; dz++) begin
      for (int dy = 0; dy < 4; dy++) begin
        for (int dx = 0; dx < 4; dx++) begin
          weight_xy = rne16(weights_x[dx] * weights_y[dy]);
          weight = rne16(weight_xy * weights_z[dz]);
          contribution = $signed({1'b0, weight}) * charge;
          grid[tile][base_x + dx][base_y + dy][base_z + dz] =
            grid[tile][base_x + dx][base_y + dy][base_z + dz] + contribution;
        end
      end
    end
    return 1'b1;
  endfunction

  // Return drain beat k and zero its accumulators, as the drain does.
  function automatic logic [127:0] take_beat(int k);
    int tile;
    int word;
    int x;
    int y;
    int z;
    logic [127:0] beat;
    tile = k / 512;
    word = (k % 512) / 4;
    x = 4 * (word % 4) + k % 4;
    y = 2 * ((word / 4) % 8);
    z = 2 * (word / 32);
    beat = {grid[tile][x][y + 1][z + 1], grid[tile][x][y + 1][z],
            grid[tile][x][y][z + 1], grid[tile][x][y][z]};
    grid[tile][x][y][z] = '0;
    grid[tile][x][y][z + 1] = '0;
    grid[tile][x][y + 1][z] = '0;
    grid[tile][x][y + 1][z + 1] = '0;
    return beat;
  endfunction

  function automatic logic [63:0] digest_beat(logic [63:0] digest, logic [127:0] beat);
    logic [63:0] value;
    value = digest;
    for (int i = 0; i < 4; i++) begin
      value = (value ^ {32'h0, beat[32*i +: 32]}) * FNV_PRIME;
    end
    return value;
  endfunction

  function automatic logic grid_is_zero();
    for (int t = 0; t < TILES; t++) begin
      for (int x = 0; x < 16; x++) begin
        for (int y = 0; y < 16; y++) begin
          for (int z = 0; z < 8; z++) begin
            if (grid[t][x][y][z] != '0) begin
              return 1'b0;
            end
          end
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [71:0] particle_word(logic [15:0] x, logic [15:0] y, logic [15:0] z,
                                                logic [15:0] charge, int tile, logic last);
    return {4'h0, last, 3'(tile), charge, z, y, x};
  endfunction

  // Bench errors
  localparam int MAX_MESSAGES = 40;
  int    error_count;
  int    message_count;
  string first_error;

  function automatic void count_error(string place, string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    if (message_count < MAX_MESSAGES) begin
      $display("ERROR [%s] %s", place, message);
    end else if (message_count == MAX_MESSAGES) begin
      $display("ERROR further messages suppressed");
    end
    message_count++;
  endfunction

  // Print the verdict before the $error, because Verilator stops the run at an $error in a final
  // block.
  function automatic void print_verdict();
    if (error_count != 0) begin
      $display("BENCH FAIL");
      $error("%0d checks failed, first: %s", error_count, first_error);
    end else begin
      $display("BENCH PASS");
    end
  endfunction

  // Bench random numbers
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Return a coordinate whose fraction is often at an end or the middle of its range
  function automatic logic [15:0] random_coordinate(int integer_limit);
    logic [11:0] fraction;
    case (random_range(0, 15))
      0: fraction = 12'd0;
      1: fraction = 12'd4095;
      2: fraction = 12'd2048;
      default: fraction = 12'(random32());
    endcase
    return {4'(random_range(0, integer_limit)), fraction};
  endfunction

endpackage
