--- a/model/baffin_model.py
+++ b/model/baffin_model.py
@@ -31,6 +31,7 @@
 SNAPSHOT_BEATS = 5
 RESET_EXPONENT = 6
 COUNTER_MAX = 0xFFFF
+COUNTER_MODE_BIT = 16
 DATA_MASK = (1 << 64) - 1
 
 
@@ -264,6 +265,8 @@
         self.exponent = RESET_EXPONENT
         self.noise = 0
         self.dropped = 0
+        # 0 saturates the dropped-packet counter, 1 wraps it
+        self.counter_mode = 0
         self.cells = [Cell() for _ in range(CELL_COUNT)]
         self.results = []
         # After reset every beat is ignored, uncounted, up to the first header.
@@ -340,13 +343,17 @@
             self.readout(cell)
 
     def drop(self):
-        self.dropped = min(self.dropped + 1, COUNTER_MAX)
+        if self.counter_mode:
+            self.dropped = (self.dropped + 1) & COUNTER_MAX
+        else:
+            self.dropped = min(self.dropped + 1, COUNTER_MAX)
 
     # Configuration
-    # Value bits above each register's field are ignored.
+    # Value bits outside each register's fields are ignored.
     def configure(self, register, cell, value):
         if register == REGISTER_EXPONENT:
             self.exponent = value & 0xF
+            self.counter_mode = (value >> COUNTER_MODE_BIT) & 1
         elif register == REGISTER_NOISE:
             self.noise = value & NOISE_MASK
         elif register == REGISTER_CLEAR:
