--- a/rtl/cse_ahb_slave.sv
+++ b/rtl/cse_ahb_slave.sv
@@ -37,7 +37,7 @@
   // ID: a fixed code, the base revision and the metal revision
   localparam logic [23:0] ID_CODE = 24'h43_5345;
   localparam logic [3:0]  BASE_REVISION = 4'h0;
-  localparam logic [3:0]  METAL_REVISION = 4'h1;
+  localparam logic [3:0]  METAL_REVISION = 4'h2;
 
   state_t      state;
   state_t      state_next;
--- a/rtl/cse_frame.sv
+++ b/rtl/cse_frame.sv
@@ -54,6 +54,7 @@
   logic [10:0] outstanding;
   logic        idle_seen;
   logic        flush_end;
+  logic        clear_late;
 
   // Register start
   always_ff @(posedge clk) begin
@@ -152,6 +153,13 @@
     end
   end
 
+  // Delay the clear for DROPPED
+  // A dropped transfer reaches DROPPED one cycle after it reaches PARTICLES, so DROPPED clears in the
+  // cycle of the clear and in the next one, and both counters miss the same transfers.
+  always_ff @(posedge clk) begin
+    clear_late <= clear_counters;
+  end
+
   // Count events
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -164,7 +172,7 @@
       frames        <= '0;
     end else begin
       particles     <= particles + {31'd0, accepted};
-      dropped_count <= dropped_count + {31'd0, dropped};
+      dropped_count <= clear_late ? '0 : dropped_count + {31'd0, dropped};
       frames        <= frames + {31'd0, drain_finished};
     end
   end
--- a/rtl/cse_status_send.sv
+++ b/rtl/cse_status_send.sv
@@ -27,7 +27,9 @@
   );
 
   // Start a snapshot when idle
-  // Waiting for the fabric to leave reset keeps the first snapshot it copies fresh.
+  // Waiting for the fabric to leave reset keeps the first snapshot it copies fresh. A request that is
+  // still open when the fabric side enters reset is withdrawn, because that side never acknowledges it,
+  // and a new snapshot starts once the fabric leaves reset.
   assign start = ~req & ~ack_sync & fabric_alive;
 
   always_ff @(posedge clk) begin
@@ -35,7 +37,7 @@
       req <= 1'b0;
     end else if (start) begin
       req <= 1'b1;
-    end else if (ack_sync) begin
+    end else if (ack_sync || !fabric_alive) begin
       req <= 1'b0;
     end
   end
