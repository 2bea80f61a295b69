--- a/rtl/draytonite.v
+++ b/rtl/draytonite.v
@@ -71,6 +71,7 @@
     // REGISTER RING
     wire        settings_loaded;
     wire        gate_enable;
+    wire        bank_test_enable;
     wire [15:0] threshold;
     wire        errors_clear;
     wire [1:0]  engine_state;
@@ -94,6 +95,7 @@
         .ring_out_data(ring_out_data),
         .settings_loaded(settings_loaded),
         .gate_enable(gate_enable),
+        .bank_test_enable(bank_test_enable),
         .threshold(threshold),
         .errors_clear(errors_clear),
         .engine_state(engine_state),
@@ -129,7 +131,7 @@
         .clock(core_clk),
         .engine_clock(engine_clock),
         .reset_n(core_reset_n),
-        .test_enable(scan_en),
+        .test_enable(bank_test_enable),
         .settings_loaded(settings_loaded),
         .errors_clear(errors_clear),
         .feat_valid(feat_valid),
@@ -166,7 +168,7 @@
     ) u_loader (
         .clock(core_clk),
         .reset_n(core_reset_n),
-        .test_enable(scan_en),
+        .test_enable(bank_test_enable),
         .errors_clear(errors_clear),
         .model_tvalid(model_tvalid),
         .model_tready(model_tready),
@@ -212,7 +214,7 @@
     ) u_control (
         .clock(core_clk),
         .reset_n(core_reset_n),
-        .test_enable(scan_en),
+        .test_enable(bank_test_enable),
         .gate_enable(gate_enable),
         .threshold(threshold),
         .gating_on(gating_on),
@@ -321,7 +323,7 @@
     ) u_viterbi (
         .clock(engine_clock),
         .reset_n(core_reset_n),
-        .test_enable(scan_en),
+        .test_enable(bank_test_enable),
         .last_state(last_state),
         .transition_valid(transition_valid),
         .transition_pass(transition_pass),
@@ -338,7 +340,7 @@
 
     word_sorter u_sorter (
         .clock(engine_clock),
-        .test_enable(scan_en),
+        .test_enable(bank_test_enable),
         .clear(sorter_clear),
         .insert(score_valid),
         .score(score),
@@ -352,7 +354,7 @@
     result_port u_results (
         .clock(core_clk),
         .reset_n(core_reset_n),
-        .test_enable(scan_en),
+        .test_enable(bank_test_enable),
         .start(results_start),
         .scores(sorted_scores),
         .words(sorted_words),
--- a/rtl/handshake_crossing.v
+++ b/rtl/handshake_crossing.v
@@ -4,7 +4,8 @@
     parameter SOURCE_SETTLE_CYCLES = 2,        // source cycles from a source reset to the first load
     parameter DESTINATION_SETTLE_CYCLES = 2    // destination cycles from a destination reset to the first capture
 ) (
-    input  wire             test_enable,
+    input  wire             source_test_enable,
+    input  wire             destination_test_enable,
     input  wire             source_clock,
     input  wire             source_reset_n,
     input  wire [WIDTH-1:0] source_data,
@@ -71,7 +72,7 @@
     clock_gate u_hold_gate (
         .clock       (source_clock),
         .enable      (source_load),
-        .test_enable (test_enable),
+        .test_enable (source_test_enable),
         .gated_clock (hold_clock)
     );
 
@@ -121,7 +122,7 @@
     clock_gate u_capture_gate (
         .clock       (destination_clock),
         .enable      (capture | ~destination_reset_n),
-        .test_enable (test_enable),
+        .test_enable (destination_test_enable),
         .gated_clock (capture_clock)
     );
 
--- a/rtl/register_ring.v
+++ b/rtl/register_ring.v
@@ -14,6 +14,7 @@
     output wire [15:0] ring_out_data,
     output wire        settings_loaded,
     output wire        gate_enable,
+    output wire        bank_test_enable,
     output wire [15:0] threshold,
     output wire        errors_clear,
     input  wire [1:0]  engine_state,
@@ -37,6 +38,7 @@
     localparam STATUS_WIDTH = 35;     // {~best, model errors, feat errors, engine, seeks, settings}
 
     wire [3:0]  revision;
+    wire        ring_bank_test_enable;
     wire        write_enable;
     wire [7:0]  address;
     wire [15:0] write_data;
@@ -128,6 +130,15 @@
         endcase
     end
 
+    // BANK GATES HELD OPEN
+    // CTRL.GATE = 0 holds the bank gates open. Gates on ring_clk follow the
+    // register itself, and gates on core_clk the core's copy, so that each
+    // term is a register of the gate's own clock. The core's gates stay open
+    // from a core reset until its first settings transfer, while the copy
+    // does not yet hold the setting.
+    assign ring_bank_test_enable = test_enable | ~control[0];
+    assign bank_test_enable = test_enable | settings_core[16] | ~settings_taken;
+
     // SETTINGS TO THE CORE
     // GATE and THRESHOLD cross inverted, so that every flop of both crossings
     // resets to 0 and the copies still come out of a core reset as 1. After
@@ -138,7 +149,8 @@
         .SOURCE_SETTLE_CYCLES      (2),
         .DESTINATION_SETTLE_CYCLES (32)
     ) u_settings_crossing (
-        .test_enable         (test_enable),
+        .source_test_enable      (ring_bank_test_enable),
+        .destination_test_enable (bank_test_enable),
         .source_clock        (ring_clk),
         .source_reset_n      (ring_rst_n),
         .source_data         ({clear_pending, ~control[0], ~threshold_register}),
@@ -172,7 +184,8 @@
         .SOURCE_SETTLE_CYCLES      (32),
         .DESTINATION_SETTLE_CYCLES (4)
     ) u_status_crossing (
-        .test_enable         (test_enable),
+        .source_test_enable      (bank_test_enable),
+        .destination_test_enable (ring_bank_test_enable),
         .source_clock        (core_clk),
         .source_reset_n      (core_rst_n),
         .source_data         (status_core),
--- a/rtl/revision_code.v
+++ b/rtl/revision_code.v
@@ -4,13 +4,14 @@
 );
 
     // One tie cell a bit, kept through synthesis, so that a stepping can swap
-    // the drivers of these nets on metal alone. Revision 1.
+    // the drivers of these nets on metal alone. Revision 2 swaps the
+    // drivers of bits 0 and 1.
     sg13g2_tiehi u_bit0 (
-        .L_HI (revision[0])
+        .L_HI (revision[1])
     );
 
     sg13g2_tielo u_bit1 (
-        .L_LO (revision[1])
+        .L_LO (revision[0])
     );
 
     sg13g2_tielo u_bit2 (
