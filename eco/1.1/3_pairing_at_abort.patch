Fixes R31: a trigger that paired in the cycle of an abort was held and then started. It is now dropped and counted.

diff --git a/rtl/train_control.sv b/rtl/train_control.sv
index 1da8a07..7bb8ec5 100644
--- a/rtl/train_control.sv
+++ b/rtl/train_control.sv
@@ -305,7 +305,10 @@ module train_control (
   assign end_now = running && !abort_now && (done_seen == 2'b11);
 
   assign start_now = paired && control_enable && !(|before_reset_q) && !running && !held;
-  assign hold_now = paired && control_enable && !(|before_reset_q) && !held && running && (&later_q);
+  // A pairing in the cycle of an abort is dropped, like the held train that
+  // the abort would drop a cycle later.
+  assign hold_now = paired && control_enable && !(|before_reset_q) && !held && running && !abort_now
+                    && (&later_q);
   assign drop_paired = paired && control_enable && !start_now && !hold_now;
 
   assign held_go = held && held_settled && !running && (adc_live == 2'b11) && (&in_buffer_q);
