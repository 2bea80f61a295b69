--- a/model/draytonite_model.sv
+++ b/model/draytonite_model.sv
@@ -461,7 +461,7 @@
     function logic [15:0] read_register(logic [7:0] address, output bit core_copy);
       core_copy = 0;
       case (address)
-        ADDR_ID: return {8'hD7, 4'h1, 4'(lanes)};
+        ADDR_ID: return {8'hD7, 4'h2, 4'(lanes)};
         ADDR_CTRL: return ctrl;
         ADDR_THRESHOLD: return threshold;
         ADDR_STATUS, ADDR_ERRORS, ADDR_BEST: begin
--- a/tb/draytonite_tb.sv
+++ b/tb/draytonite_tb.sv
@@ -1170,7 +1170,7 @@
     start_up();
 
     // Defaults
-    expect_register(ADDR_ID, {8'hD7, 4'h1, 4'(LANES)}, "ID");
+    expect_register(ADDR_ID, {8'hD7, 4'h2, 4'(LANES)}, "ID");
     expect_register(ADDR_CTRL, 16'h0001, "CTRL default");
     expect_register(ADDR_THRESHOLD, 16'hFFFF, "THRESHOLD default");
     expect_register(ADDR_STATUS, status_value(1, 1, 1, 2'd0), "STATUS after reset");
@@ -1190,7 +1190,7 @@
     ring_write(ADDR_BEST, 16'h0000);
     ring_write(8'h3C, 16'h7777);
     ring_cycles(SETTLE_RING_CYCLES);
-    expect_register(ADDR_ID, {8'hD7, 4'h1, 4'(LANES)}, "ID after a write");
+    expect_register(ADDR_ID, {8'hD7, 4'h2, 4'(LANES)}, "ID after a write");
     expect_register(ADDR_STATUS, status_value(1, 1, 1, 2'd0), "STATUS after a write");
     expect_register(ADDR_BEST, 16'h3FFF, "BEST after a write");
     expect_register(8'h3C, 16'h0000, "unknown address 3C");
@@ -1475,7 +1475,7 @@
     start_up();
 
     // Ring on core_clk
-    expect_register(ADDR_ID, {8'hD7, 4'h1, 4'(LANES)}, "ID in test mode");
+    expect_register(ADDR_ID, {8'hD7, 4'h2, 4'(LANES)}, "ID in test mode");
     ring_write(ADDR_CTRL, 16'h0000);
     ring_write(ADDR_THRESHOLD, 16'h0123);
     expect_register(ADDR_CTRL, 16'h0000, "CTRL in test mode");
@@ -1522,6 +1522,34 @@
     end_test(1000);
   endtask
 
+  // TEST GATE WRITES
+  // CTRL.GATE is written while words score: held at 0 across a word boundary, then 0 and 1
+  // back to back, which the core may or may not see. scan_en stays low, since on the
+  // netlists it also shifts the chains.
+  task automatic run_gate_writes();
+    vocabulary words;
+    int taken;
+    watchdog_ns = 400_000.0;
+    start_up();
+    for (int round = 0; round < 2; round++) begin
+      words = data.words(3, 2000 + 100 * round, 16, 16, 1'b0, 0);
+      send_vocabulary(words);
+      taken = utterances_taken;
+      send_utterance(data.speech(9, 1'b0));
+      while (utterances_taken == taken)
+        @(negedge core_clk);
+      core_cycles(400);
+      ring_write(ADDR_CTRL, 16'h0000);
+      if (round == 0)
+        ring_cycles(100);
+      ring_write(ADDR_CTRL, 16'h0001);
+      wait_idle(20_000, $sformatf("gate writes round %0d", round));
+      ring_cycles(SETTLE_RING_CYCLES);
+    end
+    expect_register(ADDR_CTRL, 16'h0001, "CTRL after the gate writes");
+    end_test(1000);
+  endtask
+
   // RUN
   initial begin
     #1;
@@ -1536,6 +1564,7 @@
       "core_reset": run_core_reset();
       "ring_reset": run_ring_reset();
       "test_mode": run_test_mode();
+      "gate_writes": run_gate_writes();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
