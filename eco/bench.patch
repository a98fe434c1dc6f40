--- a/tb/README.rst
+++ b/tb/README.rst
@@ -94,7 +94,8 @@
 Runs
 ----
 
-The findings are those of the design review's table.
+The findings are those of the design review's table, and F1 and F2 are the two defects that
+metal revision 2 mends (see Metal revision 2 below).
 
 =================  ==============================================================  ==========
 run                what it covers                                                  findings
@@ -153,6 +154,19 @@
                    periods, in a frame that takes particles and right after a
                    CONFIG write, then a probe of the tile_enable that the core
                    received and a checked frame.
+``status_reset``   Runs at the end of ``reset_fabric``, or alone by name. A        F1
+                   fabric reset of 120 ns in which a frame ends, after an
+                   earlier frame has set FRAMES to 1 (8 steps of 1.2 ns). Then
+                   a fabric reset of 50 ns while particles flow, the frame's
+                   last in its middle, starting in 40 steps of 0.35 ns over a
+                   status transfer. Both resets align each step on the joint
+                   period of the clocks. Reads as in Age of a count.
+``clear_dropped``  Runs at the end of ``clear_start``, or alone by name. A        F2
+                   COMMAND clear in a stream of one particle a cycle, with a
+                   dropped particle placed 1 to 16 particles behind the head
+                   of the queue when the write completes, out of range (16
+                   steps), for disabled tile 5 (16 steps) and in a stream of
+                   dropped particles alone (4 steps). See Counters at a clear.
 ``random``         Four frames of random size, tags, positions, charges and        all
                    out-of-range particles, random ``drain_ready``, valid gaps
                    and tile_enable.
@@ -172,12 +186,12 @@
 ==========  ===============  ==========
 31:8        code             0x43_5345
 7:4         base revision    0
-3:0         metal revision   1
+3:0         metal revision   2
 ==========  ===============  ==========
 
 A failure names the field, for example::
 
-    ERROR [core 149, 101560] ID: ID metal revision [3:0] expected 1 got 0
+    ERROR [core 149, 101560] ID: ID metal revision [3:0] expected 2 got 1
 
 ``tests/cases/id_fields_changed.py`` builds the top with every field changed (ID 0x4353_4420),
 runs ``+test=ahb`` and expects failures that name each of the three fields and nothing else::
@@ -198,6 +212,29 @@
 youngest count and the oldest missed transfer that it saw (about 6.8 ns and 14.3 ns with
 seed 1).
 
+Reads across a fabric reset alone (H5 and ``status_reset``) take STATUS, PARTICLES, DROPPED
+and FRAMES in turn and hold each counter to the same rule. A counter reads 0, or a count that
+the core has reached at least those 5.68 ns before the read completed (5.0 ns for FRAMES,
+which the bench sees at ``done``), and the core's next count, if it came before that edge, is at
+most 28 ns old. The bench records when the core reached each count of each counter. A snapshot
+bit of STATUS that reads 1 must have been true at the core at most 28 ns before the read: the
+bench takes the last edge in a frame (from the start to ``done``), the last edge with
+``particle_ready`` high, and for ``clear_busy`` the first 136 edges after a core reset. The
+bench cannot tell an empty shadow from a snapshot of zero counts, so 0 always passes.
+
+Counters at a clear
+-------------------
+
+``clear_dropped`` checks a clear exactly. It records every transfer of a step and whether the
+model drops it. The count that PARTICLES shows after the step names the transfers that the clear
+left (the last ones), and it must lie between the transfers made from 6 fabric cycles after the
+write and those made from 2 fabric cycles after it. DROPPED must then equal the drops among the
+same transfers, never more than PARTICLES, and FRAMES must read 0. A step in which the transfer
+just ahead of the counted ones is the dropped particle met the clear in its cycle. The run
+prints each such step and fails when one of its first two passes has none. Every step starts at
+one point of the joint period of the clocks, so the sweep is the same in each run at the
+nominal periods.
+
 Bank SRAM pins
 --------------
 
@@ -230,6 +267,28 @@
 then keep their values, and the other ten runs fail. From a start of all ones, as in the
 sign-off's mutant runs, all twelve fail.
 
