--- a/rtl/top/snapshot_receiver.sv
+++ b/rtl/top/snapshot_receiver.sv
@@ -3,7 +3,8 @@
 // go through a four-entry write queue into the snapshot buffer, whose reads
 // take precedence, and a packet's tag rides on its last word. A snapshot's
 // words are written as they arrive and the write address is wound back if
-// the packet is dropped later.
+// the packet is dropped later. Value bit 16 of configuration register 0
+// selects whether the dropped-packet counter saturates or wraps.
 module snapshot_receiver
   import baffin_pkg::*;
 (
@@ -202,14 +203,40 @@
     end
   end
 
-  // Dropped-packet counter, saturating
+  // Counter mode, value bit 16 of configuration register 0: 0 saturates the
+  // dropped-packet counter at 65535, 1 counts modulo 2^16. A good register-0
+  // write loads it at the edge that ends its beat's framing cycle, so drops
+  // counted in that cycle (a packet that its header cuts) use the old mode.
+  logic counter_mode;
+  logic mode_load;
+  logic mode_clk;
+
+  assign mode_load = beat_valid & beat_first & header_good & (header_type == PACKET_CONFIGURATION) &
+                     (header_register == REGISTER_EXPONENT);
+
+  clock_gate u_mode_gate (
+    .clk      (clk),
+    .enable   (mode_load),
+    .test_mode(test_mode),
+    .gated_clk(mode_clk)
+  );
+
+  always_ff @(posedge mode_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      counter_mode <= 1'b0;
+    end else begin
+      counter_mode <= beat_data[16];
+    end
+  end
+
+  // Dropped-packet counter, saturating in mode 0 and wrapping in mode 1
   always_comb begin
     dropped_before = dropped;
-    if (abort_drop && dropped != 16'hffff) begin
+    if (abort_drop && (counter_mode || dropped != 16'hffff)) begin
       dropped_before = dropped + 16'd1;
     end
     dropped_next = dropped_before;
-    if (new_drop && dropped_before != 16'hffff) begin
+    if (new_drop && (counter_mode || dropped_before != 16'hffff)) begin
       dropped_next = dropped_before + 16'd1;
     end
   end
