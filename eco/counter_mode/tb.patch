--- a/tb/baffin_doa_tb.sv
+++ b/tb/baffin_doa_tb.sv
@@ -17,6 +17,7 @@
 
   localparam logic [3:0] TYPE_SNAPSHOT = 4'h1;
   localparam logic [3:0] TYPE_READOUT = 4'h3;
+  localparam logic [3:0] TYPE_CONFIGURATION = 4'h2;
 
   typedef enum int {PACE_FULL, PACE_PERIODIC, PACE_RANDOM} pace_t;
   typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_t;
@@ -82,6 +83,8 @@
   real    period_ns = 8.5;
   int     seed = 1;
   bit     seed_given = 1'b0;
+  int     counter_group = 0;
+  longint watchdog_cycles = WATCHDOG_CYCLES;
 
   // Case memories
   logic [67:0] stim_memory [STIM_DEPTH];
@@ -308,8 +311,30 @@
   int     cut_beats = 0;
   string  first_mismatch = "";
 
+  // Counter mode cases check their own readouts
+  bit          counter_capture = 1'b0;
+  int          counter_packets = 0;
+  int          counter_beat = 0;
+  logic [63:0] counter_header = '0;
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b1 && result_valid === 1'b1 && result_ready === 1'b1 && counter_capture) begin
+      if (counter_beat == 0)
+        counter_header = result_data;
+      if (result_last === 1'b1) begin
+        counter_beat = 0;
+        counter_packets++;
+      end else begin
+        counter_beat++;
+      end
+    end
+  end
+
+  always @(negedge rst_n)
+    counter_beat = 0;
+
   always @(posedge clk) begin
-    if (rst_n === 1'b1 && result_valid === 1'b1 && result_ready === 1'b1) begin
+    if (rst_n === 1'b1 && result_valid === 1'b1 && result_ready === 1'b1 && !counter_capture) begin
       if (first_result_cycle < 0)
         first_result_cycle = cycle;
       result_beats++;
@@ -948,11 +973,275 @@
       $display("NOTE: first_after_reset: snapshot_ready rose %0d cycles after rst_n", release_ready_cycle - release_cycle);
   endtask
 
+  // Counter mode cases
+  // Every case starts from its own reset and brings the dropped-packet counter
+  // to the top with one-beat drops, one per cycle, so each costs about 65,600
+  // cycles. The sequencer drives the port itself with the stream driver frozen.
+  localparam longint COUNTER_CASE_CYCLES = 70000;
+  localparam int     COUNTER_FULL = 65535;
+  localparam int     COUNTER_BEAT_LIMIT = 1000;
+  localparam int     COUNTER_RESULT_LIMIT = 2000;
+  localparam logic [63:0] DROP_BEAT = {TYPE_READOUT, 4'h0, 8'd96, 48'd0};
+  localparam logic [63:0] SNAPSHOT_HEADER = {TYPE_SNAPSHOT, 4'h0, 8'd7, 48'd0};
+
+  function automatic logic [63:0] configuration_beat(input int register, input logic [31:0] value,
+                                                     input int range_cell = 0);
+    return {TYPE_CONFIGURATION, 4'(register), 8'(range_cell), 16'd0, value};
+  endfunction
+
+  function automatic logic [63:0] mode_write(input bit mode, input int exponent);
+    return configuration_beat(0, {15'd0, mode, 12'd0, 4'(exponent)});
+  endfunction
+
+  function automatic int counter_cases(input int group);
+    case (group)
+      1: return 2;
+      2: return 3;
+      3: return 4;
+      4: return 2;
+      default: return 0;
+    endcase
+  endfunction
+
+  task automatic counter_offer(input logic first, input logic last, input logic [63:0] data);
+    snapshot_valid = 1'b1;
+    snapshot_first = first;
+    snapshot_last = last;
+    snapshot_data = data;
+  endtask
+
+  task automatic counter_idle();
+    snapshot_valid = 1'b0;
+    snapshot_first = 1'b0;
+    snapshot_last = 1'b0;
+    snapshot_data = '0;
+  endtask
+
+  task automatic counter_send(input string what, input logic first, input logic last, input logic [63:0] data);
+    int waited = 0;
+    counter_offer(first, last, data);
+    step();
+    while (!beat_taken && waited < COUNTER_BEAT_LIMIT) begin
+      step();
+      waited++;
+    end
+    counter_idle();
+    if (!beat_taken)
+      fail($sformatf("counter %s: beat %h was not taken in %0d cycles", what, data, COUNTER_BEAT_LIMIT));
+  endtask
+
+  // Ramp counter, kept in a clocked block because a sequencer step per cycle
+  // would double the time of a ramp
+  int   counter_left = 0;
+  event counter_ramp_done;
+
+  always @(posedge clk) begin
+    if (counter_left > 0 && rst_n === 1'b1 && snapshot_valid === 1'b1 && snapshot_ready === 1'b1) begin
+      counter_left--;
+      if (counter_left == 0)
+        -> counter_ramp_done;
+    end
+  end
+
+  // A stalled ramp ends at the watchdog
+  task automatic counter_drops(input string what, input int count);
+    $display("NOTE: counter %s: %0d drops from cycle %0d", what, count, cycle);
+    counter_left = count;
+    counter_offer(1'b1, 1'b1, DROP_BEAT);
+    @(counter_ramp_done);
+    #(period_ns * 0.3);
+    counter_idle();
+  endtask
+
+  task automatic counter_reset(input string what);
+    $display("NOTE: counter %s: from cycle %0d", what, cycle);
+    counter_idle();
+    ready_mode = READY_HIGH;
+    fresh_reset();
+    release_watch = 1'b1;
+    release_ready_cycle = -1;
+    release_first_taken = 1'b0;
+    release_cycle = cycle;
+  endtask
+
+  task automatic counter_check_release(input string what);
+    if (!release_first_taken)
+      fail($sformatf("counter %s: the header offered at reset release was not taken at the first edge with snapshot_ready high",
+                     what));
+  endtask
+
+  // Readout whose header must carry the expected count
+  task automatic counter_readout(input string what, input int range_cell, input int expected,
+                                 input logic [31:0] value = '0);
+    int waited = 0;
+    int packets;
+    logic [63:0] request;
+    logic [63:0] wanted;
+    packets = counter_packets;
+    request = {TYPE_READOUT, 4'h0, 8'(range_cell), 16'd0, value};
+    wanted = {TYPE_READOUT, 4'h0, 8'(range_cell), 32'd0, 16'(expected)};
+    counter_send(what, 1'b1, 1'b1, request);
+    while (counter_packets == packets && waited < COUNTER_RESULT_LIMIT) begin
+      step();
+      waited++;
+    end
+    if (counter_packets == packets)
+      fail($sformatf("counter %s: no result packet for the readout of cell %0d", what, range_cell));
+    else if (counter_header[15:0] !== 16'(expected))
+      fail($sformatf("counter %s: readout of cell %0d reports %0d dropped packets, expected %0d",
+                     what, range_cell, counter_header[15:0], expected));
+    else if (counter_header !== wanted)
+      fail($sformatf("counter %s: result header %h, expected %h", what, counter_header, wanted));
+    else
+      $display("NOTE: counter %s: readout of cell %0d reports %0d dropped packets", what, range_cell, expected);
+  endtask
+
+  // Mode 0 saturates, and a discarded first beat loads nothing
+  task automatic counter_saturate();
+    string what = "saturate";
+    counter_reset(what);
+    counter_send(what, 1'b0, 1'b1, mode_write(1'b1, 6));
+    counter_drops(what, COUNTER_FULL + 2);
+    counter_readout(what, 0, COUNTER_FULL);
+  endtask
+
+  task automatic counter_wrap();
+    string what = "wrap";
+    counter_reset(what);
+    counter_drops(what, 1);
+    counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 4));
+    counter_drops(what, COUNTER_FULL + 3);
+    counter_readout(what, 0, 3);
+  endtask
+
+  // The drops just before the write saturate and the one just after wraps
+  task automatic counter_mid_write();
+    string what = "mode write in traffic";
+    counter_reset(what);
+    counter_drops(what, COUNTER_FULL + 2);
+    counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 8));
+    counter_drops(what, 1);
+    counter_readout(what, 0, 0);
+  endtask
+
+  // Dropped register-0 writes and the other packet kinds, all with value bit 16 set
+  task automatic counter_other_writes();
+    string what = "writes that keep mode 0";
+    counter_reset(what);
+    counter_drops(what, COUNTER_FULL);
+    counter_send(what, 1'b1, 1'b1, configuration_beat(0, 32'h0001_000b));
+    counter_send(what, 1'b1, 1'b1, configuration_beat(0, 32'h0001_0003));
+    counter_send(what, 1'b1, 1'b0, mode_write(1'b1, 6));
+    counter_send(what, 1'b0, 1'b1, 64'h0001_0000);
+    counter_send(what, 1'b1, 1'b1, configuration_beat(1, 32'h0001_0000));
+    counter_send(what, 1'b1, 1'b1, configuration_beat(2, 32'h0001_0000, 5));
+    counter_send(what, 1'b1, 1'b1, configuration_beat(3, 32'h0001_0000, 5));
+    counter_readout(what, 5, COUNTER_FULL, 32'h0001_0000);
+    counter_drops(what, 1);
+    counter_readout(what, 5, COUNTER_FULL);
+  endtask
+
+  // The cut snapshot is counted under mode 0, the next drop under mode 1
+  task automatic counter_cut_write();
+    string what = "mode write cuts a snapshot";
+    counter_reset(what);
+    counter_drops(what, COUNTER_FULL);
+    counter_send(what, 1'b1, 1'b0, SNAPSHOT_HEADER);
+    counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 10));
+    counter_drops(what, 1);
+    counter_readout(what, 0, 0);
+  endtask
+
+  // A bad one-beat header that cuts an open snapshot counts twice in one cycle.
+  // The mode 0 case from 65535 first sets mode 1 and then writes mode 0 with
+  // every other value bit set.
+  task automatic counter_double(input bit mode, input int start, input int expected);
+    string what = $sformatf("double drop at %0d in mode %0d", start, mode);
+    counter_reset(what);
+    counter_drops(what, 1);
+    if (mode) begin
+      counter_send(what, 1'b1, 1'b1, mode_write(1'b1, start == COUNTER_FULL ? 4 : 8));
+    end else if (start == COUNTER_FULL) begin
+      counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 4));
+      counter_send(what, 1'b1, 1'b1, configuration_beat(0, 32'hfffe_fffa));
+    end
+    counter_drops(what, start - 1);
+    counter_send(what, 1'b1, 1'b0, SNAPSHOT_HEADER);
+    counter_send(what, 1'b1, 1'b1, DROP_BEAT);
+    counter_readout(what, 0, expected);
+  endtask
+
+  task automatic counter_first_beat();
+    string what = "mode write first after reset";
+    counter_reset(what);
+    counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 6));
+    counter_check_release(what);
+    counter_drops(what, COUNTER_FULL + 1);
+    counter_readout(what, 0, 0);
+  endtask
+
+  // The reset falls while a drop is offered and the same header waits at
+  // release. The last beat taken before it is a mode write, which the port
+  // register still holds after the reset.
+  task automatic counter_reset_traffic();
+    string what = "reset in mode 1";
+    counter_reset(what);
+    counter_drops(what, 1);
+    counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 5));
+    counter_drops(what, 1000);
+    counter_send(what, 1'b1, 1'b1, mode_write(1'b1, 5));
+    counter_offer(1'b1, 1'b1, DROP_BEAT);
+    rst_n = 1'b0;
+    #(period_ns * RESET_CYCLES);
+    rst_n = 1'b1;
+    release_watch = 1'b1;
+    release_ready_cycle = -1;
+    release_first_taken = 1'b0;
+    release_cycle = cycle;
+    counter_drops(what, COUNTER_FULL + 1);
+    counter_check_release(what);
+    counter_readout(what, 0, COUNTER_FULL);
+  endtask
+
+  task automatic run_counter_group(input int group);
+    check_results_received();
+    expect_range(1, 0);
+    driver_freeze = 1'b1;
+    noise_enable = 1'b0;
+    counter_capture = 1'b1;
+    case (group)
+      1: begin
+        counter_saturate();
+        counter_wrap();
+      end
+      2: begin
+        counter_mid_write();
+        counter_other_writes();
+        counter_cut_write();
+      end
+      3: begin
+        counter_double(1'b0, COUNTER_FULL - 1, COUNTER_FULL);
+        counter_double(1'b1, COUNTER_FULL - 1, 0);
+        counter_double(1'b0, COUNTER_FULL, COUNTER_FULL);
+        counter_double(1'b1, COUNTER_FULL, 1);
+      end
+      4: begin
+        counter_first_beat();
+        counter_reset_traffic();
+      end
+      default: fail($sformatf("unknown counter group %0d", group));
+    endcase
+  endtask
+
   // End of run
-  task automatic finish_run();
-    int total;
+  function automatic void check_results_received();
     if (expect_next <= expect_last)
       fail($sformatf("%0d expected result beats of %s not received", expect_last - expect_next + 1, loaded_case));
+  endfunction
+
+  task automatic finish_run();
+    int total;
+    check_results_received();
     total = error_count + checker_errors;
     $display("NOTE: %s: %0d result beats, %0d mismatches, %0d beyond the expected, %0d protocol errors",
              test_name, result_beats, mismatches, extra_beats, checker_errors);
@@ -973,6 +1262,8 @@
       seed_given = 1'b1;
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("case_dir=%s", case_directory));
+    void'($value$plusargs("counter=%d", counter_group));
+    watchdog_cycles = WATCHDOG_CYCLES + longint'(counter_cases(counter_group)) * COUNTER_CASE_CYCLES;
     gap_random = shuffle(32'h9E3779B9 ^ seed);
     ready_random = shuffle(32'h85EBCA6B ^ seed);
     choice_random = shuffle(32'hC2B2AE35 ^ seed);
@@ -985,8 +1276,8 @@
         clk = ~clk;
       end
       begin
-        #(period_ns * WATCHDOG_CYCLES);
-        fail($sformatf("watchdog: %0d cycles", WATCHDOG_CYCLES));
+        #(period_ns * watchdog_cycles);
+        fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
         finish_run();
       end
     join_none
@@ -1007,6 +1298,8 @@
     endcase
 
     idle_cycles(200);
+    if (counter_group != 0)
+      run_counter_group(counter_group);
     finish_run();
   end
 