+Metal revision 2
+----------------
+
+Metal revision 2 mends two defects of release 1.4.
+
+====  ==========================================================================================
+case  defect
+====  ==========================================================================================
+F1    A fabric reset that asserts while the status request is open and not yet acknowledged
+      leaves the request high for the whole reset, so no new snapshot starts. When the fabric
+      side leaves reset it copies the old snapshot and marks it valid. After a long reset the
+      counters and STATUS then show values older than the 28 ns that the interface allows.
+F2    A dropped particle accepted in the cycle in which the core's clear lands is left out of
+      PARTICLES but counted in DROPPED, one cycle later. DROPPED then reads one more than the
+      drops among the transfers that PARTICLES counts, until the next clear.
+====  ==========================================================================================
+
+The sign-off takes at most 12 runs, so the two runs of metal revision 2 run inside the
+``reset_fabric`` and ``clear_start`` runs. On the RTL of release 1.4 the bench fails
+``status_reset`` (so ``reset_fabric``) on F1, ``clear_dropped`` (so ``clear_start``) on F2, and
+``ahb`` and ``reset_fabric`` on the ID's metal revision (1 where 2 is expected).
+
 Tile testbench
 --------------
 
@@ -321,7 +380,8 @@
                         in 27 steps of 0.6 ns over one status
                         transfer. Both resets first align the transfer
                         on the joint period of the clocks (85 ns).
-                        Reads as in H4, then the counters after the
+                        Reads as in H4, for a fabric reset alone as in
+                        Age of a count, then the counters after the
                         reset.
 ====  ================  ==============================================  ==========================
 
--- a/tb/cse_ref_pkg.sv
+++ b/tb/cse_ref_pkg.sv
@@ -8,7 +8,7 @@
   localparam int BEATS = 4096;
   localparam logic [23:0] ID_CODE = 24'h43_5345;
   localparam logic [3:0] BASE_REVISION = 4'h0;
-  localparam logic [3:0] METAL_REVISION = 4'h1;
+  localparam logic [3:0] METAL_REVISION = 4'h2;
   localparam logic [63:0] FNV_OFFSET = 64'hCBF2_9CE4_8422_2325;
   localparam logic [63:0] FNV_PRIME = 64'h0000_0100_0000_01B3;
 
--- a/tb/cse_tb.sv
+++ b/tb/cse_tb.sv
@@ -21,6 +21,8 @@
   localparam logic [11:0] A_FRAMES = 12'h018;
   localparam int AHB_MAX_WAITS = 40;
   localparam int BANK_SRAMS = 64;
+  localparam real STATUS_LAG_NS = 28.0;
+  localparam real LONG_FABRIC_RESET_NS = 50.0;
 
   // design ports
   logic         core_clk;
@@ -124,6 +126,14 @@
   longint      ready_rise_cycle;
   logic        ready_previous;
   real         transfer_time [int];
+  real         dropped_time [int];
+  real         frame_time [int];
+  real         active_time;
+  real         ready_time;
+  real         clear_time;
+  logic        transfer_log_on;
+  logic        transfer_log_dropped [$];
+  real         transfer_log_time [$];
 
   // configuration as the bench knows it
   logic [7:0]  cfg_master;
@@ -267,8 +277,20 @@
 
   always @(posedge core_clk) begin
     logic [127:0] expected;
+    logic         kept;
     core_cycle = core_cycle + 1;
 
