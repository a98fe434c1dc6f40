// Charge-spreading engine testbench

module cse_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cse_ref_pkg::*;

  localparam int RESET_PERIODS = 5;
  localparam real SLOW_CORE_NS = 1.5;
  localparam real SLOW_FABRIC_NS = 2.0;
  localparam int S_IDLE = 0;
  localparam int S_ACCUM = 1;
  localparam int S_DRAIN = 2;
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONFIG = 12'h004;
  localparam logic [11:0] A_COMMAND = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_PARTICLES = 12'h010;
  localparam logic [11:0] A_DROPPED = 12'h014;
  localparam logic [11:0] A_FRAMES = 12'h018;
  localparam int AHB_MAX_WAITS = 40;
  localparam int BANK_SRAMS = 64;
  localparam real STATUS_LAG_NS = 28.0;
  localparam real NOMINAL_CORE_NS = 0.680;
  localparam real NOMINAL_FABRIC_NS = 1.250;
  localparam real LONG_FABRIC_RESET_NS = 50.0;
  localparam int MEET_REACH = 4;
  localparam int MEET_SPAN = 2 * MEET_REACH + 1;

  // design ports
  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         particle_valid;
  logic         particle_ready;
  logic [71:0]  particle_data;
  logic         drain_valid;
  logic         drain_ready;
  logic [127:0] drain_data;
  logic         drain_last;
  logic         start;
  logic         done;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  cse_top dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .particle_valid (particle_valid),
    .particle_ready (particle_ready),
    .particle_data  (particle_data),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .drain_last     (drain_last),
    .start          (start),
    .done           (done),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string       test_name;
  int unsigned seed;
  real         core_period_ns;
  real         fabric_period_ns;
  real         fabric_phase_ns;
  real         fabric_restart_time;
  real         reset_percent;
  real         watchdog_us;
  int          bank_pin_errors;

  // core side state
  longint      core_cycle;
  int          core_release_edges;
  logic        core_checks;
  int          frame_state;
  logic        frame_open;
  logic [7:0]  frame_enable;
  int          beat_count;
  logic [63:0] frame_digest;
  logic [63:0] last_digest;
  int          frames_seen;
  longint      last_beat_cycle;
  logic        done_previous;
  logic        done_late_reported;
  logic        drain_stalled;
  logic [127:0] stalled_data;
  logic        stalled_last;
  int          drain_mode;
  int          drain_run;
  logic [71:0] particle_queue [$];
  logic        particle_taken;
  logic        particle_flush;
  int          valid_gap_percent;
  longint      accepted_total;
  longint      first_accept_cycle;
  longint      last_accept_cycle;
  longint      ready_rise_cycle;
  logic        ready_previous;
  real         transfer_time [int];
  real         dropped_time [int];
  real         frame_time [int];
  real         active_time;
  real         ready_time;
  real         clear_time;
  logic        transfer_log_on;
  logic        transfer_log_dropped [$];
  real         transfer_log_time [$];

  // configuration as the bench knows it
  logic [7:0]  cfg_master;
  logic [7:0]  core_cfg;
  logic        core_cfg_known;

  // fabric side state
  longint      fabric_cycle;
  int          fabric_release_edges;
  logic        fabric_checks;

  typedef struct packed {
    logic        select;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [2:0]  burst;
    logic [31:0] wdata;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           ahb_issued;
  int           ahb_completed;
  logic [31:0]  ahb_result_data [256];
  logic         ahb_result_error [256];
  int           ahb_result_waits [256];
  logic         ahb_addr_active;
  ahb_request_t ahb_addr_request;
  int           ahb_addr_seq;
  logic         ahb_data_active;
  ahb_request_t ahb_data_request;
  int           ahb_data_seq;
  int           ahb_data_waits;
  logic         ahb_data_started;
  logic         ahb_error_first;
  logic         ahb_data_ours;
  int           ahb_other_percent;
  int           ahb_other_waits_min;
  int           ahb_other_waits_max;
  int           ahb_other_waits;
  logic         ahb_other_stall;
  int           ahb_max_waits_seen;
  real          ahb_result_time [256];
  real          joint_period_ns;
  real          core_reset_time;
  real          core_release_time;
  real          core_rise_time;
  real          fabric_rise_time;

  assign ahb_hready = ahb_data_ours ? ahb_hreadyout : !ahb_other_stall;

  // ---------------------------------------------------------------- utilities

  function automatic void fail(string message);
    count_error($sformatf("core %0d, %0t", core_cycle, $realtime), message);
  endfunction

  function automatic int popcount8(logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic logic [15:0] random_charge();
    int pick;
    pick = random_range(0, 31);
    case (pick)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h0000;
      3: return 16'hFFFF;
      default: return 16'(random32());
    endcase
  endfunction

  function automatic logic [71:0] random_particle(int tile, logic last);
    logic [71:0] word;
    word = particle_word(random_coordinate(12), random_coordinate(12), random_coordinate(4),
                         random_charge(), tile, last);
    word[71:68] = 4'(random32());
    return word;
  endfunction

  // Return a particle with one integer part just outside the home region.
  function automatic logic [71:0] outside_particle(int tile, logic last);
    logic [71:0] word;
    int axis;
    word = random_particle(tile, last);
    axis = random_range(0, 2);
    case (axis)
      0: word[15:12] = chance(50) ? 4'd13 : 4'(random_range(13, 15));
      1: word[31:28] = chance(50) ? 4'd13 : 4'(random_range(13, 15));
      default: word[47:44] = chance(50) ? 4'd5 : 4'(random_range(5, 15));
    endcase
    return word;
  endfunction

  function automatic logic [71:0] placed_particle(int tile, int base_x, int base_y, int base_z,
                                                  logic last);
    logic [71:0] word;
    word = random_particle(tile, last);
    word[15:12] = 4'(base_x);
    word[31:28] = 4'(base_y);
    word[47:44] = 4'(base_z);
    return word;
  endfunction

  // ---------------------------------------------------------------- clocks

  // Start both clocks after the settings are read.
  initial begin
    core_clk = 1'b0;
    #(0.01);
    #(core_period_ns / 2.0);
    forever begin
      core_clk = ~core_clk;
      if (core_clk) begin
        core_rise_time = $realtime;
      end
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(0.01);
    #(fabric_phase_ns);
    forever begin
      // hold the clock low for align_clocks
      if (!fabric_clk && fabric_restart_time > $realtime) begin
        #(fabric_restart_time - $realtime);
      end
      fabric_clk = ~fabric_clk;
      if (fabric_clk) begin
        fabric_rise_time = $realtime;
      end
      #(fabric_period_ns / 2.0);
    end
  end

  // ---------------------------------------------------------------- core side monitor

  always @(posedge core_clk) begin
    logic [127:0] expected;
    logic         kept;
    core_cycle = core_cycle + 1;

    // note the last edge at which each snapshot flag was true
    if (!core_rst_n || core_release_edges < 136) begin
      clear_time = $realtime;
    end
    if (frame_state != S_IDLE) begin
      active_time = $realtime;
    end
    if (particle_ready === 1'b1) begin
      ready_time = $realtime;
    end

    // handshake outputs in reset
    if (core_checks && (!core_rst_n || core_release_edges < 2)) begin
      if (particle_ready !== 1'b0 || drain_valid !== 1'b0) begin
        fail($sformatf("particle_ready %b drain_valid %b while the core is in reset",
                       particle_ready, drain_valid));
      end
    end
    if (core_checks && particle_ready === 1'b1 && !frame_open) begin
      fail("particle_ready high outside an open frame");
    end
    if (particle_ready === 1'b1 && !ready_previous) begin
      ready_rise_cycle = core_cycle;
    end
    ready_previous = particle_ready === 1'b1;

    // start
    if (start && core_rst_n && core_release_edges >= 2 && frame_state == S_IDLE) begin
      frame_state = S_ACCUM;
      frame_open = 1'b1;
      if (!core_cfg_known) begin
        fail("bench: start while the core's tile_enable is not known");
      end
      frame_enable = core_cfg;
    end

    // particle transfer
    if (core_rst_n && particle_valid && particle_ready === 1'b1) begin
      kept = spread(particle_data, frame_enable);
      transfer_time[int'(particles)] = $realtime;
      if (!kept) begin
        dropped_time[int'(dropped)] = $realtime;
      end
      if (transfer_log_on) begin
        transfer_log_dropped.push_back(!kept);
        transfer_log_time.push_back($realtime);
      end
      particle_taken = 1'b1;
      if (particle_queue.size() > 0) begin
        void'(particle_queue.pop_front());
      end
      if (accepted_total == 0) begin
        first_accept_cycle = core_cycle;
      end
      last_accept_cycle = core_cycle;
      accepted_total++;
      if (particle_data[67]) begin
        frame_open = 1'b0;
        frame_state = S_DRAIN;
        beat_count = 0;
        frame_digest = FNV_OFFSET;
      end
    end

    // drain stability
    if (core_checks && core_rst_n && drain_stalled) begin
      if (drain_valid !== 1'b1 || drain_data !== stalled_data || drain_last !== stalled_last) begin
        fail("drain beat changed or withdrawn while drain_ready was low");
      end
    end
    drain_stalled = core_rst_n && drain_valid === 1'b1 && !drain_ready;
    stalled_data = drain_data;
    stalled_last = drain_last;

    // drain beats
    if (core_checks && core_rst_n && drain_valid === 1'b1) begin
      if (frame_state != S_DRAIN || beat_count >= BEATS) begin
        fail($sformatf("drain_valid high outside a drain (beat %0d)", beat_count));
      end else if (drain_ready) begin
        expected = take_beat(beat_count);
        if (drain_data !== expected) begin
          fail($sformatf("beat %0d (tile %0d word %0d residue %0d): expected %032h got %032h",
                         beat_count, beat_count / 512, (beat_count % 512) / 4, beat_count % 4,
                         expected, drain_data));
        end
        if (drain_last !== (beat_count == BEATS - 1)) begin
          fail($sformatf("beat %0d: drain_last %b", beat_count, drain_last));
        end
        frame_digest = digest_beat(frame_digest, drain_data);
        beat_count++;
        last_beat_cycle = core_cycle;
      end
    end

    // done
    if (core_checks && core_rst_n && done === 1'b1) begin
      if (done_previous) begin
        fail("done high for more than one cycle");
      end else if (frame_state != S_DRAIN || beat_count != BEATS) begin
        fail($sformatf("done without a complete drain (%0d beats)", beat_count));
      end else begin
        frame_state = S_IDLE;
        frames = frames + 1;
        frame_time[int'(frames)] = $realtime;
        frames_seen++;
        last_digest = frame_digest;
        $display("[core %0d] frame %0d done, %0d beats, digest %016h, particles %0d dropped %0d",
                 core_cycle, frames_seen, beat_count, frame_digest, particles, dropped);
        if (!grid_is_zero()) begin
          fail("bench: model grid not empty after a full drain");
        end
      end
    end
    if (core_checks && frame_state == S_DRAIN && beat_count == BEATS && !done_late_reported
        && core_cycle - last_beat_cycle > 16) begin
      fail("done missing 16 cycles after the last beat");
      done_late_reported = 1'b1;
    end
    done_previous = core_rst_n && done === 1'b1;

    if (core_rst_n) begin
      if (core_release_edges < 1000000) begin
        core_release_edges++;
      end
    end
  end

  // Clear the model when the core reset asserts: the clear after reset zeroes every bank.
  always @(negedge core_rst_n) begin
    reset_grid();
    reset_counters();
    transfer_time.delete();
    dropped_time.delete();
    frame_time.delete();
    frame_state = S_IDLE;
    frame_open = 1'b0;
    beat_count = 0;
    done_late_reported = 1'b0;
    drain_stalled = 1'b0;
    core_release_edges = 0;
    if (cfg_master == 8'hFF && (!core_cfg_known || core_cfg == 8'hFF)) begin
      core_cfg = 8'hFF;
      core_cfg_known = 1'b1;
    end else begin
      core_cfg_known = 1'b0;
    end
  end

  // Mark core resets for the bank SRAMs' pin check
  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    fakeregfile_bench_pkg::core_resets++;
    fakeregfile_bench_pkg::core_in_reset = 1'b1;
  end

  always @(posedge core_rst_n) begin
    fakeregfile_bench_pkg::core_in_reset = 1'b0;
  end

  always @(negedge core_clk) begin
    report_bank_pins();
  end

  function automatic void report_bank_pins();
    while (fakeregfile_bench_pkg::bank_pin_failures.size() > 0) begin
      bank_pin_errors++;
      fail(fakeregfile_bench_pkg::bank_pin_failures.pop_front());
    end
  endfunction

  always @(negedge core_rst_n) begin
    #(0.001);
    if (core_checks && (particle_ready !== 1'b0 || drain_valid !== 1'b0)) begin
      fail("particle_ready or drain_valid did not fall with core_rst_n");
    end
  end

  // ---------------------------------------------------------------- core side drivers

  always @(negedge core_clk) begin
    logic [31:0] junk_high;
    logic [31:0] junk_middle;
    logic [31:0] junk_low;
    junk_high = random32();
    junk_middle = random32();
    junk_low = random32();
    if (particle_flush) begin
      particle_valid = 1'b0;
      particle_flush = 1'b0;
    end else if (!particle_valid || particle_taken) begin
      if (particle_queue.size() > 0 && !chance(valid_gap_percent)) begin
        particle_valid = 1'b1;
        particle_data = particle_queue[0];
      end else begin
        particle_valid = 1'b0;
        particle_data = {junk_high[7:0], junk_middle, junk_low};
      end
    end
    particle_taken = 1'b0;

    case (drain_mode)
      0: drain_ready = 1'b1;
      1: begin
        if (drain_run <= 0) begin
          drain_ready = ~drain_ready;
          drain_run = drain_ready ? random_range(1, 200) : random_range(10, 300);
        end
        drain_run--;
      end
      2: drain_ready = ~drain_ready;
      default: drain_ready = chance(50);
    endcase
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic flush_particles();
    particle_queue.delete();
    particle_flush = 1'b1;
    @(negedge core_clk);
  endtask

  task automatic push_particles(logic [71:0] words [$]);
    foreach (words[i]) begin
      particle_queue.push_back(words[i]);
    end
  endtask

  task automatic pulse_start();
    @(negedge core_clk);
    start = 1'b1;
    @(negedge core_clk);
    start = 1'b0;
  endtask

  // Wait for the end of the previous frame, then start the next one.
  task automatic start_frame();
    int guard;
    guard = 0;
    while (frame_state != S_IDLE) begin
      @(negedge core_clk);
      guard++;
      if (guard > 40000) begin
        fail("timeout waiting for the previous frame to end");
        return;
      end
    end
    core_wait(2);
    pulse_start();
  endtask

  task automatic wait_frame_end(int limit);
    int guard;
    guard = 0;
    while (frame_state != S_IDLE) begin
      @(negedge core_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("frame did not end within %0d cycles (state %0d, beats %0d, queue %0d)",
                       limit, frame_state, beat_count, particle_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_accepted(longint count, int limit);
    int guard;
    guard = 0;
    while (accepted_total < count) begin
      @(negedge core_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("only %0d of %0d particles accepted within %0d cycles",
                       accepted_total, count, limit));
        return;
      end
    end
  endtask

  task automatic run_frame(logic [71:0] words [$], int limit);
    start_frame();
    push_particles(words);
    wait_frame_end(limit);
  endtask

  // ---------------------------------------------------------------- resets

  // Move a reset edge off the clock edges by a few picoseconds, so that no reset edge races a
  // clock edge in a zero-delay simulation.
  function automatic logic near_edge(real last_rise, real period);
    real offset;
    offset = $realtime - last_rise;
    return offset < 0.015 || offset > period - 0.015;
  endfunction

  task automatic avoid_edges();
    while (near_edge(core_rise_time, core_period_ns)
           || near_edge(fabric_rise_time, fabric_period_ns)) begin
      #(0.01);
    end
  endtask

  // Return the minimum reset length at the present clock periods, scaled by +reset_percent.
  function automatic real reset_ns();
    real slower;
    slower = core_period_ns > fabric_period_ns ? core_period_ns : fabric_period_ns;
    return real'(RESET_PERIODS) * slower * reset_percent / 100.0;
  endfunction

  // Change the clock periods. Each clock takes the new period from its next edge, and the
  // joint period no longer holds.
  task automatic set_periods(real core_ns, real fabric_ns);
    @(negedge core_clk);
    core_period_ns = core_ns;
    fabric_period_ns = fabric_ns;
    joint_period_ns = 0.0;
    core_wait(4);
    fabric_wait(4);
  endtask

  task automatic core_reset(real length_ns);
    avoid_edges();
    core_rst_n = 1'b0;
    #(length_ns);
    avoid_edges();
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(real length_ns);
    avoid_edges();
    fabric_rst_n = 1'b0;
    #(length_ns);
    avoid_edges();
    fabric_rst_n = 1'b1;
  endtask

  task automatic both_reset(real length_ns, real fabric_delay_ns);
    fork
      core_reset(length_ns);
      begin
        #(fabric_delay_ns);
        fabric_reset(length_ns);
      end
    join
  endtask

  // Place the caller a fraction of a core cycle after a core edge.
  task automatic core_phase(real fraction);
    @(posedge core_clk);
    #(fraction * core_period_ns);
  endtask

  always @(negedge fabric_rst_n) begin
    cfg_master = 8'hFF;
    if (core_cfg != 8'hFF) begin
      core_cfg_known = 1'b0;
    end
    fabric_release_edges = 0;
  end

  // ---------------------------------------------------------------- AHB master and interconnect

  always @(posedge fabric_clk) begin
    int slot;
    fabric_cycle = fabric_cycle + 1;

    if (fabric_checks && (!fabric_rst_n || fabric_release_edges < 2) && ahb_hreadyout !== 1'b0) begin
      fail("ahb_hreadyout high while the fabric side is in reset");
    end

    // data phase
    if (ahb_data_active) begin
      slot = ahb_data_seq % 256;
      if (!ahb_data_ours) begin
        if (ahb_hready === 1'b1) begin
          ahb_data_active = 1'b0;
        end else begin
          ahb_other_waits--;
        end
      end else if (ahb_hreadyout !== 1'b1) begin
        if (ahb_hresp === 1'b1) begin
          if (ahb_error_first) begin
            fail("ERROR response longer than two cycles");
          end
          ahb_error_first = 1'b1;
        end else if (ahb_error_first) begin
          fail("ERROR response without its second cycle");
          ahb_error_first = 1'b0;
        end
        if (fabric_rst_n && fabric_release_edges >= 2) begin
          ahb_data_waits++;
        end
        if (ahb_data_waits > AHB_MAX_WAITS) begin
          fail($sformatf("AHB transfer to %03h held for more than %0d wait states",
                         ahb_data_request.address, AHB_MAX_WAITS));
          ahb_data_waits = -1000000;
        end
      end else begin
        if (ahb_hresp === 1'b1 && !ahb_error_first) begin
          fail("ERROR response without its first cycle");
        end
        if (ahb_hresp !== 1'b1 && ahb_error_first) begin
          fail("ERROR response without its second cycle");
        end
        ahb_result_data[slot] = ahb_hrdata;
        ahb_result_error[slot] = ahb_hresp === 1'b1;
        ahb_result_waits[slot] = ahb_data_waits;
        ahb_result_time[slot] = $realtime;
        if (ahb_data_waits > ahb_max_waits_seen) begin
          ahb_max_waits_seen = ahb_data_waits;
        end
        if (ahb_data_request.write && ahb_hresp !== 1'b1 && ahb_data_request.size == 3'd2) begin
          if (ahb_data_request.address[11:2] == A_CONFIG[11:2]) begin
            cfg_master = ahb_data_request.wdata[7:0];
            if (!core_cfg_known || core_cfg != cfg_master) begin
              core_cfg_known = 1'b0;
            end
          end
          if (ahb_data_request.address[11:2] == A_COMMAND[11:2] && ahb_data_request.wdata[0]) begin
            reset_counters();
            transfer_time.delete();
            dropped_time.delete();
            frame_time.delete();
          end
        end
        ahb_error_first = 1'b0;
        ahb_data_active = 1'b0;
        ahb_completed++;
      end
    end

    // address phase
    if (ahb_addr_active && ahb_hready === 1'b1) begin
      ahb_data_active = 1'b1;
      ahb_data_request = ahb_addr_request;
      ahb_data_seq = ahb_addr_seq;
      ahb_data_waits = 0;
      ahb_data_started = 1'b1;
      ahb_addr_active = 1'b0;
      if (!ahb_addr_request.select && ahb_other_waits_max > 0) begin
        ahb_other_waits = random_range(ahb_other_waits_min, ahb_other_waits_max);
      end
    end

    if (fabric_rst_n && fabric_release_edges < 1000000) begin
      fabric_release_edges++;
    end
  end

  always @(negedge fabric_clk) begin
    logic [31:0] junk;
    logic [31:0] other;
    junk = random32();
    other = random32();

    // new address phase, never while the bus is in reset
    if (!ahb_addr_active && fabric_rst_n) begin
      if (chance(ahb_other_percent)) begin
        ahb_addr_request = '{select: 1'b0, write: other[31], address: other[11:0],
                             size: 3'd2, trans: 2'b10, burst: 3'd0, wdata: junk};
        ahb_addr_seq = -1;
        ahb_addr_active = 1'b1;
      end else if (ahb_queue.size() > 0) begin
        ahb_addr_request = ahb_queue.pop_front();
        ahb_addr_seq = ahb_issued - ahb_queue.size() - 1;
        ahb_addr_active = 1'b1;
      end
    end

    if (ahb_addr_active) begin
      ahb_hsel = ahb_addr_request.select;
      ahb_haddr = ahb_addr_request.address;
      ahb_htrans = ahb_addr_request.trans;
      ahb_hwrite = ahb_addr_request.write;
      ahb_hsize = ahb_addr_request.size;
      ahb_hburst = ahb_addr_request.burst;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = junk[11:0];
      ahb_hwrite = junk[12];
      ahb_hsize = junk[15:13];
      ahb_hburst = junk[18:16];
    end
    ahb_hprot = junk[22:19];
    ahb_hmastlock = junk[23];

    if (ahb_data_started) begin
      ahb_hwdata = ahb_data_request.wdata;
      ahb_data_started = 1'b0;
    end else if (!ahb_data_active || !ahb_data_request.write) begin
      ahb_hwdata = other;
    end
    ahb_data_ours = ahb_data_active && ahb_data_request.select;
    ahb_other_stall = ahb_data_active && !ahb_data_request.select && ahb_other_waits > 0;
  end

  task automatic fabric_wait(int cycles);
    repeat (cycles) @(negedge fabric_clk);
  endtask

  task automatic ahb_push(logic write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                          logic [1:0] trans, logic [2:0] burst, output int seq);
    ahb_request_t request;
    request = '{select: 1'b1, write: write, address: address, size: size, trans: trans,
                burst: burst, wdata: wdata};
    seq = ahb_issued;
    ahb_issued++;
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_wait(int seq);
    int guard;
    guard = 0;
    while (ahb_completed <= seq) begin
      @(negedge fabric_clk);
      guard++;
      if (guard > 4000) begin
        fail($sformatf("AHB transfer %0d never completed", seq));
        ahb_completed = seq + 1;
      end
    end
  endtask

  task automatic ahb_access(logic write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output logic error);
    int seq;
    ahb_push(write, address, wdata, size, 2'b10, 3'(random32()), seq);
    ahb_wait(seq);
    rdata = ahb_result_data[seq % 256];
    error = ahb_result_error[seq % 256];
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] rdata);
    logic error;
    ahb_access(1'b0, address, 32'h0, 3'd2, rdata, error);
    if (error) begin
      fail($sformatf("read of %03h got ERROR", address));
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    ahb_access(1'b1, address, wdata, 3'd2, rdata, error);
    if (error) begin
      fail($sformatf("write of %08h to %03h got ERROR", wdata, address));
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] rdata;
    ahb_read(address, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s: read %03h expected %08h got %08h", what, address, expected, rdata));
    end
  endtask

  // Check the ID fields one by one, so that a message names the field that differs.
  function automatic void check_id(logic [31:0] value, string what);
    if (value[31:8] !== ID_CODE) begin
      fail($sformatf("%s: ID code [31:8] expected %06h got %06h", what, ID_CODE, value[31:8]));
    end
    if (value[7:4] !== BASE_REVISION) begin
      fail($sformatf("%s: ID base revision [7:4] expected %0h got %0h", what, BASE_REVISION,
                     value[7:4]));
    end
    if (value[3:0] !== METAL_REVISION) begin
      fail($sformatf("%s: ID metal revision [3:0] expected %0h got %0h", what, METAL_REVISION,
                     value[3:0]));
    end
  endfunction

  task automatic expect_id(logic [11:0] address, string what);
    logic [31:0] rdata;
    ahb_read(address, rdata);
    check_id(rdata, what);
  endtask

  task automatic expect_error(logic write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] rdata;
    logic error;
    ahb_access(write, address, random32(), size, rdata, error);
    if (!error) begin
      fail($sformatf("%s: %s of %03h with hsize %0d expected ERROR", what,
                     write ? "write" : "read", address, size));
    end
  endtask

  // Wait until the fabric sees the core running and no configuration transfer is open or
  // scheduled, then for the status snapshot to catch up.
  task automatic settle();
    logic [31:0] status;
    int guard;
    fabric_wait(16);
    guard = 0;
    do begin
      ahb_read(A_STATUS, status);
      guard++;
    end while (status[0] && guard < 400);
    if (status[0]) begin
      fail("STATUS.core_in_reset stays high");
    end
    fabric_wait(4);
    guard = 0;
    do begin
      ahb_read(A_STATUS, status);
      guard++;
    end while (status[1] && guard < 100);
    if (status[1]) begin
      fail("STATUS.config_pending stays high");
    end
    core_cfg = cfg_master;
    core_cfg_known = 1'b1;
    fabric_wait(48);
  endtask

  task automatic check_counters(string what);
    fabric_wait(48);
    expect_read(A_PARTICLES, particles, {what, ": PARTICLES"});
    expect_read(A_DROPPED, dropped, {what, ": DROPPED"});
    expect_read(A_FRAMES, frames, {what, ": FRAMES"});
  endtask

  task automatic write_config(logic [7:0] mask);
    ahb_write(A_CONFIG, {24'h0, mask});
    fabric_wait(4);
  endtask

  // ---------------------------------------------------------------- stimulus helpers

  function automatic void random_frame(ref logic [71:0] words [$], input int count,
                                       input int outside_percent, input logic with_last);
    for (int i = 0; i < count; i++) begin
      if (chance(outside_percent)) begin
        words.push_back(outside_particle(random_range(0, 7), 1'b0));
      end else begin
        words.push_back(random_particle(random_range(0, 7), 1'b0));
      end
    end
    if (with_last && words.size() > 0) begin
      words[words.size() - 1][67] = 1'b1;
    end
  endfunction

  function automatic void one_per_tile(ref logic [71:0] words [$]);
    for (int t = 0; t < TILES; t++) begin
      words.push_back(random_particle(t, 1'b0));
    end
  endfunction

  // Start a frame, offer one particle to each tile, and check the counters and drops that the
  // core's tile_enable gives. The frame stays open.
  task automatic probe_tile_enable(string what);
    logic [71:0] words [$];
    longint target;
    start_frame();
    one_per_tile(words);
    target = accepted_total + longint'(TILES);
    push_particles(words);
    wait_accepted(target, 600);
    check_counters(what);
  endtask

  task automatic finish_frame(int extra);
    logic [71:0] words [$];
    random_frame(words, extra, 0, 1'b1);
    push_particles(words);
    wait_frame_end(12000);
  endtask

  // Start a probe in the open frame: tile t gets 2^t particles of charge 0, so DROPPED grows by
  // 255 - tile_enable and names every disabled tile, while the grid stays the same for any
  // tile_enable. The model then takes the tile_enable that DROPPED shows.
  task automatic probe_enable_exact(string what, output logic [7:0] seen);
    logic [71:0] words [$];
    logic [71:0] word;
    logic [31:0] dropped_before;
    logic [31:0] rdata;
    logic [31:0] difference;
    longint      target;
    for (int t = TILES - 1; t >= 0; t--) begin
      for (int i = 0; i < (1 << t); i++) begin
        word = random_particle(t, 1'b0);
        word[63:48] = 16'h0000;
        words.push_back(word);
      end
    end
    dropped_before = dropped;
    target = accepted_total + longint'(words.size());
    push_particles(words);
    wait_accepted(target, 4000);
    fabric_wait(48);
    ahb_read(A_DROPPED, rdata);
    difference = rdata - dropped_before;
    if (difference > 32'd255) begin
      fail($sformatf("%s: DROPPED grew by %0d for 255 probe particles", what, difference));
      seen = 8'hxx;
      return;
    end
    seen = ~difference[7:0];
    dropped = rdata;
    frame_enable = seen;
    $display("%s: the core applied tile_enable %02h", what, seen);
  endtask

  // Wait for a given offset within the joint period of both clocks, so that everything that
  // follows repeats exactly from one call to the next.
  task automatic align_joint(real offset_ns);
    real now;
    real phase;
    real delay;
    if (joint_period_ns == 0.0) begin
      return;
    end
    now = $realtime - 0.01;
    phase = now - joint_period_ns * $floor(now / joint_period_ns);
    delay = offset_ns - phase;
    if (delay < 0.001) begin
      delay = delay + joint_period_ns;
    end
    #(delay);
  endtask

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  // Hold the fabric clock low once, so that its next rise comes phase_ns after a core rise,
  // and return at that rise. Every edge of both clocks after it then follows from the periods
  // and the phase alone, whatever the clocks did before.
  task automatic align_clocks(real phase_ns);
    real target;
    @(posedge core_clk);
    while (near_edge(fabric_rise_time, fabric_period_ns)) begin
      #(0.01);
    end
    target = core_rise_time + phase_ns;
    while (target < fabric_rise_time + fabric_period_ns + 0.05) begin
      target = target + core_period_ns;
    end
    fabric_restart_time = target;
    @(posedge fabric_clk);
    if ($realtime < target - 0.002 || $realtime > target + 0.002) begin
      fail($sformatf("align_clocks: fabric clock rose at %0t, not at %0.3f ns", $realtime,
                     target));
    end
  endtask

  // The lag bound of the interface holds at the nominal periods. Every part of the lag is a
  // whole number of cycles of one clock, so the bench scales the bound with the clock that
  // is slowed the most.
  function automatic real lag_bound_ns();
    real scale;
    scale = core_period_ns / NOMINAL_CORE_NS;
    if (fabric_period_ns / NOMINAL_FABRIC_NS > scale) begin
      scale = fabric_period_ns / NOMINAL_FABRIC_NS;
    end
    return STATUS_LAG_NS * (scale > 1.0 ? scale : 1.0);
  endfunction

  // Check a counter read from the status shadow. Zero stands for an empty shadow. Any other
  // value must be a count that the core has reached, at least young_ns before the read
  // completed, and the core's next count, if it came before that edge, must be at most the
  // specification's 28 ns old.
  function automatic void check_snapshot_count(string what, string name, logic [31:0] value,
                                               real done_time, real young_ns,
                                               ref real times [int]);
    int  count;
    real age;
    if (value == 32'h0) begin
      return;
    end
    count = int'(value);
    if (!times.exists(count)) begin
      fail($sformatf("%s: %s read %0d, not a count that the core has reached", what, name,
                     count));
      return;
    end
    age = done_time - times[count];
    if (age < young_ns) begin
      fail($sformatf("%s: %s read %0d %0.3f ns after the core reached it, before %0.3f ns", what,
                     name, count, age, young_ns));
    end
    if (times.exists(count + 1) && times[count + 1] < done_time) begin
      age = done_time - times[count + 1];
      if (age > lag_bound_ns()) begin
        fail($sformatf("%s: %s read %0d at %0t, but the core reached %0d %0.3f ns before", what,
                       name, count, done_time, count + 1, age));
      end
    end
  endfunction

  // Check the snapshot bits of STATUS. A bit that reads 1 must have been true at the core within
  // the lag bound before the read completed.
  function automatic void check_snapshot_status(string what, logic [31:0] value, real done_time);
    if (value[2] && done_time - clear_time > lag_bound_ns()) begin
      fail($sformatf("%s: STATUS %08h shows clear_busy %0.3f ns after the clear ended", what,
                     value, done_time - clear_time));
    end
    if (value[3] && done_time - active_time > lag_bound_ns()) begin
      fail($sformatf("%s: STATUS %08h shows frame_active %0.3f ns after the frame ended", what,
                     value, done_time - active_time));
    end
    if (value[4] && done_time - ready_time > lag_bound_ns()) begin
      fail($sformatf("%s: STATUS %08h shows particle_ready %0.3f ns after it fell", what, value,
                     done_time - ready_time));
    end
  endfunction

  // Read STATUS and the counters back to back and check every value as it completes, while the
  // caller resets. Kind 0 is the power-up (PARTICLES must read 0) and 1 a core reset or both
  // resets (old_count until the fabric side has seen the reset, then 0 only). No particle may
  // be accepted during either. Kind 2 is a fabric reset alone, which may meet moving particles,
  // and reads STATUS, PARTICLES, DROPPED and FRAMES in turn, each 0 or within the lag bound.
  task automatic poll_counters(int pairs, int kind, logic [31:0] old_count, string what);
    int          pending_seq [$];
    logic [11:0] pending_address [$];
    int          issued;
    int          checked;
    int          seq;
    logic [11:0] address;
    logic [31:0] value;
    real         start_time;
    real         done_time;
    logic        old_gone;
    logic        seen_in_reset;
    logic        seen_out_after;
    int          slot;

    start_time = $realtime;
    old_gone = kind == 0;
    seen_in_reset = 1'b0;
    seen_out_after = 1'b0;
    issued = 0;
    checked = 0;
    while (checked < 2 * pairs) begin
      while (issued < 2 * pairs && issued - checked < 3) begin
        if (kind == 2) begin
          case (issued % 4)
            0: address = A_STATUS;
            1: address = A_PARTICLES;
            2: address = A_DROPPED;
            default: address = A_FRAMES;
          endcase
        end else begin
          address = issued % 2 == 0 ? A_STATUS : A_PARTICLES;
        end
        ahb_push(1'b0, address, 32'h0, 3'd2, 2'b10, 3'd0, seq);
        pending_seq.push_back(seq);
        pending_address.push_back(address);
        issued++;
      end
      seq = pending_seq.pop_front();
      address = pending_address.pop_front();
      ahb_wait(seq);
      checked++;
      slot = seq % 256;
      value = ahb_result_data[slot];
      done_time = ahb_result_time[slot];
      if (ahb_result_error[slot]) begin
        fail($sformatf("%s: read of %03h got ERROR", what, address));
        continue;
      end
      if ($isunknown(value)) begin
        fail($sformatf("%s: read of %03h returned %08h", what, address, value));
        continue;
      end

      // The fabric side sees a core reset within 3 cycles, clears the shadow one edge later,
      // and the read value is taken one cycle before completion.
      if (kind == 1 && core_reset_time > start_time
          && done_time > core_reset_time + 6.0 * fabric_period_ns) begin
        old_gone = 1'b1;
      end

      if (address == A_STATUS) begin
        if (value[0] && value[4:2] != 3'b000) begin
          fail({$sformatf("%s: STATUS %08h shows core_in_reset with snapshot bits set", what,
                          value),
                $sformatf(" (read done %0.3f ns after core_rst_n fell)",
                          done_time - core_reset_time)});
        end
        if (value[0] && kind != 2) begin
          if (seen_out_after) begin
            fail($sformatf("%s: STATUS.core_in_reset rose again (%08h)", what, value));
          end
          seen_in_reset = 1'b1;
          old_gone = 1'b1;
        end
        if (!value[0] && seen_in_reset) begin
          seen_out_after = 1'b1;
        end
        if (kind == 2) begin
          check_snapshot_status(what, value, done_time);
        end
      end else if (kind == 2) begin
        case (address)
          A_PARTICLES: check_snapshot_count(what, "PARTICLES", value, done_time,
                                            core_period_ns + 4.0 * fabric_period_ns,
                                            transfer_time);
          A_DROPPED: check_snapshot_count(what, "DROPPED", value, done_time,
                                          core_period_ns + 4.0 * fabric_period_ns, dropped_time);
          default: check_snapshot_count(what, "FRAMES", value, done_time, 4.0 * fabric_period_ns,
                                        frame_time);
        endcase
      end else begin
        if (value != 32'h0 && (old_gone || value != old_count)) begin
          fail($sformatf("%s: PARTICLES read %08h at %0t, expected %s", what, value, done_time,
                         old_gone ? "0" : $sformatf("0 or %08h", old_count)));
        end
        if (kind == 1 && value == 32'h0 && core_reset_time > start_time) begin
          old_gone = 1'b1;
        end
      end
    end
    if (kind != 2 && !seen_in_reset) begin
      $display("%s: note: no STATUS read showed core_in_reset", what);
    end
  endtask

  // Read PARTICLES back to back until the given number of particles has been accepted, and
  // check the age of every count at the edge that completes its read. A count is loaded into
  // the snapshot at a core edge after its transfer, crosses the two-flop synchronizer, is copied
  // into the shadow on the synchronized request and is then taken in the read's wait state, so
  // it is at least one core and four fabric periods old. The first transfer that the count
  // leaves out may be at most the specification's 28 ns old.
  task automatic watch_particle_count(longint target, string what);
    int     pending_seq [$];
    int     seq;
    int     slot;
    int     reads;
    int     count;
    real    done_time;
    real    min_age;
    real    max_lag;
    real    age;
    real    youngest;
    real    oldest_missing;

    min_age = core_period_ns + 4.0 * fabric_period_ns;
    max_lag = lag_bound_ns();
    youngest = 1.0e9;
    oldest_missing = 0.0;
    reads = 0;
    while (accepted_total < target || pending_seq.size() > 0) begin
      while (accepted_total < target && pending_seq.size() < 2) begin
        ahb_push(1'b0, A_PARTICLES, 32'h0, 3'd2, 2'b10, 3'd0, seq);
        pending_seq.push_back(seq);
      end
      seq = pending_seq.pop_front();
      ahb_wait(seq);
      slot = seq % 256;
      done_time = ahb_result_time[slot];
      if (ahb_result_error[slot] || $isunknown(ahb_result_data[slot])) begin
        fail($sformatf("%s: PARTICLES read returned %08h, error %b", what, ahb_result_data[slot],
                       ahb_result_error[slot]));
        continue;
      end
      count = int'(ahb_result_data[slot]);
      reads++;
      if (count > 0) begin
        if (!transfer_time.exists(count)) begin
          fail($sformatf("%s: PARTICLES read %0d, not a count that the port has reached", what,
                         count));
          continue;
        end
        age = done_time - transfer_time[count];
        youngest = age < youngest ? age : youngest;
        if (age < min_age) begin
          fail($sformatf("%s: PARTICLES read %0d %0.3f ns after that transfer, before %0.3f ns",
                         what, count, age, min_age));
        end
      end
      if (transfer_time.exists(count + 1) && transfer_time[count + 1] < done_time) begin
        age = done_time - transfer_time[count + 1];
        oldest_missing = age > oldest_missing ? age : oldest_missing;
        if (age > max_lag) begin
          fail($sformatf("%s: PARTICLES read %0d misses a transfer %0.3f ns old", what, count,
                         age));
        end
      end
    end
    $display("%s: %0d PARTICLES reads, youngest count %0.3f ns, oldest missed transfer %0.3f ns",
             what, reads, youngest, oldest_missing);
  endtask

  // Return a particle whose fraction fields keep all four weights of every axis nonzero.
  function automatic logic [71:0] bypass_particle(int tile, int base_x, int base_y, int base_z);
    logic [15:0] charge;
    charge = 16'(random_range(256, 32767));
    if (chance(50)) begin
      charge = -charge;
    end
    return particle_word({4'(base_x), 12'(random_range(256, 3839))},
                         {4'(base_y), 12'(random_range(256, 3839))},
                         {4'(base_z), 12'(random_range(256, 3839))}, charge, tile, 1'b0);
  endfunction

  // ---------------------------------------------------------------- runs

  task automatic test_workload();
    logic [71:0] words [$];
    logic [63:0] file_digest;
    logic        have_digest;
    int          handle;
    string       line;
    logic [71:0] word;
    logic [63:0] value;
    real         ratio;
    longint      span;

    have_digest = 1'b0;
    file_digest = '0;
    handle = $fopen("tests/cases/workload.hex", "r");
    if (handle == 0) begin
      fail("cannot open tests/cases/workload.hex");
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() < 2) begin
        continue;
      end
      if (line.substr(0, 1) == "//") begin
        if ($sscanf(line, "// digest %h", value) == 1) begin
          file_digest = value;
          have_digest = 1'b1;
        end
      end else if ($sscanf(line, "%h", word) == 1) begin
        words.push_back(word);
      end
    end
    $fclose(handle);
    $display("workload: %0d particles, model digest %016h", words.size(), file_digest);
    if (words.size() != 2048 || !have_digest) begin
      fail("workload file incomplete");
      return;
    end

    settle();
    accepted_total = 0;
    start_frame();
    push_particles(words);
    watch_particle_count(longint'(words.size()), "workload");
    wait_frame_end(20000);
    span = last_accept_cycle - first_accept_cycle + 1;
    ratio = real'(accepted_total) / real'(span);
    $display("workload: %0d particles accepted in %0d cycles", accepted_total, span);
    $display("FIGURE particles_per_cycle %0.6f", ratio);
    if (accepted_total != span) begin
      fail($sformatf("workload rate %0.6f particles per cycle, below 1.0", ratio));
    end
    if (last_digest !== file_digest) begin
      fail($sformatf("drained digest %016h differs from the file's %016h", last_digest,
                     file_digest));
    end
    check_counters("workload");
  endtask

  task automatic test_frames();
    logic [71:0] words [$];
    logic [71:0] next [$];

    settle();

    // one-particle frames to each tile, the next frame offered right after last
    $display("frames: one-particle frames to each tile");
    for (int t = 0; t < TILES; t++) begin
      if (t == 3 || t == 7) begin
        words.push_back(placed_particle(t, 12, 12, 4, 1'b1));
      end else begin
        words.push_back(random_particle(t, 1'b1));
      end
    end
    push_particles(words);
    for (int t = 0; t < TILES; t++) begin
      start_frame();
      wait_frame_end(6000);
    end
    words.delete();

    // last on an out-of-range particle, then an empty frame
    $display("frames: last on an out-of-range particle");
    random_frame(words, 5, 0, 1'b0);
    words.push_back(outside_particle(7, 1'b1));
    run_frame(words, 6000);
    words.delete();
    $display("frames: empty frame");
    words.push_back(particle_word(16'h1000, 16'h2000, 16'h1000, 16'h0000, 3, 1'b1));
    run_frame(words, 6000);
    words.delete();

    // Frame boundary on one word and half: frame 1 ends on bank 0 word 41 half 1, frame 2
    // starts there.
    $display("frames: frame boundary on bank 0 word 41 half 1");
    for (int t = 0; t < TILES; t += 7) begin
      words.push_back(placed_particle(t, 2, 2, 0, 1'b1));
      next.push_back(placed_particle(t, 2, 4, 3, 1'b0));
      next.push_back(placed_particle(t, 2, 4, 3, 1'b1));
      push_particles(words);
      push_particles(next);
      start_frame();
      start_frame();
      wait_frame_end(6000);
      words.delete();
      next.delete();
    end

    // Frame 2 starts at the edge at which done rises, on every tile, with frame 1's last and
    // frame 2's first bank 0 point on word 41 half 1 (point 4, 4, 3).
    $display("frames: next frame started with done, word 41 half 1 of bank 0 on every tile");
    for (int t = 0; t < TILES; t++) begin
      words.push_back(particle_word({4'd2, 12'(random_range(1024, 3839))},
                                    {4'd2, 12'(random_range(1024, 3839))},
                                    {4'd0, 12'(random_range(2048, 4095))},
                                    16'(random_range(4096, 32767)), t, t == TILES - 1));
      next.push_back(particle_word({4'd2, 12'(random_range(1024, 3839))},
                                   {4'd4, 12'(random_range(0, 2048))},
                                   {4'd3, 12'(random_range(0, 2048))},
                                   16'(-random_range(4096, 32767)), t, t == TILES - 1));
    end
    start_frame();
    push_particles(words);
    while (frame_state != S_DRAIN) begin
      @(negedge core_clk);
    end
    push_particles(next);
    core_wait(200);
    start = 1'b1;
    while (frame_state != S_ACCUM) begin
      @(negedge core_clk);
    end
    start = 1'b0;
    wait_frame_end(6000);
    words.delete();
    next.delete();

    // Pairs of particles for one tile whose bases differ by (0, 2, 3), (0, 0, 3) and (0, 2, 2)
    // meet on one word and half 1, 2 and 3 cycles apart when the tile takes them 8 cycles
    // apart. First with gaps of 8 to 12 cycles at the port on idle tiles (dropped particles fill
    // the gaps), then as a backlog that the tile takes every 8 cycles.
    $display("frames: back-to-back particles for one tile, bypass at distance 1 to 3");
    begin
      int offset_y [4];
      int offset_z [4];
      int base_x;
      int base_y;
      int pick;
      offset_y = '{2, 0, 2, 0};
      offset_z = '{3, 3, 2, 2};
      for (int i = 0; i < 15; i++) begin
        pick = i / 5;
        base_x = random_range(0, 12);
        base_y = random_range(0, 10);
        words.push_back(bypass_particle(i % TILES, base_x, base_y, i % 2));
        for (int gap = 1; gap < 8 + i % 5; gap++) begin
          words.push_back(outside_particle(random_range(0, 7), 1'b0));
        end
        words.push_back(bypass_particle(i % TILES, base_x, base_y + offset_y[pick],
                                        i % 2 + offset_z[pick]));
      end
      for (int t = 0; t < TILES; t++) begin
        for (int i = 0; i < 7; i++) begin
          pick = i / 2;
          base_x = random_range(0, 12);
          base_y = random_range(0, 10);
          words.push_back(bypass_particle(t, base_x, base_y, i % 2));
          words.push_back(bypass_particle(t, base_x, base_y + offset_y[pick],
                                          i % 2 + offset_z[pick]));
        end
      end
    end
    words[words.size() - 1][67] = 1'b1;
    run_frame(words, 8000);
    words.delete();

    // start pulses in ACCUM and DRAIN are ignored
    $display("frames: start during a frame");
    start_frame();
    random_frame(words, 40, 0, 1'b0);
    push_particles(words);
    core_wait(20);
    pulse_start();
    words.delete();
    words.push_back(random_particle(5, 1'b1));
    push_particles(words);
    while (frame_state != S_DRAIN) begin
      @(negedge core_clk);
    end
    core_wait(600);
    pulse_start();
    wait_frame_end(6000);
    core_wait(100);
    words.delete();

    check_counters("frames");
  endtask

  task automatic test_drain();
    logic [71:0] words [$];

    settle();
    $display("drain: drain_ready low for long random stretches");
    drain_mode = 1;
    random_frame(words, 200, 0, 1'b1);
    run_frame(words, 60000);
    words.delete();

    $display("drain: drain_ready toggling every cycle");
    drain_mode = 2;
    random_frame(words, 200, 0, 1'b1);
    run_frame(words, 20000);
    words.delete();

    $display("drain: drain_ready random");
    drain_mode = 3;
    random_frame(words, 50, 0, 1'b1);
    run_frame(words, 20000);
    drain_mode = 0;
    check_counters("drain");
  endtask

  task automatic test_bins();
    logic [71:0] words [$];
    longint      mark;
    longint      mark_cycle;
    real         rate;
    int          counts [8];
    int          largest;
    longint      first_cycle;

    settle();

    // back-to-back bins for the east-most tile, then a bin of 300
    $display("bins: two bins of 128 for tile 7, then 300 for tile 3");
    for (int i = 0; i < 256; i++) begin
      words.push_back(random_particle(7, 1'b0));
    end
    for (int i = 0; i < 300; i++) begin
      words.push_back(random_particle(3, 1'b0));
    end
    for (int i = 0; i < 20; i++) begin
      words.push_back(random_particle(0, i == 19));
    end
    mark = accepted_total;
    start_frame();
    push_particles(words);
    wait_accepted(mark + 256 + 172, 20000);
    mark_cycle = last_accept_cycle;
    wait_accepted(mark + 256 + 300, 20000);
    rate = real'(128) / real'(last_accept_cycle - mark_cycle);
    $display("bins: tile 3 bin ran at %0.4f particles per cycle once its feeder filled", rate);
    if (rate < 0.9 / 8.0) begin
      fail($sformatf("input rate %0.4f with one full feeder, below the tile's rate", rate));
    end
    wait_frame_end(20000);
    words.delete();

    // unequal bins in tile rotation
    $display("bins: bins of 128 and 64 in rotation, two rounds");
    for (int t = 0; t < TILES; t++) begin
      counts[t] = 0;
    end
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < TILES; t++) begin
        for (int i = 0; i < (t % 2 == 0 ? 128 : 64); i++) begin
          words.push_back(random_particle(t, 1'b0));
          counts[t]++;
        end
      end
    end
    words[words.size() - 1][67] = 1'b1;
    largest = 0;
    for (int t = 0; t < TILES; t++) begin
      largest = counts[t] > largest ? counts[t] : largest;
    end
    mark = accepted_total;
    start_frame();
    push_particles(words);
    wait_accepted(mark + 1, 20000);
    first_cycle = last_accept_cycle;
    wait_accepted(mark + longint'(words.size()), 20000);
    rate = real'(words.size()) / real'(last_accept_cycle - first_cycle + 1);
    $display("bins: %0d particles in %0d cycles, %0.4f particles per cycle", words.size(),
             last_accept_cycle - first_cycle + 1, rate);
    if (last_accept_cycle - first_cycle + 1 > longint'(10 * largest + 256)) begin
      fail("unequal bins: input slower than the busiest tile allows");
    end
    wait_frame_end(20000);
    check_counters("bins");
  endtask

  // The particle waiting at the port must be taken at the edge where particle_ready rises, and
  // that edge must come after the 128 cycles of the clear.
  task automatic check_first_accept(longint release_cycle, string what);
    if (ready_rise_cycle == 0 || first_accept_cycle != ready_rise_cycle) begin
      fail($sformatf("%s: first particle accepted at cycle %0d, particle_ready rose at %0d", what,
                     first_accept_cycle, ready_rise_cycle));
    end
    if (ready_rise_cycle - release_cycle < 128) begin
      fail($sformatf("%s: particle_ready rose %0d cycles after the reset, before the clear ended",
                     what, ready_rise_cycle - release_cycle));
    end
    $display("%s: particle_ready rose %0d cycles after the reset ended", what,
             ready_rise_cycle - release_cycle);
  endtask

  task automatic test_clear_start();
    logic [71:0] words [$];
    longint      release_cycle;

    // first particle to tile 7 offered before ready rises, start at the first edge after the
    // core reset synchronizer releases
    $display("clear_start: start at the first edge after reset, particle to tile 7 waiting");
    words.push_back(placed_particle(7, 12, 12, 4, 1'b0));
    random_frame(words, 30, 0, 1'b1);
    push_particles(words);
    words.delete();
    core_reset(reset_ns());
    release_cycle = core_cycle;
    ready_rise_cycle = 0;
    accepted_total = 0;
    @(posedge core_clk);
    @(posedge core_clk);
    @(negedge core_clk);
    start = 1'b1;
    @(negedge core_clk);
    start = 1'b0;
    wait_frame_end(10000);
    check_first_accept(release_cycle, "start right after reset");

    // start in the middle of the clear
    $display("clear_start: start during the clear after a core reset");
    words.push_back(placed_particle(7, 12, 0, 4, 1'b0));
    random_frame(words, 20, 0, 1'b1);
    push_particles(words);
    words.delete();
    core_phase(0.37);
    core_reset(reset_ns());
    release_cycle = core_cycle;
    ready_rise_cycle = 0;
    accepted_total = 0;
    core_wait(40);
    pulse_start();
    wait_frame_end(10000);
    check_first_accept(release_cycle, "start during the clear");

    // a start held for three cycles in IDLE makes one frame
    $display("clear_start: start held for three cycles");
    core_wait(4);
    @(negedge core_clk);
    start = 1'b1;
    core_wait(3);
    start = 1'b0;
    random_frame(words, 10, 0, 1'b1);
    push_particles(words);
    wait_frame_end(10000);
    core_wait(200);
    words.delete();
    settle();
    check_counters("clear_start");
  endtask

  task automatic test_ahb();
    logic [31:0] rdata;
    logic [71:0] words [$];
    int          seq [4];
    logic        error;

    settle();

    // register map
    $display("ahb: register map");
    expect_id(A_ID, "ID");
    expect_id(A_ID | 12'h3, "ID, haddr[1:0] ignored");
    expect_read(A_CONFIG, 32'hFF, "CONFIG after reset");
    expect_read(A_COMMAND, 32'h0, "COMMAND");
    expect_read(A_STATUS, 32'h0, "STATUS while idle");
    expect_read(A_PARTICLES, 32'h0, "PARTICLES after reset");
    ahb_write(A_ID, 32'h1234_5678);
    expect_id(A_ID, "ID after a write");
    ahb_write(A_STATUS, 32'hFFFF_FFFF);
    ahb_write(A_PARTICLES, 32'hFFFF_FFFF);
    ahb_write(A_DROPPED, 32'hFFFF_FFFF);
    ahb_write(A_FRAMES, 32'hFFFF_FFFF);
    check_counters("read-only writes");
    ahb_write(A_CONFIG, 32'hA5A5_A55A);
    expect_read(A_CONFIG, 32'h5A, "CONFIG reserved bits");
    ahb_write(A_CONFIG | 12'h2, 32'h0000_00C3);
    expect_read(A_CONFIG, 32'hC3, "CONFIG, haddr[1:0] ignored");
    foreach (seq[i]) begin
      seq[i] = 0;
    end
    for (int address = 'h01C; address < 'h400; address += 'h0E4) begin
      ahb_write(12'(address), 32'hFFFF_FFFF);
      expect_read(12'(address), 32'h0, "unmapped address");
    end
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    expect_read(12'hFFC, 32'h0, "unmapped address");
    expect_read(A_CONFIG, 32'hC3, "CONFIG after unmapped writes");

    // transfers to another slave are ignored, also while it holds ahb_hready low
    ahb_other_percent = 30;
    for (int i = 0; i < 20; i++) begin
      expect_read(A_CONFIG, 32'hC3, "CONFIG with other slaves' transfers");
    end
    ahb_other_waits_max = 3;
    for (int i = 0; i < 20; i++) begin
      expect_read(A_CONFIG, 32'hC3, "CONFIG with another slave's wait states");
    end
    ahb_other_waits_max = 0;
    ahb_other_percent = 0;

    // sizes other than a word
    $display("ahb: ERROR responses");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1'b0, A_ID, 3'(size), "size");
        expect_error(1'b1, A_CONFIG, 3'(size), "size");
        expect_error(1'b0, 12'h100, 3'(size), "size, unmapped");
        expect_error(1'b1, 12'h100, 3'(size), "size, unmapped");
      end
    end
    expect_read(A_CONFIG, 32'hC3, "CONFIG after ERROR writes");

    // pipelined transfers: a burst of reads and a write right after a write
    $display("ahb: pipelined transfers and held writes");
    write_config(8'hFF);
    settle();
    ahb_push(1'b0, A_PARTICLES, 32'h0, 3'd2, 2'b10, 3'd1, seq[0]);
    ahb_push(1'b0, A_DROPPED, 32'h0, 3'd2, 2'b11, 3'd1, seq[1]);
    ahb_push(1'b0, A_FRAMES, 32'h0, 3'd2, 2'b11, 3'd1, seq[2]);
    ahb_push(1'b0, A_ID, 32'h0, 3'd2, 2'b11, 3'd1, seq[3]);
    ahb_wait(seq[3]);
    check_id(ahb_result_data[seq[3] % 256], "burst of reads");
    if (ahb_result_data[seq[0] % 256] !== 32'h0) begin
      fail("burst of reads");
    end
    ahb_push(1'b1, A_CONFIG, 32'h0000_000F, 3'd2, 2'b10, 3'd0, seq[0]);
    ahb_push(1'b1, A_CONFIG, 32'h0000_00F0, 3'd2, 2'b10, 3'd0, seq[1]);
    ahb_push(1'b0, A_CONFIG, 32'h0, 3'd2, 2'b10, 3'd0, seq[2]);
    ahb_wait(seq[2]);
    $display("ahb: second CONFIG write waited %0d cycles", ahb_result_waits[seq[1] % 256]);
    if (ahb_result_data[seq[2] % 256] !== 32'hF0) begin
      fail($sformatf("CONFIG after two writes: %08h", ahb_result_data[seq[2] % 256]));
    end
    fabric_wait(3);
    ahb_push(1'b1, A_CONFIG, 32'h0000_00FF, 3'd2, 2'b10, 3'd0, seq[0]);
    fabric_wait(3);
    ahb_push(1'b1, A_COMMAND, 32'h0000_0000, 3'd2, 2'b10, 3'd0, seq[1]);
    ahb_wait(seq[1]);
    $display("ahb: COMMAND write behind CONFIG waited %0d cycles", ahb_result_waits[seq[1] % 256]);
    settle();

    // three CONFIG writes back to back, the third held behind the second's transfer
    $display("ahb: three CONFIG writes back to back, 8 times");
    begin
      logic [7:0] values [3];
      logic [7:0] seen;
      int         longest;
      longest = 0;
      for (int rep = 0; rep < 8; rep++) begin
        for (int i = 0; i < 3; i++) begin
          values[i] = 8'(random32());
        end
        fabric_wait(rep % 3);
        #(0.17 * rep);
        for (int i = 0; i < 3; i++) begin
          ahb_push(1'b1, A_CONFIG, {24'h0, values[i]}, 3'd2, 2'b10, 3'd0, seq[i]);
        end
        ahb_wait(seq[2]);
        for (int i = 0; i < 3; i++) begin
          if (ahb_result_error[seq[i] % 256]) begin
            fail($sformatf("CONFIG write %0d of 3 got ERROR", i + 1));
          end
          if (ahb_result_waits[seq[i] % 256] > 14) begin
            fail($sformatf("CONFIG write %0d of 3: %0d wait states, more than 15 cycles in all",
                           i + 1, ahb_result_waits[seq[i] % 256]));
          end
        end
        if (ahb_result_waits[seq[2] % 256] > longest) begin
          longest = ahb_result_waits[seq[2] % 256];
        end
        $display("ahb: writes %02h %02h %02h waited %0d, %0d and %0d cycles", values[0], values[1],
                 values[2], ahb_result_waits[seq[0] % 256], ahb_result_waits[seq[1] % 256],
                 ahb_result_waits[seq[2] % 256]);
        expect_read(A_CONFIG, {24'h0, values[2]}, "CONFIG after three writes");
        settle();
        start_frame();
        probe_enable_exact($sformatf("three writes, step %0d", rep), seen);
        if (seen !== values[2]) begin
          fail($sformatf("three writes: core applied %02h, last write was %02h", seen, values[2]));
        end
        finish_frame(4);
      end
      $display("ahb: the third write waited at most %0d cycles", longest);
    end
    write_config(8'hFF);
    settle();

    // STATUS in a frame, counters and clear_counters
    $display("ahb: STATUS and counters in a frame");
    start_frame();
    core_wait(10);
    fabric_wait(48);
    expect_read(A_STATUS, 32'h18, "STATUS in an open frame");
    random_frame(words, 30, 20, 1'b0);
    push_particles(words);
    wait_accepted(accepted_total + 30, 2000);
    check_counters("open frame");
    words.delete();
    words.push_back(outside_particle(2, 1'b1));
    push_particles(words);
    wait_frame_end(6000);
    check_counters("after a frame");
    expect_read(A_STATUS, 32'h0, "STATUS after a frame");
    ahb_write(A_COMMAND, 32'hFFFF_FFFE);
    check_counters("COMMAND without clear_counters");
    ahb_write(A_COMMAND, 32'h0000_0001);
    check_counters("after clear_counters");
    ahb_access(1'b1, A_COMMAND, 32'h1, 3'd1, rdata, error);
    if (!error) begin
      fail("COMMAND with hsize 1 expected ERROR");
    end
  endtask

  task automatic test_config();
    logic [71:0] words [$];

    settle();

    // disabled tiles, last on a disabled tile
    $display("config: tile_enable 5a");
    write_config(8'h5A);
    settle();
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < 4; i++) begin
        words.push_back(random_particle(t, 1'b0));
      end
    end
    words.push_back(random_particle(0, 1'b1));
    run_frame(words, 6000);
    check_counters("tile_enable 5a");
    words.delete();

    // a write during a frame applies from the next start
    $display("config: CONFIG written during a frame");
    start_frame();
    random_frame(words, 40, 0, 1'b0);
    push_particles(words);
    words.delete();
    write_config(8'hA5);
    settle();
    random_frame(words, 40, 0, 1'b1);
    push_particles(words);
    words.delete();
    wait_frame_end(6000);
    random_frame(words, 40, 0, 1'b1);
    run_frame(words, 6000);
    words.delete();

    // every tile disabled
    $display("config: tile_enable 00");
    write_config(8'h00);
    settle();
    random_frame(words, 40, 10, 1'b1);
    run_frame(words, 6000);
    check_counters("tile_enable 00");
    words.delete();
    write_config(8'hFF);
    settle();
    expect_read(A_CONFIG, 32'hFF, "CONFIG");
  endtask

  task automatic test_reset_core();
    logic [71:0] words [$];
    logic [31:0] rdata;
    logic        error;
    logic        seen_okay;
    logic        seen_zero;
    int          seq [2];
    logic [7:0]  mask;

    // status and counters from the first fabric cycle after power-up
    $display("reset_core: STATUS and PARTICLES read back to back from the power-up reset");
    poll_counters(64, 0, 32'h0, "power-up reads");

    settle();

    // configuration, then the core reset alone
    $display("reset_core: CONFIG 3c, then a core reset alone");
    write_config(8'h3C);
    settle();
    core_phase(0.61);
    core_reset(reset_ns());
    settle();
    probe_tile_enable("tile_enable 3c after a core reset");
    finish_frame(20);

    // accesses during a long core reset and right after it
    $display("reset_core: accesses during and after a core reset");
    fork
      core_reset(80.0);
      begin
        fabric_wait(8);
        expect_read(A_STATUS, 32'h1, "STATUS during a core reset");
        expect_read(A_PARTICLES, 32'h0, "PARTICLES during a core reset");
        expect_read(A_FRAMES, 32'h0, "FRAMES during a core reset");
        expect_error(1'b1, A_COMMAND, 3'd2, "COMMAND during a core reset");
        ahb_write(A_CONFIG, 32'h0F);
        expect_read(A_CONFIG, 32'h0F, "CONFIG written during a core reset");
      end
    join
    seen_okay = 1'b0;
    seen_zero = 1'b0;
    for (int i = 0; i < 24; i++) begin
      ahb_access(1'b1, A_COMMAND, 32'h0, 3'd2, rdata, error);
      if (seen_okay && error) begin
        fail("COMMAND ERROR after an OKAY once the core left reset");
      end
      seen_okay |= !error;
      ahb_read(A_STATUS, rdata);
      if (seen_zero && rdata[0]) begin
        fail("STATUS.core_in_reset rose again");
      end
      seen_zero |= !rdata[0];
    end
    if (!seen_okay || !seen_zero) begin
      fail("the fabric did not see the core leave reset");
    end
    settle();
    probe_tile_enable("CONFIG written during a core reset");
    finish_frame(10);

    // a CONFIG write held behind a transfer when the core reset asserts
    $display("reset_core: held CONFIG write and a core reset");
    write_config(8'h81);
    fabric_wait(1);
    ahb_push(1'b1, A_CONFIG, 32'h7E, 3'd2, 2'b10, 3'd0, seq[0]);
    while (!(ahb_data_active && ahb_data_seq == seq[0]) && ahb_completed <= seq[0]) begin
      @(negedge fabric_clk);
    end
    fabric_wait(1);
    $display("reset_core: held write in its data phase: %0d", ahb_completed <= seq[0]);
    core_reset(reset_ns());
    ahb_wait(seq[0]);
    settle();
    probe_tile_enable("held CONFIG write across a core reset");

    // a core reset in each cycle of the configuration handshake
    $display("reset_core: core reset in each cycle of the configuration handshake");
    for (int step = 0; step < 32; step++) begin
      mask = 8'(random32()) & ~(8'h1 << (step % 8));
      ahb_write(A_CONFIG, {24'h0, mask});
      #(0.1 + step * fabric_period_ns / 2.0);
      core_reset(reset_ns());
      settle();
      probe_tile_enable($sformatf("core reset at step %0d", step));
    end

    // A core reset that asserts in the last cycle of a CONFIG write, so that the fabric side
    // sees it in the cycle in which it loads the transfer. The written value must still reach
    // the core after the reset.
    $display("reset_core: core reset in the last cycle of a CONFIG write, 8 steps");
    for (int step = 0; step < 8; step++) begin
      settle();
      mask = 8'(random32()) & ~(8'h1 << step);
      ahb_push(1'b1, A_CONFIG, {24'h0, mask}, 3'd2, 2'b10, 3'd0, seq[0]);
      while (!(ahb_data_active && ahb_data_seq == seq[0])) begin
        @(negedge fabric_clk);
      end
      #(fabric_period_ns * (0.6 + 0.1 * real'(step)));
      core_reset(reset_ns());
      ahb_wait(seq[0]);
      if (ahb_result_error[seq[0] % 256]) begin
        fail($sformatf("core reset in a CONFIG write, step %0d: the write got ERROR", step));
      end
      settle();
      probe_tile_enable($sformatf("core reset in a CONFIG write, step %0d", step));
    end
    finish_frame(20);
    write_config(8'hFF);
    settle();
    check_counters("reset_core");

    // back-to-back reads across a core reset alone, with counters nonzero before it
    $display("reset_core: STATUS and PARTICLES read back to back across a core reset");
    for (int step = 0; step < 4; step++) begin
      logic [31:0] old_count;
      start_frame();
      random_frame(words, 20 + 7 * step, 10, 1'b0);
      push_particles(words);
      words.delete();
      wait_accepted(accepted_total + longint'(20 + 7 * step), 2000);
      check_counters($sformatf("before the core reset of read step %0d", step));
      old_count = particles;
      fork
        poll_counters(40, 1, old_count, $sformatf("reads across core reset %0d", step));
        begin
          fabric_wait(6 + step);
          core_phase(0.1 + 0.27 * step);
          core_reset(reset_ns());
        end
      join
      settle();
      check_counters($sformatf("after read step %0d", step));
    end

    // A clear_counters write and a minimum core reset that starts 0 to 8 fabric cycles after
    // the write completes, which takes in the core's action on the clear 3.6 to 4.2 cycles
    // after it. The particles sent after the reset must all be counted.
    $display("reset_core: clear_counters followed by a core reset, 17 offsets");
    for (int step = 0; step < 17; step++) begin
      longint mark;
      if (frame_state == S_IDLE) begin
        start_frame();
      end
      random_frame(words, 80, 5, 1'b0);
      push_particles(words);
      words.delete();
      mark = accepted_total;
      wait_accepted(mark + 20, 2000);
      ahb_push(1'b1, A_COMMAND, 32'h1, 3'd2, 2'b10, 3'd0, seq[0]);
      while (ahb_completed <= seq[0]) begin
        #(0.005);
      end
      if (ahb_result_error[seq[0] % 256]) begin
        fail($sformatf("clear step %0d: COMMAND got ERROR", step));
      end
      wait_until(ahb_result_time[seq[0] % 256] + real'(step) * fabric_period_ns / 2.0);
      core_reset(reset_ns());
      flush_particles();
      core_wait(3);
      pulse_start();
      random_frame(words, 10 + step, 5, 1'b0);
      mark = accepted_total;
      push_particles(words);
      words.delete();
      wait_accepted(mark + longint'(10 + step), 2000);
      check_counters($sformatf("clear and core reset at offset %0d", step));
    end
    finish_frame(10);
    check_counters("clear and core reset");
  endtask

  task automatic test_reset_fabric();
    logic [71:0] words [$];
    int          seq [2];
    logic [7:0]  mask;

    settle();

    // configuration, then the fabric reset alone
    $display("reset_fabric: CONFIG 0f, then a fabric reset alone");
    write_config(8'h0F);
    settle();
    @(posedge fabric_clk);
    #(0.3);
    fabric_reset(reset_ns());
    expect_id(A_ID, "ID right after the fabric reset");
    expect_read(A_CONFIG, 32'hFF, "CONFIG after a fabric reset");
    settle();
    random_frame(words, 80, 0, 1'b1);
    run_frame(words, 8000);
    words.delete();
    check_counters("fabric reset alone");

    // a fabric reset in mid-traffic, with accesses queued for the first cycle after it
    $display("reset_fabric: fabric reset during a frame");
    start_frame();
    random_frame(words, 300, 5, 1'b1);
    push_particles(words);
    words.delete();
    core_wait(100);
    @(posedge fabric_clk);
    #(0.1);
    fork
      fabric_reset(reset_ns());
      begin
        ahb_push(1'b0, A_ID, 32'h0, 3'd2, 2'b10, 3'd0, seq[0]);
        ahb_push(1'b1, A_CONFIG, 32'hE7, 3'd2, 2'b10, 3'd0, seq[1]);
      end
    join
    ahb_wait(seq[1]);
    check_id(ahb_result_data[seq[0] % 256], "ID read in the first cycle after the fabric reset");
    expect_read(A_CONFIG, 32'hE7, "CONFIG written in the first cycle after the fabric reset");
    wait_frame_end(12000);
    settle();
    check_counters("fabric reset in a frame");
    probe_tile_enable("CONFIG e7 after a fabric reset");
    finish_frame(5);

    // A fabric reset that asserts in each of the four cycles of another slave's transfers, three
    // of which are wait states. No data phase of this slave is open, so it must come out idle.
    $display("reset_fabric: fabric reset during another slave's wait states, 4 steps");
    for (int step = 0; step < 4; step++) begin
      ahb_other_percent = 100;
      ahb_other_waits_min = 3;
      ahb_other_waits_max = 3;
      fabric_wait(8 + step);
      #(0.2);
      fabric_reset(reset_ns());
      ahb_other_percent = 0;
      ahb_other_waits_min = 0;
      ahb_other_waits_max = 0;
      expect_id(A_ID, $sformatf("ID after a fabric reset in wait states, step %0d", step));
      expect_read(A_CONFIG, 32'hFF, "CONFIG after a fabric reset in wait states");
    end
    settle();

    // a CONFIG write held behind a transfer when the fabric reset asserts
    $display("reset_fabric: held CONFIG write and a fabric reset");
    write_config(8'h24);
    fabric_wait(1);
    ahb_push(1'b1, A_CONFIG, 32'hDB, 3'd2, 2'b10, 3'd0, seq[0]);
    while (!(ahb_data_active && ahb_data_seq == seq[0]) && ahb_completed <= seq[0]) begin
      @(negedge fabric_clk);
    end
    fabric_wait(1);
    if (ahb_completed > seq[0]) begin
      $display("reset_fabric: note: second write was not held");
    end
    fabric_reset(reset_ns());
    ahb_wait(seq[0]);
    expect_read(A_CONFIG, 32'hDB, "CONFIG after a held write across a fabric reset");
    settle();
    probe_tile_enable("held CONFIG write across a fabric reset");
    core_reset(reset_ns());

    // a fabric reset in each cycle of the configuration handshake; a core reset ends each
    // step's frame
    $display("reset_fabric: fabric reset in each cycle of the configuration handshake");
    for (int step = 0; step < 32; step++) begin
      settle();
      mask = 8'(random32()) & ~(8'h1 << (step % 8));
      ahb_write(A_CONFIG, {24'h0, mask});
      #(0.1 + step * fabric_period_ns / 2.0);
      fabric_reset(reset_ns());
      settle();
      probe_tile_enable($sformatf("fabric reset at step %0d", step));
      if (step != 31) begin
        core_phase(0.2);
        core_reset(reset_ns());
      end
    end
    finish_frame(20);
    check_counters("reset_fabric");

    // Both resets, the fabric side released first with a CONFIG write in its first cycle, the
    // core 1 to 2 fabric cycles later. The first frame may apply ff or the written value, and
    // after config_pending clears the core must hold the written value.
    $display("reset_fabric: both resets, fabric released first, CONFIG in its first cycle");
    for (int step = 0; step < 9; step++) begin
      logic [7:0] seen;
      real        delay;
      mask = 8'(random32()) & ~(8'h1 << (step % 8));
      delay = fabric_period_ns * (1.0 + 0.125 * real'(step));
      core_phase(real'(random_range(0, 99)) / 100.0);
      avoid_edges();
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      ahb_push(1'b1, A_CONFIG, {24'h0, mask}, 3'd2, 2'b10, 3'd0, seq[0]);
      #(reset_ns());
      avoid_edges();
      fabric_rst_n = 1'b1;
      #(delay);
      avoid_edges();
      core_rst_n = 1'b1;
      flush_particles();

      // first frame, started in the clear once the write has completed
      ahb_wait(seq[0]);
      core_cfg = cfg_master;
      core_cfg_known = 1'b1;
      pulse_start();
      probe_enable_exact($sformatf("first frame, core %0.3f ns after the fabric", delay), seen);
      if (ahb_result_error[seq[0] % 256]) begin
        fail($sformatf("fabric first, step %0d: CONFIG write got ERROR", step));
      end
      if (seen !== 8'hFF && seen !== mask) begin
        fail($sformatf("fabric first, step %0d: first frame applied %02h, expected ff or %02h",
                       step, seen, mask));
      end
      finish_frame(8);

      // second frame after the transfers have settled
      settle();
      expect_read(A_CONFIG, {24'h0, mask}, "CONFIG written in the first fabric cycle");
      start_frame();
      probe_enable_exact($sformatf("second frame, step %0d", step), seen);
      if (seen !== mask) begin
        fail($sformatf("fabric first, step %0d: core ended at %02h, written %02h", step, seen,
                       mask));
      end
      check_counters($sformatf("fabric first, step %0d", step));
    end
    finish_frame(8);
    write_config(8'hFF);
    settle();
    check_counters("fabric released first");
  endtask

  task automatic test_reset_traffic();
    logic [71:0] words [$];
    real         phases [3];
    longint      mark;

    phases[0] = 0.95;
    phases[1] = 0.5;
    phases[2] = 0.1;
    settle();

    // reset with feeders holding particles
    $display("reset_traffic: core reset in mid-traffic");
    drain_mode = 3;
    start_frame();
    random_frame(words, 400, 5, 1'b1);
    push_particles(words);
    words.delete();
    core_wait(random_range(150, 300));
    core_phase(0.8);
    core_reset(reset_ns());
    flush_particles();
    random_frame(words, 100, 5, 1'b1);
    run_frame(words, 20000);
    words.delete();

    // a core reset in each cycle of a stream of transfers
    $display("reset_traffic: core reset in each cycle of a particle stream");
    drain_mode = 0;
    for (int step = 0; step < 24; step++) begin
      settle();
      check_counters($sformatf("after the reset of step %0d", step));
      start_frame();
      random_frame(words, 48, 0, 1'b0);
      push_particles(words);
      words.delete();
      mark = accepted_total;
      wait_accepted(mark + 1, 1000);
      repeat (step) @(posedge core_clk);
      #(phases[step % 3] * core_period_ns);
      core_reset(reset_ns());
    end
    flush_particles();
    settle();
    check_counters("after the last stream reset");
    random_frame(words, 64, 0, 1'b1);
    run_frame(words, 8000);
    words.delete();

    // a core reset in the flush and in the drain
    $display("reset_traffic: core reset in the flush");
    random_frame(words, 64, 0, 1'b1);
    start_frame();
    push_particles(words);
    words.delete();
    while (frame_state != S_DRAIN) begin
      @(negedge core_clk);
    end
    core_phase(0.9);
    core_reset(reset_ns());
    random_frame(words, 64, 0, 1'b1);
    run_frame(words, 8000);
    words.delete();

    $display("reset_traffic: core reset in the drain");
    drain_mode = 2;
    random_frame(words, 64, 0, 1'b1);
    start_frame();
    push_particles(words);
    words.delete();
    while (frame_state != S_DRAIN || beat_count < 1500) begin
      @(negedge core_clk);
    end
    core_phase(0.95);
    core_reset(reset_ns());
    flush_particles();
    random_frame(words, 64, 0, 1'b1);
    run_frame(words, 12000);
    words.delete();
    drain_mode = 0;
    settle();
    check_counters("reset_traffic");
  endtask

  // Reset in a frame that is taking particles, shortly after a CONFIG write, so that the reset
  // meets the configuration transfer at a random point. A checked frame follows, and its probe
  // shows the tile_enable that the core received.
  task automatic reset_in_traffic(int kind, string what);
    logic [71:0] words [$];
    logic [7:0]  mask;
    int          seq;
    start_frame();
    random_frame(words, 160, 5, 1'b1);
    push_particles(words);
    words.delete();
    core_wait(random_range(30, 90));
    mask = 8'(random32());
    ahb_push(1'b1, A_CONFIG, {24'h0, mask}, 3'd2, 2'b10, 3'd0, seq);
    ahb_wait(seq);
    fabric_wait(random_range(0, 6));
    #(real'(random_range(0, 99)) * fabric_period_ns / 100.0);
    case (kind)
      0: core_reset(reset_ns());
      1: fabric_reset(reset_ns());
      default: both_reset(reset_ns(), 0.0);
    endcase
    if (kind == 1) begin
      wait_frame_end(16000);
    end else begin
      flush_particles();
    end
    expect_read(A_CONFIG, kind == 0 ? {24'h0, mask} : 32'hFF, {what, ": CONFIG"});
    settle();
    probe_tile_enable(what);
    finish_frame(10);
    check_counters(what);
  endtask

  // Open a frame and stream 200 random particles into it
  task automatic stream_into_frame();
    logic [71:0] words [$];
    start_frame();
    random_frame(words, 200, 0, 1'b1);
    push_particles(words);
  endtask

  task automatic checked_frame(string what);
    logic [71:0] words [$];
    random_frame(words, 100, 0, 1'b1);
    run_frame(words, 8000);
    check_counters(what);
  endtask

  // Read PARTICLES back to back while the caller resets both sides, and fail on any count read
  // after the fabric side has seen the core reset. No particle is offered until the next start,
  // so any such count is a snapshot from before the reset.
  task automatic poll_particles_after_reset(int reads, string what, output int stale);
    int          pending_seq [$];
    int          issued;
    int          checked;
    int          seq;
    int          slot;
    logic [31:0] value;
    real         start_time;
    real         done_time;

    start_time = $realtime;
    stale = 0;
    issued = 0;
    checked = 0;
    while (checked < reads) begin
      while (issued < reads && issued - checked < 3) begin
        ahb_push(1'b0, A_PARTICLES, 32'h0, 3'd2, 2'b10, 3'd0, seq);
        pending_seq.push_back(seq);
        issued++;
      end
      seq = pending_seq.pop_front();
      ahb_wait(seq);
      checked++;
      slot = seq % 256;
      value = ahb_result_data[slot];
      done_time = ahb_result_time[slot];
      if (ahb_result_error[slot] || $isunknown(value)) begin
        fail($sformatf("%s: read of PARTICLES returned %08h%s", what, value,
                       ahb_result_error[slot] ? " with ERROR" : ""));
      end else if (value != 32'h0 && core_reset_time >= start_time
                   && done_time > core_reset_time + 6.0 * fabric_period_ns) begin
        stale++;
        fail($sformatf("%s: PARTICLES read %0d at %0t, %0.3f ns after core_rst_n rose, a count from before the reset",
                       what, value, done_time, done_time - core_release_time));
      end
    end
  endtask

  // Release both resets close together, the fabric reset from 3 ns before to 3 ns after the core
  // reset in steps of 0.25 ns, with the core at 1.5 ns. The fabric side must take no snapshot
  // from before the reset, even when it leaves reset in the core's first cycles out of reset.
  task automatic release_together();
    logic [71:0] words [$];
    real         run_core_ns;
    real         run_fabric_ns;
    real         offset;
    real         length;
    string       what;
    int          stale;
    int          failed_steps;

    run_core_ns = core_period_ns;
    run_fabric_ns = fabric_period_ns;
    set_periods(SLOW_CORE_NS, run_fabric_ns);
    settle();
    length = reset_ns() + 3.0;
    $display("reset_min: both resets released together at core %0.3f ns, fabric %0.3f ns, 25 steps",
             core_period_ns, fabric_period_ns);
    failed_steps = 0;
    for (int step = 0; step < 25; step++) begin
      offset = -3.0 + 0.25 * real'(step);
      what = $sformatf("release together step %0d (fabric %0.2f ns after core)", step, offset);

      // count at least five particles, in an open frame
      flush_particles();
      core_wait(3);
      start_frame();
      random_frame(words, 5, 0, 1'b0);
      push_particles(words);
      words.delete();
      wait_accepted(accepted_total + 5, 2000);
      fabric_wait(40);
      if (particles == 0) begin
        fail($sformatf("%s: no particle counted before the reset", what));
      end

      // reset both from one phase of the clocks and release them offset ns apart
      align_clocks(0.3 * core_period_ns);
      #(0.4);
      fork
        poll_particles_after_reset(24, what, stale);
        begin
          core_reset(length);
          core_release_time = $realtime;
        end
        fabric_reset(length + offset);
      join
      failed_steps += int'(stale != 0);
      flush_particles();
      settle();
    end
    $display("reset_min: release together, %0d of 25 steps read a count from before the reset",
             failed_steps);
    set_periods(run_core_ns, run_fabric_ns);
    settle();
  endtask

  task automatic test_reset_min();
    logic [71:0] words [$];
    real         run_core_ns;
    real         run_fabric_ns;

    settle();
    $display("reset_min: both resets together, %0.3f ns", reset_ns());
    write_config(8'h77);
    settle();
    stream_into_frame();
    core_wait(60);
    core_phase(0.45);
    both_reset(reset_ns(), 0.0);
    flush_particles();
    expect_read(A_CONFIG, 32'hFF, "CONFIG after both resets");
    settle();
    checked_frame("both resets together");

    $display("reset_min: both resets overlapping, fabric 2.3 ns later");
    write_config(8'hEE);
    settle();
    stream_into_frame();
    core_wait(90);
    both_reset(reset_ns(), 2.3);
    flush_particles();
    settle();
    checked_frame("both resets overlapping");

    $display("reset_min: core reset alone, %0.3f ns", reset_ns());
    write_config(8'hBD);
    settle();
    stream_into_frame();
    core_wait(70);
    core_phase(0.05);
    core_reset(reset_ns());
    flush_particles();
    expect_read(A_CONFIG, 32'hBD, "CONFIG after a core reset");
    settle();
    checked_frame("core reset alone");

    $display("reset_min: fabric reset alone, %0.3f ns, in a frame", reset_ns());
    stream_into_frame();
    core_wait(50);
    fabric_reset(reset_ns());
    wait_frame_end(8000);
    expect_read(A_CONFIG, 32'hFF, "CONFIG after a fabric reset");
    settle();
    checked_frame("fabric reset alone");

    // Resets of exactly the minimum that start in each cycle of a status transfer. Both resets
    // together put the status transfer into a known phase on the joint period of the two
    // clocks, and the reset under test then starts 0.6 ns later at each step.
    $display("reset_min: resets at each cycle of a status transfer, 3 kinds x 27 steps");
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 27; step++) begin
        real        reference;
        logic [31:0] old_count;
        string      what;
        what = $sformatf("%s reset at status step %0d",
                         kind == 0 ? "core" : (kind == 1 ? "fabric" : "both"), step);
        align_joint(0.3);
        reference = $realtime;
        both_reset(reset_ns(), 0.0);
        flush_particles();
        core_wait(3);
        pulse_start();
        random_frame(words, 5, 0, 1'b0);
        push_particles(words);
        words.delete();
        wait_until(reference + 200.0);
        old_count = particles;
        if (old_count != 32'd5) begin
          fail($sformatf("%s: %0d particles accepted before the reset, expected 5", what,
                         old_count));
        end
        fork
          poll_counters(24, kind == 1 ? 2 : 1, old_count, what);
          begin
            wait_until(reference + 230.0 + 0.6 * real'(step));
            case (kind)
              0: core_reset(reset_ns());
              1: fabric_reset(reset_ns());
              default: both_reset(reset_ns(), 0.0);
            endcase
          end
        join
        settle();
        check_counters(what);
      end
    end
    checked_frame("status transfer steps");

    // Slower clocks, one at a time and both, each with the three kinds of reset at the minimum
    // for those periods
    run_core_ns = core_period_ns;
    run_fabric_ns = fabric_period_ns;
    for (int setting = 0; setting < 3; setting++) begin
      set_periods(setting == 0 ? run_core_ns : SLOW_CORE_NS,
                  setting == 1 ? run_fabric_ns : SLOW_FABRIC_NS);
      $display("reset_min: core %0.3f ns, fabric %0.3f ns, resets of %0.3f ns in mid-traffic",
               core_period_ns, fabric_period_ns, reset_ns());
      settle();
      for (int kind = 0; kind < 3; kind++) begin
        reset_in_traffic(kind, $sformatf("%s reset at core %0.3f ns, fabric %0.3f ns",
                                         kind == 0 ? "core" : (kind == 1 ? "fabric" : "both"),
                                         core_period_ns, fabric_period_ns));
      end
    end
    set_periods(run_core_ns, run_fabric_ns);
    settle();
    check_counters("after the slower clocks");

    release_together();
    checked_frame("after the resets released together");
  endtask

  task automatic test_random();
    logic [71:0] words [$];
    int          frames_to_run;

    settle();
    frames_to_run = 4;
    for (int i = 0; i < frames_to_run; i++) begin
      drain_mode = random_range(0, 3);
      valid_gap_percent = random_range(0, 3) * 10;
      ahb_other_percent = random_range(0, 2) * 10;
      write_config(i == 0 ? 8'hFF : 8'(random32()));
      settle();
      $display("random: frame %0d, tile_enable %02h, drain mode %0d, gaps %0d%%", i, cfg_master,
               drain_mode, valid_gap_percent);
      random_frame(words, random_range(50, 400), 5, 1'b1);
      run_frame(words, 40000);
      words.delete();
      check_counters($sformatf("random frame %0d", i));
    end
    valid_gap_percent = 0;
    ahb_other_percent = 0;
    drain_mode = 0;
  endtask

  // Keep the particle queue short so that particles flow until the given time, then offer one
  // with last.
  task automatic stream_until(real stop_ns, int outside_percent);
    logic [71:0] words [$];
    while ($realtime < stop_ns) begin
      if (particle_queue.size() < 2) begin
        random_frame(words, 1, outside_percent, 1'b0);
        push_particles(words);
        words.delete();
      end
      @(negedge core_clk);
    end
    words.push_back(random_particle(random_range(0, 7), 1'b1));
    push_particles(words);
  endtask

  // One stream step of status_reset: both resets from a fabric rise phase_ns after a core rise,
  // then a long fabric reset offset_ns later in the step while particles flow, with the frame's
  // last in its middle. Returns whether a check failed.
  task automatic status_reset_step(real phase_ns, real offset_ns, string what,
                                   output logic failed);
    real reference;
    real reset_start;
    real reset_length;
    int  errors_before;

    errors_before = error_count;
    reset_length = LONG_FABRIC_RESET_NS * lag_bound_ns() / STATUS_LAG_NS;
    align_clocks(phase_ns);
    #(0.3);
    reference = $realtime;
    both_reset(reset_ns(), 0.0);
    flush_particles();
    core_wait(3);
    pulse_start();
    reset_start = reference + reset_ns() + 200.0 * core_period_ns + offset_ns;
    fork
      stream_until(reset_start + 0.4 * reset_length, 25);
      begin
        wait_until(reset_start - 12.0);
        poll_counters(40, 2, 32'h0, what);
      end
      begin
        wait_until(reset_start);
        fabric_reset(reset_length);
      end
    join
    settle();
    check_counters(what);
    failed = error_count != errors_before;
    $display("%s: fabric reset of %0.1f ns from %0.2f ns after both resets, %0d failed checks",
             what, reset_length, reset_start - reference, error_count - errors_before);
  endtask

  // A fabric reset that starts anywhere in a status transfer must leave the shadow at 0 or at a
  // snapshot within the lag bound. Each group sets the phase of the clocks itself before every
  // step, so its steps differ only in when the fabric reset starts, and they sweep a span longer
  // than a status transfer can last at the group's periods.
  task automatic test_status_reset();
    logic [71:0] words [$];
    real         reference;
    real         reset_start;
    real         span;
    real         phase;
    string       what;
    int          errors_before;
    int          failed_steps;
    logic        failed;
    real         run_core;
    real         run_fabric;
    real         group_core [4];
    real         group_fabric [4];
    real         group_phase [4] = '{0.1, 0.55, 0.3, 0.3};
    int          group_failed [4];

    run_core = core_period_ns;
    run_fabric = fabric_period_ns;
    group_core = '{run_core, run_core, run_core, 1.5};
    group_fabric = '{run_fabric, run_fabric, 2.0, run_fabric};

    settle();

    // end a frame in the fabric reset, after an earlier frame has set FRAMES to 1
    // Fixed tiles keep the length of both frames the same in every step.
    $display("status_reset: frame end in a fabric reset of %0.1f ns, 10 steps of 1.2 ns",
             2.4 * LONG_FABRIC_RESET_NS);
    failed_steps = 0;
    for (int step = 0; step < 10; step++) begin
      what = $sformatf("status_reset frame end step %0d", step);
      errors_before = error_count;
      align_clocks(0.2 * core_period_ns);
      #(0.3);
      reference = $realtime;
      both_reset(reset_ns(), 0.0);
      flush_particles();
      core_wait(3);
      pulse_start();
      words.push_back(random_particle(0, 1'b1));
      push_particles(words);
      words.delete();
      wait_frame_end(8000);
      start_frame();
      for (int i = 0; i < 40; i++) begin
        words.push_back(i % 4 == 3 ? outside_particle(i % TILES, i == 39)
                                   : random_particle(i % TILES, i == 39));
      end
      push_particles(words);
      words.delete();
      while (frame_state != S_DRAIN || beat_count < BEATS - 110) begin
        @(negedge core_clk);
      end
      reset_start = $realtime + 1.2 * real'(step);
      fork
        begin
          wait_until(reset_start - 12.0);
          poll_counters(48, 2, 32'h0, what);
        end
        begin
          wait_until(reset_start);
          fabric_reset(2.4 * LONG_FABRIC_RESET_NS);
        end
      join
      wait_frame_end(2000);
      settle();
      check_counters(what);
      failed_steps += int'(error_count != errors_before);
      $display("%s: fabric reset %0.2f ns after both resets, %0d failed checks", what,
               reset_start - reference, error_count - errors_before);
    end
    $display("status_reset: frame end, %0d of 10 steps failed", failed_steps);

    // stream particles through the fabric reset in each group of periods and phase
    for (int group = 0; group < 4; group++) begin
      set_periods(group_core[group], group_fabric[group]);
      span = 1.1 * 2.0 * (3.0 * core_period_ns + 3.0 * fabric_period_ns);
      phase = group_phase[group] * core_period_ns;
      $display("status_reset: group %0d, core %0.3f ns, fabric %0.3f ns, phase %0.3f ns, 18 steps of %0.3f ns",
               group, core_period_ns, fabric_period_ns, phase, span / 18.0);
      group_failed[group] = 0;
      for (int step = 0; step < 18; step++) begin
        what = $sformatf("status_reset group %0d step %0d", group, step);
        status_reset_step(phase, span * real'(step) / 18.0, what, failed);
        group_failed[group] += int'(failed);
      end
    end
    set_periods(run_core, run_fabric);
    for (int group = 0; group < 4; group++) begin
      $display("status_reset: group %0d, %0d of 18 steps failed", group, group_failed[group]);
    end
  endtask

  // One step of clear_dropped: a stream of 48 particles at one a cycle, a COMMAND clear while it
  // flows, and a dropped particle placed offset particles behind the head of the queue when the
  // write completes. PARTICLES decides which transfers the clear removed, and DROPPED must count
  // the drops among the others exactly. The core acts on the clear 3.6 to 4.2 fabric cycles
  // after the write, and the check takes 2 to 6. The step also finds the cycle in which the
  // clear landed, from the last transfer that PARTICLES left out, and marks in met the cycle
  // offset of the dropped transfer from it.
  task automatic clear_against_drop(int pass, int offset, real phase_ns, logic [7:0] mask,
                                    ref int met [MEET_SPAN]);
    logic [71:0] drop_word;
    int          tile;
    int          seq;
    real         write_time;
    logic [31:0] particles_read;
    logic [31:0] dropped_read;
    logic [31:0] frames_read;
    int          total;
    int          counted_min;
    int          counted_max;
    int          expected_dropped;
    int          count;
    longint      target;
    int          removed;
    int          drop_index;
    int          meet;
    string       what;

    what = $sformatf("clear_dropped pass %0d offset %0d", pass, offset);
    align_clocks(phase_ns);
    transfer_log_dropped.delete();
    transfer_log_time.delete();
    transfer_log_on = 1'b1;

    // fill the queue in tile rotation over the enabled tiles
    tile = 0;
    for (int i = 0; i < 48; i++) begin
      while (!mask[tile]) begin
        tile = (tile + 1) % TILES;
      end
      particle_queue.push_back(pass == 2 ? outside_particle(tile, 1'b0)
                                         : random_particle(tile, 1'b0));
      tile = (tile + 1) % TILES;
    end
    target = accepted_total + 49;
    core_wait(8);

    // clear, then place the dropped particle
    ahb_push(1'b1, A_COMMAND, 32'h1, 3'd2, 2'b10, 3'd0, seq);
    while (ahb_completed <= seq) begin
      #(0.005);
    end
    if (ahb_result_error[seq % 256]) begin
      fail($sformatf("%s: COMMAND got ERROR", what));
    end
    write_time = ahb_result_time[seq % 256];
    drop_word = pass == 1 ? random_particle(5, 1'b0) : outside_particle(random_range(0, 7), 1'b0);
    if (offset <= particle_queue.size()) begin
      particle_queue.insert(offset, drop_word);
    end else begin
      fail($sformatf("%s: only %0d particles queued at the clear", what, particle_queue.size()));
      particle_queue.push_back(drop_word);
    end
    wait_accepted(target, 400);
    transfer_log_on = 1'b0;

    // read the counters once the core is quiet
    fabric_wait(48);
    ahb_read(A_PARTICLES, particles_read);
    ahb_read(A_DROPPED, dropped_read);
    ahb_read(A_FRAMES, frames_read);
    total = transfer_log_time.size();
    counted_min = 0;
    counted_max = 0;
    for (int i = 0; i < total; i++) begin
      counted_min += int'(transfer_log_time[i] >= write_time + 6.0 * fabric_period_ns);
      counted_max += int'(transfer_log_time[i] >= write_time + 2.0 * fabric_period_ns);
    end
    count = int'(particles_read);
    expected_dropped = 0;
    if (count < counted_min || count > counted_max) begin
      fail($sformatf("%s: PARTICLES read %0d, expected %0d to %0d of the %0d transfers", what,
                     count, counted_min, counted_max, total));
      count = counted_min;
    end
    for (int i = total - count; i < total; i++) begin
      expected_dropped += int'(transfer_log_dropped[i]);
    end
    if (dropped_read > particles_read) begin
      fail($sformatf("%s: DROPPED %0d above PARTICLES %0d", what, dropped_read, particles_read));
    end
    if (dropped_read != 32'(expected_dropped)) begin
      fail($sformatf("%s: DROPPED read %0d, expected %0d, the drops among the last %0d transfers",
                     what, dropped_read, expected_dropped, count));
    end
    if (frames_read != 32'h0) begin
      fail($sformatf("%s: FRAMES read %0d after the clear, expected 0", what, frames_read));
    end

    // find the dropped transfer's cycle against the clear's
    // The clear's cycle is that of the last transfer left out, when the first one counted came
    // in the next cycle.
    removed = total - count - 1;
    drop_index = -1;
    for (int i = 0; i < total; i++) begin
      if (transfer_log_dropped[i] && drop_index < 0) begin
        drop_index = i;
      end
    end
    if (pass != 2 && removed >= 0 && removed + 1 < total && drop_index >= 0) begin
      if (transfer_log_time[removed + 1] - transfer_log_time[removed] < 1.5 * core_period_ns) begin
        meet = int'($floor((transfer_log_time[drop_index] - transfer_log_time[removed])
                           / core_period_ns + 0.5));
        if (meet >= -MEET_REACH && meet <= MEET_REACH) begin
          met[meet + MEET_REACH]++;
        end
        $display("%s: dropped transfer at cycle %0d from the clear's, PARTICLES %0d DROPPED %0d",
                 what, meet, particles_read, dropped_read);
      end else begin
        $display("%s: a gap in the stream at the clear, offset not known", what);
      end
    end

    // take the counts that the design has shown as the model's
    particles = 32'(count);
    dropped = 32'(expected_dropped);
    frames = 32'h0;
    transfer_time.delete();
    dropped_time.delete();
    frame_time.delete();
  endtask

  // A COMMAND clear meets a dropped transfer at each offset of a sweep, first out of range, then
  // for a disabled tile, then in a stream of dropped particles alone. Each pass starts its steps
  // at its own phase of the clocks, and it must meet the clear at every cycle offset from
  // MEET_REACH before the dropped transfer to MEET_REACH after it.
  task automatic test_clear_dropped();
    logic [7:0] mask;
    int         met [MEET_SPAN];
    real        phase;
    string      kind;
    string      offsets;

    settle();
    for (int pass = 0; pass < 3; pass++) begin
      mask = pass == 1 ? 8'hDF : 8'hFF;
      phase = (pass == 0 ? 0.15 : pass == 1 ? 0.6 : 0.35) * core_period_ns;
      case (pass)
        0: kind = "one particle out of range";
        1: kind = "one particle for disabled tile 5";
        default: kind = "every particle out of range";
      endcase
      $display("clear_dropped: pass %0d, tile_enable %02h, %s, phase %0.3f ns", pass, mask, kind,
               phase);
      write_config(mask);
      settle();
      start_frame();
      met = '{default: 0};
      for (int offset = 0; offset <= (pass == 2 ? 3 : 12); offset++) begin
        clear_against_drop(pass, offset, phase, mask, met);
      end
      if (pass != 2) begin
        offsets = "";
        for (int meet = -MEET_REACH; meet <= MEET_REACH; meet++) begin
          offsets = {offsets, $sformatf(" %0d", met[meet + MEET_REACH])};
          if (met[meet + MEET_REACH] == 0) begin
            fail($sformatf("clear_dropped: pass %0d never met the clear %0d cycles from the dropped transfer",
                           pass, meet));
          end
        end
        $display("clear_dropped: pass %0d, steps at offsets %0d to %0d:%s", pass, -MEET_REACH,
                 MEET_REACH, offsets);
      end
      finish_frame(10);
      check_counters($sformatf("clear_dropped pass %0d", pass));
    end
    write_config(8'hFF);
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    // settings
    test_name = "workload";
    seed = 1;
    core_period_ns = 0.680;
    fabric_period_ns = 1.250;
    reset_percent = 100.0;
    watchdog_us = 250.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("reset_percent=%f", reset_percent));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    fabric_phase_ns = real'(random_range(50, 1150)) * fabric_period_ns / 1200.0;

    // state
    error_count = 0;
    message_count = 0;
    first_error = "";
    bank_pin_errors = 0;
    core_cycle = 0;
    fabric_cycle = 0;
    core_release_edges = 0;
    fabric_release_edges = 0;
    core_checks = 1'b0;
    fabric_checks = 1'b0;
    frame_state = S_IDLE;
    frame_open = 1'b0;
    frame_enable = 8'hFF;
    beat_count = 0;
    frame_digest = FNV_OFFSET;
    last_digest = '0;
    frames_seen = 0;
    last_beat_cycle = 0;
    done_previous = 1'b0;
    done_late_reported = 1'b0;
    drain_stalled = 1'b0;
    stalled_data = '0;
    stalled_last = 1'b0;
    drain_mode = 0;
    drain_run = 0;
    particle_queue.delete();
    particle_taken = 1'b0;
    particle_flush = 1'b0;
    valid_gap_percent = 0;
    accepted_total = 0;
    first_accept_cycle = 0;
    last_accept_cycle = 0;
    ready_rise_cycle = 0;
    ready_previous = 1'b0;
    cfg_master = 8'hFF;
    core_cfg = 8'hFF;
    core_cfg_known = 1'b1;
    ahb_queue.delete();
    ahb_issued = 0;
    ahb_completed = 0;
    ahb_addr_active = 1'b0;
    ahb_addr_request = '0;
    ahb_addr_seq = 0;
    ahb_data_active = 1'b0;
    ahb_data_request = '0;
    ahb_data_seq = 0;
    ahb_data_waits = 0;
    ahb_data_started = 1'b0;
    ahb_error_first = 1'b0;
    ahb_data_ours = 1'b0;
    ahb_other_percent = 0;
    ahb_other_waits_min = 0;
    ahb_other_waits_max = 0;
    ahb_other_waits = 0;
    ahb_other_stall = 1'b0;
    ahb_max_waits_seen = 0;
    core_reset_time = -1.0e9;
    core_release_time = -1.0e9;
    active_time = -1.0e9;
    ready_time = -1.0e9;
    clear_time = 0.0;
    transfer_log_on = 1'b0;
    core_rise_time = 0.0;
    fabric_rise_time = 0.0;
    fabric_restart_time = 0.0;
    joint_period_ns = 0.0;
    for (int n = 1; n <= 4000; n++) begin
      real ratio;
      ratio = real'(n) * core_period_ns / fabric_period_ns;
      if (ratio - $floor(ratio + 0.5) < 0.0005 && ratio - $floor(ratio + 0.5) > -0.0005) begin
        joint_period_ns = real'(n) * core_period_ns;
        break;
      end
    end
    reset_grid();
    reset_counters();

    // inputs
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    particle_valid = 1'b0;
    particle_data = '0;
    drain_ready = 1'b1;
    start = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("cse_tb: test %s, seed %0d, core %0.3f ns, fabric %0.3f ns, fabric phase %0.3f ns",
             test_name, seed, core_period_ns, fabric_period_ns, fabric_phase_ns);
    $display("cse_tb: resets of %0.3f ns, %0.0f%% of the minimum", reset_ns(), reset_percent);

    // power-up reset of both domains at the minimum length
    #(0.2);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(0.001);
    core_checks = 1'b1;
    fabric_checks = 1'b1;
    #(reset_ns() - 0.001);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    case (test_name)
      "workload":      test_workload();
      "frames":        test_frames();
      "drain":         test_drain();
      "bins":          test_bins();
      "clear_start":   begin
        test_clear_start();
        test_clear_dropped();
      end
      "ahb":           test_ahb();
      "config":        test_config();
      "reset_core":    test_reset_core();
      "reset_fabric":  begin
        test_reset_fabric();
        test_status_reset();
      end
      "reset_traffic": test_reset_traffic();
      "reset_min":     test_reset_min();
      "status_reset":  test_status_reset();
      "clear_dropped": test_clear_dropped();
      "random":        test_random();
      default:         fail({"unknown test ", test_name});
    endcase

    core_wait(20);
    if (particle_queue.size() != 0) begin
      fail($sformatf("%0d particles never accepted", particle_queue.size()));
    end
    if (fakeregfile_bench_pkg::bank_srams != BANK_SRAMS) begin
      fail($sformatf("bench: %0d bank SRAMs found, %0d expected", fakeregfile_bench_pkg::bank_srams,
                     BANK_SRAMS));
    end
    if (fakeregfile_bench_pkg::bank_pin_checks == 0) begin
      fail("bench: the bank SRAMs' pins were never checked");
    end
    report_bank_pins();
    $display("cse_tb: %0d checks of the pins of %0d bank SRAMs, %0d failed",
             fakeregfile_bench_pkg::bank_pin_checks, fakeregfile_bench_pkg::bank_srams,
             bank_pin_errors);
    $display("cse_tb: %s finished at %0t after %0d core cycles, %0d frames, %0d errors",
             test_name, $realtime, core_cycle, frames_seen, error_count);
    $finish;
  end

  initial begin
    #(0.01);
    #(1000.0 * watchdog_us);
    fail($sformatf("watchdog: %0.1f us of simulated time", watchdog_us));
    $finish;
  end

  final begin
    report_bank_pins();
    print_verdict();
  end

endmodule
