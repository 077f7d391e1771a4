Fixes R32: an event at the first core edge after a core reset was lost. The event and reset-state synchronizers and the toggle reference now take the register file's reset.

diff --git a/rtl/train_control.sv b/rtl/train_control.sv
index 7bb8ec5..b8413f4 100644
--- a/rtl/train_control.sv
+++ b/rtl/train_control.sv
@@ -115,11 +115,15 @@ module train_control (
   logic [2:0]  drops;
 
   // Synchronizers
+  // They and the toggle reference take the register file's reset, so they
+  // follow both ADCs through a core reset. An event that arrives during a
+  // core reset is then absorbed into the reference, and one at the first
+  // edge after the release is taken like any other.
   sync_cell #(
     .WIDTH (2)
   ) u_reset_state_sync (
     .clk      (clk),
-    .rst_n    (rst_n),
+    .rst_n    (rst_regs_n),
     .async_in ({adcb_reset_n, adca_reset_n}),
     .sync_out (adc_live)
   );
@@ -128,7 +132,7 @@ module train_control (
     .WIDTH (2)
   ) u_event_sync (
     .clk      (clk),
-    .rst_n    (rst_n),
+    .rst_n    (rst_regs_n),
     .async_in ({event_toggle_b, event_toggle_a}),
     .sync_out (toggle_sync)
   );
@@ -136,23 +140,26 @@ module train_control (
   // Event intake
   // An event is only taken while its ADC is out of reset. Its toggle can fall one
   // cycle before the reset state arrives, so pairing also checks adc_live and a
-  // false event never reaches a decision. After a core reset the toggle of an ADC
-  // that kept running comes out of its synchronizer in the same cycle as adc_live,
-  // at a level our reference has not seen yet, so events wait one more cycle until
-  // the reference has caught up.
+  // false event never reaches a decision.
   assign new_event = (toggle_sync ^ toggle_ref) & adc_live & adc_live_q;
 
+  always_ff @(posedge clk or negedge rst_regs_n) begin
+    if (!rst_regs_n) begin
+      adc_live_q <= '0;
+      toggle_ref <= '0;
+    end else begin
+      adc_live_q <= adc_live;
+      toggle_ref <= toggle_sync;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      adc_live_q       <= '0;
-      toggle_ref       <= '0;
       event_index_q[0] <= '0;
       event_index_q[1] <= '0;
       event_count_q[0] <= '0;
       event_count_q[1] <= '0;
     end else begin
-      adc_live_q <= adc_live;
-      toggle_ref <= toggle_sync;
       if (new_event[0]) begin
         event_index_q[0] <= event_index_a;
         event_count_q[0] <= event_count_a;