+    // note the last edge at which each snapshot flag was true
+    if (!core_rst_n || core_release_edges < 136) begin
+      clear_time = $realtime;
+    end
+    if (frame_state != S_IDLE) begin
+      active_time = $realtime;
+    end
+    if (particle_ready === 1'b1) begin
+      ready_time = $realtime;
+    end
+
     // handshake outputs in reset
     if (core_checks && (!core_rst_n || core_release_edges < 2)) begin
       if (particle_ready !== 1'b0 || drain_valid !== 1'b0) begin
@@ -296,8 +318,15 @@
 
     // particle transfer
     if (core_rst_n && particle_valid && particle_ready === 1'b1) begin
-      void'(spread(particle_data, frame_enable));
+      kept = spread(particle_data, frame_enable);
       transfer_time[int'(particles)] = $realtime;
+      if (!kept) begin
+        dropped_time[int'(dropped)] = $realtime;
+      end
+      if (transfer_log_on) begin
+        transfer_log_dropped.push_back(!kept);
+        transfer_log_time.push_back($realtime);
+      end
       particle_taken = 1'b1;
       if (particle_queue.size() > 0) begin
         void'(particle_queue.pop_front());
@@ -354,6 +383,7 @@
       end else begin
         frame_state = S_IDLE;
         frames = frames + 1;
+        frame_time[int'(frames)] = $realtime;
         frames_seen++;
         last_digest = frame_digest;
         $display("[core %0d] frame %0d done, %0d beats, digest %016h, particles %0d dropped %0d",
@@ -382,6 +412,8 @@
     reset_grid();
     reset_counters();
     transfer_time.delete();
+    dropped_time.delete();
+    frame_time.delete();
     frame_state = S_IDLE;
     frame_open = 1'b0;
     beat_count = 0;
@@ -671,6 +703,8 @@
           if (ahb_data_request.address[11:2] == A_COMMAND[11:2] && ahb_data_request.wdata[0]) begin
             reset_counters();
             transfer_time.delete();
+            dropped_time.delete();
+            frame_time.delete();
           end
         end
         ahb_error_first = 1'b0;
@@ -978,10 +1012,60 @@
     end
   endtask
 
-  // Read STATUS and PARTICLES back to back and check every value as it completes, while the
-  // caller resets. No particle may be accepted meanwhile. Kind 0 is the power-up (PARTICLES
-  // must read 0), 1 a core reset or both resets (old_count until the fabric side has seen the
-  // reset, then 0 only) and 2 a fabric reset alone (0 or old_count).
+  // Check a counter read from the status shadow. Zero stands for an empty shadow. Any other
+  // value must be a count that the core has reached, at least young_ns before the read
+  // completed, and the core's next count, if it came before that edge, must be at most the
+  // specification's 28 ns old.
+  function automatic void check_snapshot_count(string what, string name, logic [31:0] value,
+                                               real done_time, real young_ns,
+                                               ref real times [int]);
+    int  count;
+    real age;
+    if (value == 32'h0) begin
+      return;
+    end
+    count = int'(value);
+    if (!times.exists(count)) begin
+      fail($sformatf("%s: %s read %0d, not a count that the core has reached", what, name,
+                     count));
+      return;
+    end
+    age = done_time - times[count];
+    if (age < young_ns) begin
+      fail($sformatf("%s: %s read %0d %0.3f ns after the core reached it, before %0.3f ns", what,
+                     name, count, age, young_ns));
+    end
+    if (times.exists(count + 1) && times[count + 1] < done_time) begin
+      age = done_time - times[count + 1];
+      if (age > STATUS_LAG_NS) begin
+        fail($sformatf("%s: %s read %0d at %0t, but the core reached %0d %0.3f ns before", what,
+                       name, count, done_time, count + 1, age));
+      end
+    end
+  endfunction
+
+  // Check the snapshot bits of STATUS. A bit that reads 1 must have been true at the core at
+  // most the specification's 28 ns before the read completed.
+  function automatic void check_snapshot_status(string what, logic [31:0] value, real done_time);
+    if (value[2] && done_time - clear_time > STATUS_LAG_NS) begin
+      fail($sformatf("%s: STATUS %08h shows clear_busy %0.3f ns after the clear ended", what,
+                     value, done_time - clear_time));
+    end
+    if (value[3] && done_time - active_time > STATUS_LAG_NS) begin
+      fail($sformatf("%s: STATUS %08h shows frame_active %0.3f ns after the frame ended", what,
+                     value, done_time - active_time));
+    end
+    if (value[4] && done_time - ready_time > STATUS_LAG_NS) begin
+      fail($sformatf("%s: STATUS %08h shows particle_ready %0.3f ns after it fell", what, value,
+                     done_time - ready_time));
+    end
+  endfunction
+
+  // Read STATUS and the counters back to back and check every value as it completes, while the
+  // caller resets. Kind 0 is the power-up (PARTICLES must read 0) and 1 a core reset or both
+  // resets (old_count until the fabric side has seen the reset, then 0 only). No particle may
+  // be accepted during either. Kind 2 is a fabric reset alone, which may meet moving particles,
+  // and reads STATUS, PARTICLES, DROPPED and FRAMES in turn, each 0 or within the lag bound.
   task automatic poll_counters(int pairs, int kind, logic [31:0] old_count, string what);
     int          pending_seq [$];
     logic [11:0] pending_address [$];
@@ -1005,7 +1089,16 @@
     checked = 0;
     while (checked < 2 * pairs) begin
       while (issued < 2 * pairs && issued - checked < 3) begin
-        address = issued % 2 == 0 ? A_STATUS : A_PARTICLES;
+        if (kind == 2) begin
+          case (issued % 4)
+            0: address = A_STATUS;
+            1: address = A_PARTICLES;
+            2: address = A_DROPPED;
+            default: address = A_FRAMES;
+          endcase
+        end else begin
+          address = issued % 2 == 0 ? A_STATUS : A_PARTICLES;
+        end
         ahb_push(1'b0, address, 32'h0, 3'd2, 2'b10, 3'd0, seq);
         pending_seq.push_back(seq);
         pending_address.push_back(address);
@@ -1051,11 +1144,19 @@
         if (!value[0] && seen_in_reset) begin
           seen_out_after = 1'b1;
         end
-      end else if (kind == 2) begin
-        if (value != 32'h0 && value != old_count) begin
-          fail($sformatf("%s: PARTICLES read %08h, expected 0 or %08h", what, value,
-                         old_count));
+        if (kind == 2) begin
+          check_snapshot_status(what, value, done_time);
         end
+      end else if (kind == 2) begin
+        case (address)
+          A_PARTICLES: check_snapshot_count(what, "PARTICLES", value, done_time,
+                                            core_period_ns + 4.0 * fabric_period_ns,
+                                            transfer_time);
+          A_DROPPED: check_snapshot_count(what, "DROPPED", value, done_time,
+                                          core_period_ns + 4.0 * fabric_period_ns, dropped_time);
+          default: check_snapshot_count(what, "FRAMES", value, done_time, 4.0 * fabric_period_ns,
+                                        frame_time);
+        endcase
       end else begin
         if (value != 32'h0 && (old_gone || value != old_count)) begin
           fail($sformatf("%s: PARTICLES read %08h at %0t, expected %s", what, value, done_time,
@@ -1091,7 +1192,7 @@
     real    oldest_missing;
 
     min_age = core_period_ns + 4.0 * fabric_period_ns;
-    max_lag = 28.0;
+    max_lag = STATUS_LAG_NS;
     youngest = 1.0e9;
     oldest_missing = 0.0;
     reads = 0;
@@ -2323,6 +2424,253 @@
     drain_mode = 0;
   endtask
 
+  // Keep the particle queue short so that particles flow until the given time, then offer one
+  // with last.
+  task automatic stream_until(real stop_ns, int outside_percent);
+    logic [71:0] words [$];
+    while ($realtime < stop_ns) begin
+      if (particle_queue.size() < 2) begin
+        random_frame(words, 1, outside_percent, 1'b0);
+        push_particles(words);
+        words.delete();
+      end
+      @(negedge core_clk);
+    end
+    words.push_back(random_particle(random_range(0, 7), 1'b1));
+    push_particles(words);
+  endtask
+
+  // Both resets put the status transfer into a known phase on the joint period of the clocks,
+  // so that the fabric reset of each step starts at a known point of the transfer. The status
+  // shadow must then read 0 or a snapshot within the lag bound.
+  task automatic test_status_reset();
+    logic [71:0] words [$];
+    real         reference;
+    real         reset_start;
+    string       what;
+    int          errors_before;
+
+    settle();
+
+    // end a frame in the fabric reset, after an earlier frame has set FRAMES to 1
+    // Fixed tiles keep the length of both frames the same in every step.
+    $display("status_reset: frame end in a fabric reset of %0.1f ns, 8 steps of 1.2 ns",
+             2.4 * LONG_FABRIC_RESET_NS);
+    for (int step = 0; step < 8; step++) begin
+      what = $sformatf("status_reset frame end step %0d", step);
+      errors_before = error_count;
+      align_joint(0.3);
+      reference = $realtime;
+      both_reset(reset_ns(), 0.0);
+      flush_particles();
+      core_wait(3);
+      pulse_start();
+      words.push_back(random_particle(0, 1'b1));
+      push_particles(words);
+      words.delete();
+      wait_frame_end(8000);
+      start_frame();
+      for (int i = 0; i < 40; i++) begin
+        words.push_back(i % 4 == 3 ? outside_particle(i % TILES, i == 39)
+                                   : random_particle(i % TILES, i == 39));
+      end
+      push_particles(words);
+      words.delete();
+      while (frame_state != S_DRAIN || beat_count < BEATS - 110) begin
+        @(negedge core_clk);
+      end
+      reset_start = $realtime + 1.2 * real'(step);
+      fork
+        begin
+          wait_until(reset_start - 12.0);
+          poll_counters(48, 2, 32'h0, what);
+        end
+        begin
+          wait_until(reset_start);
+          fabric_reset(2.4 * LONG_FABRIC_RESET_NS);
+        end
+      join
+      wait_frame_end(2000);
+      settle();
+      check_counters(what);
+      $display("%s: fabric reset %0.2f ns after both resets, %0d failed checks", what,
+               reset_start - reference, error_count - errors_before);
+    end
+
+    // stream particles through the fabric reset, with the frame's last in its middle
+    $display("status_reset: fabric reset of %0.1f ns in a particle stream, 40 steps of 0.35 ns",
+             LONG_FABRIC_RESET_NS);
+    for (int step = 0; step < 40; step++) begin
+      what = $sformatf("status_reset stream step %0d", step);
+      errors_before = error_count;
+      align_joint(0.3);
+      reference = $realtime;
+      both_reset(reset_ns(), 0.0);
+      flush_particles();
+      core_wait(3);
+      pulse_start();
+      reset_start = reference + 150.0 + 0.35 * real'(step);
+      fork
+        stream_until(reset_start + 20.0, 25);
+        begin
+          wait_until(reset_start - 12.0);
+          poll_counters(40, 2, 32'h0, what);
+        end
+        begin
+          wait_until(reset_start);
+          fabric_reset(LONG_FABRIC_RESET_NS);
+        end
+      join
+      settle();
+      check_counters(what);
+      $display("%s: fabric reset %0.2f ns after both resets, %0d failed checks", what,
+               reset_start - reference, error_count - errors_before);
+    end
+  endtask
+
+  // One step of clear_dropped: a stream of 48 particles at one a cycle, a COMMAND clear while it
+  // flows, and a dropped particle placed offset particles behind the head of the queue when the
+  // write completes. PARTICLES decides which transfers the clear removed, and DROPPED must count
+  // the drops among the others exactly. The core acts on the clear 3.6 to 4.2 fabric cycles
+  // after the write, and the check takes 2 to 6.
+  task automatic clear_against_drop(int pass, int offset, logic [7:0] mask, inout int met);
+    logic [71:0] drop_word;
+    int          tile;
+    int          seq;
+    real         write_time;
+    logic [31:0] particles_read;
+    logic [31:0] dropped_read;
+    logic [31:0] frames_read;
+    int          total;
+    int          counted_min;
+    int          counted_max;
+    int          expected_dropped;
+    int          count;
+    longint      target;
+    string       what;
+
+    what = $sformatf("clear_dropped pass %0d offset %0d", pass, offset);
+    align_joint(0.3 + 0.34 * real'(pass));
+    transfer_log_dropped.delete();
+    transfer_log_time.delete();
+    transfer_log_on = 1'b1;
+
+    // fill the queue in tile rotation over the enabled tiles
+    tile = 0;
+    for (int i = 0; i < 48; i++) begin
+      while (!mask[tile]) begin
+        tile = (tile + 1) % TILES;
+      end
+      particle_queue.push_back(pass == 2 ? outside_particle(tile, 1'b0)
+                                         : random_particle(tile, 1'b0));
+      tile = (tile + 1) % TILES;
+    end
+    target = accepted_total + 49;
+    core_wait(8);
+
+    // clear, then place the dropped particle
+    ahb_push(1'b1, A_COMMAND, 32'h1, 3'd2, 2'b10, 3'd0, seq);
+    while (ahb_completed <= seq) begin
+      #(0.005);
+    end
+    if (ahb_result_error[seq % 256]) begin
+      fail($sformatf("%s: COMMAND got ERROR", what));
+    end
+    write_time = ahb_result_time[seq % 256];
+    drop_word = pass == 1 ? random_particle(5, 1'b0) : outside_particle(random_range(0, 7), 1'b0);
+    if (offset < particle_queue.size()) begin
+      particle_queue.insert(offset, drop_word);
+    end else begin
+      fail($sformatf("%s: only %0d particles queued at the clear", what, particle_queue.size()));
+      particle_queue.push_back(drop_word);
+    end
+    wait_accepted(target, 400);
+    transfer_log_on = 1'b0;
+
+    // read the counters once the core is quiet
+    fabric_wait(48);
+    ahb_read(A_PARTICLES, particles_read);
+    ahb_read(A_DROPPED, dropped_read);
+    ahb_read(A_FRAMES, frames_read);
+    total = transfer_log_time.size();
+    counted_min = 0;
+    counted_max = 0;
+    for (int i = 0; i < total; i++) begin
+      counted_min += int'(transfer_log_time[i] >= write_time + 6.0 * fabric_period_ns);
+      counted_max += int'(transfer_log_time[i] >= write_time + 2.0 * fabric_period_ns);
+    end
+    count = int'(particles_read);
+    expected_dropped = 0;
+    if (count < counted_min || count > counted_max) begin
+      fail($sformatf("%s: PARTICLES read %0d, expected %0d to %0d of the %0d transfers", what,
+                     count, counted_min, counted_max, total));
+      count = counted_min;
+    end
+    for (int i = total - count; i < total; i++) begin
+      expected_dropped += int'(transfer_log_dropped[i]);
+    end
+    if (dropped_read > particles_read) begin
+      fail($sformatf("%s: DROPPED %0d above PARTICLES %0d", what, dropped_read, particles_read));
+    end
+    if (dropped_read != 32'(expected_dropped)) begin
+      fail($sformatf("%s: DROPPED read %0d, expected %0d, the drops among the last %0d transfers",
+                     what, dropped_read, expected_dropped, count));
+    end
+    if (frames_read != 32'h0) begin
+      fail($sformatf("%s: FRAMES read %0d after the clear, expected 0", what, frames_read));
+    end
+
+    // count a step whose last removed transfer is the dropped one
+    if (pass != 2 && count < total && transfer_log_dropped[total - count - 1]) begin
+      met++;
+      $display("%s: the dropped particle met the clear, PARTICLES %0d DROPPED %0d", what,
+               particles_read, dropped_read);
+    end
+
+    // take the counts that the design has shown as the model's
+    particles = 32'(count);
+    dropped = 32'(expected_dropped);
+    frames = 32'h0;
+    transfer_time.delete();
+    dropped_time.delete();
+    frame_time.delete();
+  endtask
+
+  // A COMMAND clear meets a dropped transfer at each offset of a sweep, first out of range, then
+  // for a disabled tile, then in a stream of dropped particles alone.
+  task automatic test_clear_dropped();
+    logic [7:0] mask;
+    int         met;
+    int         met_before;
+    string      kind;
+
+    settle();
+    met = 0;
+    for (int pass = 0; pass < 3; pass++) begin
+      mask = pass == 1 ? 8'hDF : 8'hFF;
+      case (pass)
+        0: kind = "one particle out of range";
+        1: kind = "one particle for disabled tile 5";
+        default: kind = "every particle out of range";
+      endcase
+      $display("clear_dropped: pass %0d, tile_enable %02h, %s", pass, mask, kind);
+      write_config(mask);
+      settle();
+      start_frame();
+      met_before = met;
+      for (int offset = 1; offset <= (pass == 2 ? 4 : 16); offset++) begin
+        clear_against_drop(pass, offset, mask, met);
+      end
+      if (pass != 2 && met == met_before) begin
+        fail($sformatf("clear_dropped: in pass %0d no dropped particle met the clear", pass));
+      end
+      finish_frame(10);
+      check_counters($sformatf("clear_dropped pass %0d", pass));
+    end
+    $display("clear_dropped: the dropped particle met the clear in %0d of 32 steps", met);
+    write_config(8'hFF);
+  endtask
+
   // ---------------------------------------------------------------- main
 
   initial begin
@@ -2401,6 +2749,10 @@
     ahb_other_stall = 1'b0;
     ahb_max_waits_seen = 0;
     core_reset_time = -1.0e9;
+    active_time = -1.0e9;
+    ready_time = -1.0e9;
+    clear_time = 0.0;
+    transfer_log_on = 1'b0;
     core_rise_time = 0.0;
     fabric_rise_time = 0.0;
     joint_period_ns = 0.0;
@@ -2454,13 +2806,21 @@
       "frames":        test_frames();
       "drain":         test_drain();
       "bins":          test_bins();
-      "clear_start":   test_clear_start();
+      "clear_start":   begin
+        test_clear_start();
+        test_clear_dropped();
+      end
       "ahb":           test_ahb();
       "config":        test_config();
       "reset_core":    test_reset_core();
-      "reset_fabric":  test_reset_fabric();
+      "reset_fabric":  begin
+        test_reset_fabric();
+        test_status_reset();
+      end
       "reset_traffic": test_reset_traffic();
       "reset_min":     test_reset_min();
+      "status_reset":  test_status_reset();
+      "clear_dropped": test_clear_dropped();
       "random":        test_random();
       default:         fail({"unknown test ", test_name});
     endcase
