Fixes R33: a trigger whose start lay just before a wrap of the write index was dropped. A flag per side now records that the side's history is full since its ADC reset, and the test for a start before that reset applies only until then.

diff --git a/rtl/train_control.sv b/rtl/train_control.sv
--- a/rtl/train_control.sv
+++ b/rtl/train_control.sv
@@ -94,6 +94,7 @@
   logic [1:0]  end_passed;
   logic [1:0]  before_reset;
   logic [1:0]  before_reset_q;
+  logic [1:0]  history_full;
   logic        held_settled;
   logic [1:0]  held_age;
   logic [14:0] write_count [2];
@@ -260,8 +261,27 @@
       in_buffer[side] = held_distance[side] <= HELD_WINDOW;
       past_end[side] = write_count[side] - run_start[side] - TRAIN_SLOTS_SAMPLES;
       end_passed[side] = past_end[side] >= CONTINUE_WINDOW;
-      // (W - S) mod 2^15 > W with W below 256 is the same as S > W
-      before_reset[side] = (write_count[side][14:8] == 7'd0) && (start_new[side] > write_count[side]);
+      // (W - S) mod 2^15 > W with W below 256 is the same as S > W. Once the
+      // history is full, a small W only means that the index has wrapped.
+      before_reset[side] = !history_full[side] && (write_count[side][14:8] == 7'd0)
+                           && (start_new[side] > write_count[side]);
+    end
+  end
+
+  // History flags
+  // A side's history is full once its write count has passed 255 since that
+  // side's ADC reset, and every start that the offset allows then lies in
+  // written samples, also just after a wrap of the index. The flag falls while
+  // the ADC is in reset. It takes the register file's reset and follows the
+  // ADC as adc_live does, because the write count itself restarts with a core
+  // reset.
+  always_ff @(posedge clk or negedge rst_regs_n) begin
+    if (!rst_regs_n) begin
+      history_full <= '0;
+    end else begin
+      for (int side = 0; side < 2; side++) begin
+        history_full[side] <= adc_live[side] && (history_full[side] || (write_count[side][14:8] != 7'd0));
+      end
     end
   end
 
