Fixes R29: a train that started long after the last one ended was taken as contiguous. Contiguity now ends once the write index is 512 samples past the old start plus 1024.

diff --git a/rtl/train_control.sv b/rtl/train_control.sv
index c3fded9..7f38194 100644
--- a/rtl/train_control.sv
+++ b/rtl/train_control.sv
@@ -49,6 +49,7 @@ module train_control (
   localparam logic [7:0] MAX_OFFSET = 8'd250;
   localparam logic [14:0] TRAIN_SLOTS_SAMPLES = 15'd1024;
   localparam logic [14:0] HELD_WINDOW = 15'd254;
+  localparam logic [14:0] CONTINUE_WINDOW = 15'd512;
 
   logic [1:0]  adc_live;
   logic [1:0]  adc_live_q;
@@ -88,6 +89,8 @@ module train_control (
   logic [1:0]  follows_held;
   logic [1:0]  in_buffer;
   logic [1:0]  in_buffer_q;
+  logic [14:0] past_end [2];
+  logic [1:0]  end_passed;
   logic [1:0]  before_reset;
   logic [1:0]  before_reset_q;
   logic        held_settled;
@@ -247,6 +250,8 @@ module train_control (
       follows_new[side] = start_q[side] == run_start[side] + TRAIN_SLOTS_SAMPLES;
       follows_held[side] = held_start[side] == run_start[side] + TRAIN_SLOTS_SAMPLES;
       in_buffer[side] = held_distance[side] <= HELD_WINDOW;
+      past_end[side] = write_count[side] - run_start[side] - TRAIN_SLOTS_SAMPLES;
+      end_passed[side] = past_end[side] >= CONTINUE_WINDOW;
       // (W - S) mod 2^15 > W with W below 256 is the same as S > W
       before_reset[side] = (write_count[side][14:8] == 7'd0) && (start_new[side] > write_count[side]);
     end
@@ -328,6 +333,9 @@ module train_control (
   end
 
   // Train state
+  // A finished train can be continued only until the write index on either
+  // side is 512 samples past the old start plus 1024. Without that bound a
+  // start one whole lap of the index later would count as contiguous.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       running          <= 1'b0;
@@ -368,7 +376,7 @@ module train_control (
       end else if (end_now) begin
         running       <= 1'b0;
         last_complete <= 1'b1;
-      end else if (adc_live != 2'b11) begin
+      end else if (adc_live != 2'b11 || (|end_passed)) begin
         last_complete <= 1'b0;
       end
 
