Fixes R30: SOFT_RESET[2] cleared the marks in STATUS[9:6]. The mark registers now take the register file's reset.

diff --git a/rtl/bpm_top.sv b/rtl/bpm_top.sv
index 4df729d..80c2136 100644
--- a/rtl/bpm_top.sv
+++ b/rtl/bpm_top.sv
@@ -775,6 +775,7 @@ module bpm_top #(
   train_control u_train_control (
     .clk              (clk),
     .rst_n            (rst_core_n),
+    .rst_regs_n       (rst_regs_n),
     .adca_reset_n     (rst_adca_n),
     .adcb_reset_n     (rst_adcb_n),
     .event_toggle_a   (event_toggle_a),
diff --git a/rtl/train_control.sv b/rtl/train_control.sv
index 7f38194..1da8a07 100644
--- a/rtl/train_control.sv
+++ b/rtl/train_control.sv
@@ -6,6 +6,7 @@
 module train_control (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_regs_n,
 
   input  logic        adca_reset_n,
   input  logic        adcb_reset_n,
@@ -394,18 +395,12 @@ module train_control (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drop_count <= '0;
-      mark_a     <= '0;
-      mark_b     <= '0;
       overrun_a  <= 1'b0;
       overrun_b  <= 1'b0;
       watchdog_a <= 1'b0;
       watchdog_b <= 1'b0;
     end else begin
       drop_count <= (drops > 3'd3) ? 2'd3 : drops[1:0];
-      if (paired) begin
-        mark_a <= event_index_q[0][1:0];
-        mark_b <= event_index_q[1][1:0];
-      end
       overrun_a  <= running && overrun_in_a;
       overrun_b  <= running && overrun_in_b;
       watchdog_a <= running && stalled_a;
@@ -413,6 +408,18 @@ module train_control (
     end
   end
 
+  // The marks are STATUS bits that a core reset leaves alone, so they take
+  // the register file's reset.
+  always_ff @(posedge clk or negedge rst_regs_n) begin
+    if (!rst_regs_n) begin
+      mark_a <= '0;
+      mark_b <= '0;
+    end else if (paired) begin
+      mark_a <= event_index_q[0][1:0];
+      mark_b <= event_index_q[1][1:0];
+    end
+  end
+
   assign train_running = running;
   assign train_held = held;
 
