// Tile testbench

module cse_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cse_ref_pkg::*;

  localparam int BANKS = 8;
  localparam int WORDS = 128;

  // tile ports
  logic         core_clk;
  logic         core_rst_n;
  logic         particle_valid;
  logic         particle_ready;
  logic [63:0]  particle_data;
  logic         idle;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic [1:0]   spare_in;
  logic [1:0]   spare_out;
  logic [7:0]   bank_rd_en;
  logic [55:0]  bank_rd_addr;
  logic [511:0] bank_rd_data;
  logic [7:0]   bank_wr_en;
  logic [55:0]  bank_wr_addr;
  logic [255:0] bank_wr_data;
  logic [7:0]   bank_wr_half;

  cse_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .particle_valid (particle_valid),
    .particle_ready (particle_ready),
    .particle_data  (particle_data),
    .idle           (idle),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .spare_in       (spare_in),
    .spare_out      (spare_out),
    .bank_rd_en     (bank_rd_en),
    .bank_rd_addr   (bank_rd_addr),
    .bank_rd_data   (bank_rd_data),
    .bank_wr_en     (bank_wr_en),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .bank_wr_half   (bank_wr_half)
  );

  // run settings
  int unsigned seed;
  real         period_ns;
  real         watchdog_us;
  longint      cycle;

  // stimulus
  logic [71:0] particle_queue [$];
  int          gap_queue [$];
  int          gap_left;
  logic        particle_taken;
  longint      accepted;

  // banks, with the sweep port of the top
  logic [63:0] bank_memory [BANKS][WORDS];
  logic        sweep_read;
  logic [6:0]  sweep_read_addr;
  logic        sweep_zero;
  logic [6:0]  sweep_zero_addr;

  // bank pin history
  logic [46:0] pins_now [BANKS];
  logic [46:0] pins_last [BANKS];
  logic [46:0] pins_before [BANKS];
  logic        quiet_last [BANKS];
  int          since_write [BANKS];
  logic [2:0]  reset_history;
  logic        pin_checks;
  longint      pin_checked;
  longint      spare_checked;
  longint      spare_changes;

  // ---------------------------------------------------------------- utilities

  function automatic void fail(string message);
    count_error($sformatf("cycle %0d, %0t", cycle, $realtime), message);
  endfunction

  // Return an in-range particle, as the top passes them to a tile.
  function automatic logic [71:0] random_particle();
    logic [15:0] charge;
    case (random_range(0, 15))
      0: charge = 16'h8000;
      1: charge = 16'h7FFF;
      default: charge = 16'(random32());
    endcase
    return particle_word(random_coordinate(12), random_coordinate(12), random_coordinate(4),
                         charge, 0, 1'b0);
  endfunction

  // ---------------------------------------------------------------- clock

  initial begin
    core_clk = 1'b0;
    #(0.01);
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ---------------------------------------------------------------- banks

  // Read before write, so that a read and a write of one word at the same edge return the old
  // word. The sweep reads all banks at once and zeroes the word in the next cycle.
  always @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (sweep_read) begin
        bank_rd_data[64*b +: 64] <= bank_memory[b][sweep_read_addr];
      end else if (bank_rd_en[b]) begin
        bank_rd_data[64*b +: 64] <= bank_memory[b][bank_rd_addr[7*b +: 7]];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (sweep_zero) begin
        bank_memory[b][sweep_zero_addr] = '0;
      end else if (bank_wr_en[b]) begin
        if (bank_wr_half[b]) begin
          bank_memory[b][bank_wr_addr[7*b +: 7]][63:32] = bank_wr_data[32*b +: 32];
        end else begin
          bank_memory[b][bank_wr_addr[7*b +: 7]][31:0] = bank_wr_data[32*b +: 32];
        end
      end
    end
  end

  function automatic void clear_banks();
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        bank_memory[b][w] = '0;
      end
    end
  endfunction

  // ---------------------------------------------------------------- monitor

  always @(posedge core_clk) begin
    cycle = cycle + 1;

    // particle transfer
    if (core_rst_n && particle_valid && particle_ready === 1'b1) begin
      void'(spread({8'h00, particle_data}, 8'h01));
      void'(particle_queue.pop_front());
      particle_taken = 1'b1;
      accepted++;
    end

    // spare outputs, tied low whatever spare_in does
    spare_checked++;
    if (spare_out !== 2'b00) begin
      fail($sformatf("spare_out %b, expected 00 (spare_in %b)", spare_out, spare_in));
    end

    // bank enables while idle
    if (pin_checks && reset_history == 3'b111 && idle === 1'b1
        && (bank_rd_en !== 8'h00 || bank_wr_en !== 8'h00)) begin
      fail($sformatf("bank enables rd %02h wr %02h while idle", bank_rd_en, bank_wr_en));
    end
    if ((sweep_read || sweep_zero) && (bank_rd_en !== 8'h00 || bank_wr_en !== 8'h00)) begin
      fail("bench: sweep while the tile accesses its banks");
    end

    // Bank pins hold while both enables are low, except in the cycle before the read enable
    // rises, in the first three cycles after the write enable falls and in reset. A cycle is
    // judged one cycle late, once the read enable of the next cycle is known.
    reset_history = {reset_history[1:0], core_rst_n === 1'b1};
    for (int b = 0; b < BANKS; b++) begin
      pins_before[b] = pins_last[b];
      pins_last[b] = pins_now[b];
      pins_now[b] = {bank_rd_addr[7*b +: 7], bank_wr_addr[7*b +: 7], bank_wr_data[32*b +: 32],
                     bank_wr_half[b]};
      if (pin_checks && quiet_last[b] && bank_rd_en[b] === 1'b0) begin
        pin_checked++;
        if (pins_last[b] !== pins_before[b]) begin
          fail($sformatf("bank %0d pins changed with its enables low: %012h, before %012h", b,
                         pins_last[b], pins_before[b]));
        end
      end
      since_write[b] = bank_wr_en[b] === 1'b1 ? 0 : since_write[b] + 1;
      quiet_last[b] = bank_rd_en[b] === 1'b0 && since_write[b] >= 4 && reset_history == 3'b111;
    end
  end

  // ---------------------------------------------------------------- drivers

  always @(negedge core_clk) begin
    logic [31:0] junk_high;
    logic [31:0] junk_low;
    junk_high = random32();
    junk_low = random32();

    // flip spare_in bits in about half of the cycles
    if (junk_high[31]) begin
      spare_in = spare_in ^ (junk_high[1:0] != 2'b00 ? junk_high[1:0] : 2'b11);
      spare_changes++;
    end

    if (!particle_valid || particle_taken) begin
      particle_taken = 1'b0;
      if (particle_queue.size() > 0 && gap_left <= 0 && core_rst_n) begin
        particle_valid = 1'b1;
        particle_data = particle_queue[0][63:0];
        gap_left = gap_queue.pop_front();
      end else begin
        particle_valid = 1'b0;
        particle_data = {junk_high, junk_low};
        if (gap_left > 0) begin
          gap_left--;
        end
      end
    end
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Reset the tile and clear its banks, as the top's clear does after a reset.
  task automatic tile_reset(int cycles);
    @(negedge core_clk);
    particle_queue.delete();
    gap_queue.delete();
    gap_left = 0;
    particle_valid = 1'b0;
    particle_taken = 1'b0;
    core_rst_n = 1'b0;
    core_wait(cycles);
    core_rst_n = 1'b1;
    clear_banks();
    reset_grid();
    reset_counters();
  endtask

  task automatic wait_idle(int limit);
    int guard;
    guard = 0;
    while (particle_queue.size() > 0 || particle_valid || idle !== 1'b1) begin
      @(negedge core_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("tile not idle within %0d cycles (%0d particles left)", limit,
                       particle_queue.size()));
        return;
      end
    end
  endtask

  // Queue particles, each offered a random number of cycles after the previous transfer.
  task automatic send(int count, int gap_low, int gap_high);
    repeat (count) begin
      particle_queue.push_back(random_particle());
      gap_queue.push_back(random_range(gap_low, gap_high));
    end
  endtask

  // Read every word of every bank, check it against the model and zero it in the next cycle.
  // The read data reach the lanes too, as they do at the top during a drain.
  task automatic sweep(string what);
    int mismatches;
    mismatches = 0;
    sweep_read = 1'b1;
    sweep_read_addr = '0;
    for (int w = 0; w < WORDS; w++) begin
      @(posedge core_clk);
      #(0.001);
      for (int b = 0; b < BANKS; b++) begin
        int x;
        int y;
        int z;
        logic [63:0] expected;
        x = 4 * (w % 4) + b % 4;
        y = 2 * ((w / 4) % 8) + b / 4;
        z = 2 * (w / 32);
        expected = {grid[0][x][y][z + 1], grid[0][x][y][z]};
        grid[0][x][y][z] = '0;
        grid[0][x][y][z + 1] = '0;
        if (bank_rd_data[64*b +: 64] !== expected) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("%s: bank %0d word %0d: expected %016h got %016h", what, b, w,
                           expected, bank_rd_data[64*b +: 64]));
          end
        end
      end
      @(negedge core_clk);
      sweep_zero = 1'b1;
      sweep_zero_addr = 7'(w);
      sweep_read = w < WORDS - 1;
      sweep_read_addr = 7'(w + 1);
    end
    @(negedge core_clk);
    sweep_zero = 1'b0;
    if (mismatches > 4) begin
      fail($sformatf("%s: %0d words differ in all", what, mismatches));
    end
    $display("[cycle %0d] %s: grid checked, %0d particles so far, %0d pin checks", cycle, what,
             accepted, pin_checked);
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    seed = 1;
    period_ns = 0.680;
    watchdog_us = 100.0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random32());

    error_count = 0;
    message_count = 0;
    cycle = 0;
    accepted = 0;
    gap_left = 0;
    particle_taken = 1'b0;
    pin_checks = 1'b0;
    pin_checked = 0;
    spare_checked = 0;
    spare_changes = 0;
    reset_history = 3'b000;
    for (int b = 0; b < BANKS; b++) begin
      pins_now[b] = '0;
      pins_last[b] = '0;
      pins_before[b] = '0;
      quiet_last[b] = 1'b0;
      since_write[b] = 0;
    end
    sweep_read = 1'b0;
    sweep_read_addr = '0;
    sweep_zero = 1'b0;
    sweep_zero_addr = '0;
    bank_rd_data = '0;
    clear_banks();
    reset_grid();
    reset_counters();

    core_rst_n = 1'b0;
    particle_valid = 1'b0;
    particle_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    spare_in = 2'b00;
    $display("cse_tile_tb: seed %0d, period %0.3f ns", seed, period_ns);

    tile_reset(4);
    pin_checks = 1'b1;

    // Stream at the tile's rate, then with gaps that let the lanes stop between particles.
    $display("cse_tile_tb: particles at the tile's rate");
    send(48, 0, 2);
    wait_idle(2000);
    core_wait(40);
    sweep("at the tile's rate");

    $display("cse_tile_tb: particles with gaps of up to 60 cycles");
    send(32, 0, 60);
    wait_idle(4000);
    core_wait(random_range(5, 50));
    sweep("with gaps");

    // Transfers 8 to 24 cycles apart stop the lane clock for a few cycles or not at all.
    $display("cse_tile_tb: transfers 8 to 24 cycles apart");
    for (int gap = 0; gap <= 16; gap++) begin
      send(2, gap, gap);
    end
    wait_idle(4000);
    sweep("8 to 24 cycles apart");

    // Reset with particles in flight, then a checked batch.
    $display("cse_tile_tb: reset with particles in flight");
    send(24, 0, 4);
    core_wait(random_range(60, 120));
    tile_reset(random_range(2, 12));
    send(24, 0, 12);
    wait_idle(4000);
    core_wait(10);
    sweep("after a reset");

    core_wait(20);
    if (spare_changes == 0) begin
      fail("bench: spare_in never changed");
    end
    $display("cse_tile_tb: spare_out checked in %0d cycles, spare_in changed %0d times",
             spare_checked, spare_changes);
    $display("cse_tile_tb: finished at %0t after %0d cycles, %0d particles, %0d pin checks, %0d errors",
             $realtime, cycle, accepted, pin_checked, error_count);
    $finish;
  end

  initial begin
    #(0.01);
    #(1000.0 * watchdog_us);
    fail($sformatf("watchdog: %0.1f us of simulated time", watchdog_us));
    $finish;
  end

  final begin
    print_verdict();
  end

endmodule
