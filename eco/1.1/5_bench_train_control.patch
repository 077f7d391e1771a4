Adds the testbench checks for R29 to R32: the lap start check (R29) in the trigger run, the STATUS mark checks (R30) in resets and reset_min, a lone event after a core reset in the pairing run, and the abort_pairing (R31) and core_reset_event (R32) white-box runs, which build only with BENCH_PROBES and are not in the sign-off run list.

diff --git a/tb/bpm_tb.sv b/tb/bpm_tb.sv
index d8cdf7c..176acfe 100644
--- a/tb/bpm_tb.sv
+++ b/tb/bpm_tb.sv
@@ -349,6 +349,11 @@ module bpm_tb;
   // A paired trigger that the decision drops counts as one event
   int decision_drop_events = 1;
 
+  // Marks of the latest event on each side, and the marks that STATUS[9:6] hold for the last paired event
+  int event_mark [2] = '{-1, -1};
+  int status_mark [2] = '{0, 0};
+  bit status_mark_known [2] = '{1'b1, 1'b1};
+
   // Last train expected, by start sample on each plane, and its tap set
   int  last_start [2] = '{0, 0};
   int  last_set = 0;
@@ -478,10 +483,14 @@ module bpm_tb;
     mark_b = adc_b.marks.size() > 0 ? int'(adc_b.marks[0]) : -1;
     if (adc_a.marks.size() > 1 || adc_b.marks.size() > 1)
       fail("one trig pulse marked two samples");
-    if (mark_a >= 0)
+    if (mark_a >= 0) begin
       count[0] = (count[0] + 1) & 3;
-    if (mark_b >= 0)
+      event_mark[0] = mark_a;
+    end
+    if (mark_b >= 0) begin
       count[1] = (count[1] + 1) & 3;
+      event_mark[1] = mark_b;
+    end
   endtask
 
   // Fires a normal trigger and checks that the marks are the predicted ones
@@ -493,16 +502,28 @@ module bpm_tb;
       fail($sformatf("bench: marks %0d/%0d, predicted %0d/%0d", mark_a, mark_b, predicted_a, predicted_b));
   endtask
 
+  // STATUS takes the marks of every paired event, also of one that the decision drops. A side whose
+  // mark offset is not yet known is learned at the next STATUS read.
+  function automatic void take_marks();
+    for (int adc = 0; adc < 2; adc++) begin
+      status_mark[adc] = (event_mark[adc] + delta[adc]) & 3;
+      status_mark_known[adc] = delta_known[adc];
+    end
+  endfunction
+
   // Whether a trigger seen by both sides pairs; a count mismatch drops both events
   // After a reset the first events of the two sides pair whatever their counts and set the alignment.
   function automatic bit pairs();
     if (!alignment_known) begin
       alignment = (count[0] - count[1]) & 3;
       alignment_known = 1'b1;
+      take_marks();
       return 1'b1;
     end
-    if (((count[0] - count[1]) & 3) == alignment)
+    if (((count[0] - count[1]) & 3) == alignment) begin
+      take_marks();
       return 1'b1;
+    end
     drops += 2;
     alignment = (count[0] - count[1]) & 3;
     return 1'b0;
@@ -525,6 +546,8 @@ module bpm_tb;
         fail($sformatf("STATUS gives mark %s mod 4 = %0d, expected %0d", adc ? "B" : "A", seen[adc],
                        (marks[adc] + delta[adc]) & 3));
       end
+      status_mark[adc] = seen[adc];
+      status_mark_known[adc] = 1'b1;
     end
   endtask
 
@@ -624,13 +647,14 @@ module bpm_tb;
 
   // Short pulse around a rising edge of one ADC only
   // The two ADC clocks drift by 0.1 ns a microsecond, so their edges can stay close for tens of
-  // microseconds. We take the edge with the most room in the next 200 and narrow the pulse to fit.
+  // microseconds. We take the edge with the most room in the next 200, or further on if none of them
+  // has 0.5 ns, and narrow the pulse to fit.
   task automatic glitch(input int adc, output int mark_a, output int mark_b);
     int k = mark_for(adc, $realtime + 200.0);
     realtime best = 0.0;
     real best_room = 0.0;
     real width;
-    for (int i = 0; i < 200 && best_room < 4.0; i++, k++) begin
+    for (int i = 0; i < 4000 && best_room < 4.0 && (i < 200 || best_room < 0.5); i++, k++) begin
       realtime t = rise_time(adc, k);
       int j = mark_for(1 - adc, t) - 3;
       real room = rise_time(1 - adc, j) - t;
@@ -647,12 +671,12 @@ module bpm_tb;
     pulse_trig(best - width / 2.0, width, mark_a, mark_b);
   endtask
 
-  // A lone event is dropped after 64 core cycles and moves the alignment
+  // A lone event is dropped after 64 core cycles. It moves a set alignment and leaves an unset one unset.
   task automatic lone_drop();
     #(800.0);
     drops++;
-    alignment = (count[0] - count[1]) & 3;
-    alignment_known = 1'b1;
+    if (alignment_known)
+      alignment = (count[0] - count[1]) & 3;
   endtask
 
   // Brings one side's event count to 0 mod 4 with glitches that only that side sees
@@ -753,6 +777,28 @@ module bpm_tb;
 
   longint output_cycles [$];
 
+  // Received words and model differences of every checked train, by train number
+  logic [WORDS*16-1:0] received [int];
+  int                  differing_words [int];
+  int                  first_difference [int];
+  int                  last_difference [int];
+
+  // Words of a train that differ from a model, and the first and last bunch they fall in
+  function automatic int differences(input logic [WORDS*16-1:0] got, input logic [15:0] model [WORDS],
+                                     output int first, output int last);
+    int words = 0;
+    first = -1;
+    last = -1;
+    for (int w = 0; w < WORDS; w++)
+      if (got[16*w +: 16] !== model[w]) begin
+        words++;
+        if (first < 0)
+          first = w / 3;
+        last = w / 3;
+      end
+    return words;
+  endfunction
+
   task automatic check_next();
     logic [WORDS*16-1:0] got = monitor.trains.pop_front();
     output_cycles.push_back(monitor.first_cycles.pop_front());
@@ -768,6 +814,9 @@ module bpm_tb;
       train = expected.pop_front();
       predict(train, model);
       abort_at = compare(train, got, model, mismatches);
+      received[train.number] = got;
+      differing_words[train.number] = differences(got, model, first_difference[train.number],
+                                                  last_difference[train.number]);
       trains_checked++;
       words_compared += WORDS;
       word_mismatches += mismatches;
@@ -821,6 +870,47 @@ module bpm_tb;
     ring.write(REG_STATUS, 32'h0);
   endtask
 
+  function automatic string expected_mark(input int adc);
+    return status_mark_known[adc] ? $sformatf("%0d", status_mark[adc]) : "unknown";
+  endfunction
+
+  // STATUS after a reset, with the marks of the last paired event in bits 9:6
+  task automatic check_status_marks(input logic [31:0] expected_bits, input logic [31:0] mask, input string what);
+    logic [31:0] data;
+    read_reg(REG_STATUS, data);
+    if ((data & mask) !== (expected_bits & mask))
+      fail($sformatf("STATUS 0x%08h after %s, expected 0x%08h (mask 0x%08h)", data, what, expected_bits, mask));
+    if ((status_mark_known[0] && data[7:6] != status_mark[0]) || (status_mark_known[1] && data[9:8] != status_mark[1]))
+      fail($sformatf("STATUS[9:6] after %s reads mark A %0d, mark B %0d, expected %s and %s from the last paired event",
+                     what, data[7:6], data[9:8], expected_mark(0), expected_mark(1)));
+  endtask
+
+  // Train from an idle start whose marks read as given in STATUS, or at least both non-zero, so that
+  // a reset that clears them shows
+  task automatic marked_train(input int want_a, input int want_b, output int start_a, output int start_b);
+    realtime when = $realtime + 300.0;
+    realtime chosen = 0.0;
+    realtime fallback = 0.0;
+    if (!delta_known[0] || !delta_known[1])
+      fail("bench: a marked train needs both marks modulo 4");
+    for (int i = 0; i < 400 && chosen == 0.0; i++, when += 0.5) begin
+      int mark_a = (mark_for(0, when) + delta[0]) & 3;
+      int mark_b = (mark_for(1, when) + delta[1]) & 3;
+      if (clear_time(when) != when)
+        continue;
+      if (mark_a == want_a && mark_b == want_b)
+        chosen = when;
+      else if (fallback == 0.0 && mark_a != 0 && mark_b != 0)
+        fallback = when;
+    end
+    if (chosen == 0.0)
+      chosen = fallback;
+    if (chosen == 0.0)
+      fail("bench: no trigger time gives non-zero marks in STATUS");
+    single_train(chosen, start_a, start_b);
+    note($sformatf("STATUS marks A %0d, B %0d", status_mark[0], status_mark[1]));
+  endtask
+
   task automatic check_lms_skips();
     int total = 0;
     foreach (engine[e])
@@ -942,6 +1032,8 @@ module bpm_tb;
     alignment_known = 1'b0;
     drops = 0;
     starts = 0;
+    status_mark = '{0, 0};
+    status_mark_known = '{1'b1, 1'b1};
   endfunction
 
   // Nothing may leave the chip while rst_n is low
@@ -1154,6 +1246,7 @@ module bpm_tb;
       if (monitor.words_seen != words)
         fail($sformatf("core reset with the output idle: %0d output words followed, expected none",
                        monitor.words_seen - words));
+      check_status_marks(32'h0, RUNNING | HELD, "a core reset with the output idle");
     end
     single_train($realtime + 300.0, start_a, start_b);
     drain();
@@ -1406,38 +1499,40 @@ module bpm_tb;
     if (monitor.abandoned != 1)
       fail($sformatf("output reset cut %0d trains, expected 1", monitor.abandoned));
     check_reg(REG_SOFT_RESET, 32'h0);
+    check_status_marks(32'h0, STICKY_BITS | RUNNING | HELD, "the output reset (SOFT_RESET[3])");
 
-    // Core reset mid-train: the train is lost without output or status
-    single_train($realtime + 300.0, start_a, start_b);
+    // Core reset mid-train: the train is lost without output or status, and STATUS keeps the marks
+    marked_train(3, 1, start_a, start_b);
     write_reg(REG_SOFT_RESET, 32'h4);
     lose_train(1'b1);
     core_reset();
     #(30000.0);
-    check_status(32'h0, STICKY_BITS | RUNNING | HELD);
+    check_status_marks(32'h0, STICKY_BITS | RUNNING | HELD, "the core reset (SOFT_RESET[2])");
     check_counters();
     idle_core_reset();
 
-    // ADC A reset mid-train aborts it
-    single_train($realtime + 300.0, start_a, start_b);
+    // ADC A reset mid-train aborts it. The reset clears the side's own mark, the one that the capture
+    // keeps for its next event, while STATUS holds the last paired event until the next pairing.
+    marked_train(1, 2, start_a, start_b);
     expected[$].may_abort = 1'b1;
     expected[$].must_abort = 1'b1;
     write_reg(REG_SOFT_RESET, 32'h1);
     adc_reset(0);
     drain();
-    check_status(ABORTED, STICKY_BITS);
+    check_status_marks(ABORTED, STICKY_BITS, "the ADC A reset (SOFT_RESET[0])");
     clear_status();
     check_status(32'h0, STICKY_BITS);
     single_train($realtime + 300.0, start_a, start_b);
     drain();
 
     // ADC B reset mid-train
-    single_train($realtime + 300.0, start_a, start_b);
+    marked_train(2, 3, start_a, start_b);
     expected[$].may_abort = 1'b1;
     expected[$].must_abort = 1'b1;
     write_reg(REG_SOFT_RESET, 32'h2);
     adc_reset(1);
     drain();
-    check_status(ABORTED, STICKY_BITS);
+    check_status_marks(ABORTED, STICKY_BITS, "the ADC B reset (SOFT_RESET[1])");
     clear_status();
     single_train($realtime + 300.0, start_a, start_b);
     drain();
@@ -1508,16 +1603,16 @@ module bpm_tb;
     int start_b;
     power_on(100.0, 1.0);
 
-    // All four soft resets together, mid-train
+    // All four soft resets together, mid-train; STATUS keeps the marks
     single_train($realtime + 300.0, start_a, start_b);
     drain();
-    single_train($realtime + 300.0, start_a, start_b);
+    marked_train(3, 1, start_a, start_b);
     write_reg(REG_SOFT_RESET, 32'hF);
     lose_train(1'b1);
     adc_reset(0);
     adc_reset(1);
     #(30000.0);
-    check_status(32'h0, STICKY_BITS | RUNNING | HELD);
+    check_status_marks(32'h0, STICKY_BITS | RUNNING | HELD, "all four soft resets (SOFT_RESET = 0xF)");
     check_counters();
 
     // rst_n of minimum length while the soft pulses run
@@ -1532,6 +1627,7 @@ module bpm_tb;
     forget_registers();
     #(2000.0);
     check_reg(REG_SOFT_RESET, 32'h0);
+    check_status_marks(32'h0, STICKY_BITS | RUNNING | HELD, "a minimum rst_n");
     configure(1'b0);
     wait_fresh();
 
@@ -1674,6 +1770,9 @@ module bpm_tb;
     drain();
     check_counters();
     write_reg(REG_OFFSET, 0);
+
+    // Start one lap of the write index after the last
+    lap_start_trains();
   endtask
 
   task automatic test_faults();
@@ -2175,6 +2274,34 @@ module bpm_tb;
     pairing_after_resets();
     late_mark_trains(16);
     start_margin_probe();
+    lone_after_core_reset();
+  endtask
+
+  // Core reset, then an event from ADC A alone. Its lone drop leaves the alignment unset, so the next
+  // trigger must pair at once, although ADC B's count ran on through the core reset.
+  task automatic lone_after_core_reset();
+    int mark_a;
+    int mark_b;
+
+    // B's count away from 0, where the two readings of the rule would agree
+    while (count[1] == 0) begin
+      glitch(1, mark_a, mark_b);
+      if (mark_a >= 0 || mark_b < 0)
+        fail("bench: a B-only glitch was not seen by B alone");
+      lone_drop();
+    end
+
+    write_reg(REG_SOFT_RESET, 32'h4);
+    core_reset();
+    #(2000.0);
+    adc_b.stop();
+    #(200.0);
+    trigger_without_b("trigger from ADC A alone after a core reset");
+    adc_b.running = 1'b1;
+    #(2000.0);
+    note($sformatf("event counts %0d and %0d after the lone event", count[0], count[1]));
+    paired_train("trigger after a lone event that followed a core reset");
+    check_no_abort("lone event after a core reset");
   endtask
 
   // Pilot bunches at the given slots only, then LMS_SKIPS and the updated taps against the model
@@ -2477,6 +2604,335 @@ module bpm_tb;
     weight_write_offset_limit();
   endtask
 
+  // Train at offset 250 that starts 1024 samples after the last start, plus a number of whole laps of the
+  // write index. Its trigger pairs once the last train has ended, so it starts at once. Only the train
+  // without a lap continues the last one.
+  task automatic following_train(input int laps, output int start_a, output int start_b);
+    realtime when;
+    int mark_a;
+    int mark_b;
+    int target_a = last_start[0] + 4 * BUNCHES + laps * (INDEX_MASK + 1);
+    int target_b = last_start[1] + 4 * BUNCHES + laps * (INDEX_MASK + 1);
+    if (!plan_marks(target_a + MAX_OFFSET, target_a + MAX_OFFSET + 3, target_b + MAX_OFFSET, target_b + MAX_OFFSET + 3,
+                    when))
+      fail("bench: no trigger time marks both planes 250 samples after the next start");
+    fire(when, 100.0, mark_a, mark_b);
+    if (!pairs())
+      fail("bench: a following trigger did not pair");
+    start_a = start_for(0, mark_a);
+    start_b = start_for(1, mark_b);
+    if (start_a != target_a || start_b != target_b)
+      fail($sformatf("bench: following train starts at %0d/%0d, planned %0d/%0d", start_a, start_b, target_a, target_b));
+    expect_train(next_train(start_a, start_b, laps == 0));
+  endtask
+
+  // Start 33792 samples (1024 + 2^15) after the last one, with the same offset and slot phase, so that the
+  // start indices match a contiguous start. The index window of a contiguous start has long passed, so
+  // the train must equal a fresh one. The trains around it continue the one before without a lap.
+  task automatic lap_start_trains();
+    int          start_a;
+    int          start_b;
+    int          lap;
+    int          words;
+    int          first;
+    int          last;
+    train_t      continued;
+    engine_model carried [4];
+    engine_model fresh [4];
+    logic [15:0] model [WORDS];
+
+    // Equal ADC clocks keep one trigger on both planes a lap later
+    adc_b.period = 20.0;
+    #(1000.0);
+    write_reg(REG_OFFSET, MAX_OFFSET);
+    single_train($realtime + 300.0, start_a, start_b);
+    following_train(0, start_a, start_b);
+    drain();
+    foreach (engine[e])
+      carried[e] = new engine[e];
+
+    following_train(1, start_a, start_b);
+    continued = expected[$];
+    lap = continued.number;
+    following_train(0, start_a, start_b);
+    drain();
+    check_no_abort("trains around a start one lap later");
+    check_counters_after("trains around a start one lap later");
+
+    // The lap train against a start that continues the old train, to name what went wrong
+    if (!differing_words.exists(lap)) begin
+      fail($sformatf("train %0d, one lap after the last start, was not checked", lap));
+    end else if (differing_words[lap] > 0) begin
+      continued.contiguous = 1'b1;
+      continued.keeps_line = 1'b1;
+      fresh = engine;
+      engine = carried;
+      predict(continued, model);
+      engine = fresh;
+      words = differences(received[lap], model, first, last);
+      fail($sformatf("train %0d, started %0d samples after the last start: %0d words differ from a fresh start in bunches %0d to %0d, %s",
+                     lap, 4 * BUNCHES + INDEX_MASK + 1, differing_words[lap], first_difference[lap], last_difference[lap],
+                     words == 0 ? "and all match a start that continues the old train"
+                                : $sformatf("and %0d differ from a start that continues the old train", words)));
+    end
+    write_reg(REG_OFFSET, 0);
+  endtask
+
+  // White-box runs
+  // They watch nets inside dut, which a flat gate netlist does not keep, so they build only with
+  // BENCH_PROBES defined and stay out of the sign-off run list.
+`ifdef BENCH_PROBES
+
+  // Cycles in which train control pairs and aborts, sampled mid-cycle. They only place and classify the
+  // sweep points, while the checks are on the counters, STATUS and the output.
+  bit     abort_watch = 1'b0;
+  longint paired_cycle = -1;
+  longint abort_cycle = -1;
+
+  always @(negedge core_clk) begin
+    if (abort_watch && paired_cycle < 0 && dut.u_train_control.paired === 1'b1)
+      paired_cycle = core_cycle;
+    if (abort_watch && abort_cycle < 0 && dut.u_train_control.abort_now === 1'b1)
+      abort_cycle = core_cycle;
+  end
+
+  function automatic string cycles(input longint number);
+    return $sformatf("%0d cycle%s", number, number == 1 ? "" : "s");
+  endfunction
+
+  // One point of the abort race. A trig pulse that ADC B alone sees, because ADC A's clock stands for it,
+  // marks the sample 1024 after the running train's start. B's clock stops right after that sample, so the
+  // train can not end and B's watchdog aborts it. ADC A's clock is moved so that its marked sample of a
+  // second pulse reaches the core a given number of cycles after B's. At 62 cycles train control pairs
+  // them in the abort cycle, since B's event, alone until then, would be dropped one cycle before it.
+  task automatic abort_race(input int cycle, inout int hits);
+    int      start_a;
+    int      start_b;
+    int      mark_a;
+    int      mark_b;
+    int      target_b = 0;
+    int      k;
+    longint  distance;
+    real     room = -1.0;
+    real     move;
+    realtime first_edge;
+    realtime edge_b;
+    realtime core_edge;
+    realtime edge_a;
+    string   what;
+
+    quick_train($realtime + 300.0, start_a, start_b);
+    expected[$].may_abort = 1'b1;
+    expected[$].must_abort = 1'b1;
+
+    // B's mark on the train boundary, at the edge furthest from a core_clk edge
+    for (int t = start_b + 4 * BUNCHES; t < start_b + TRAIN_SAMPLES; t++) begin
+      real phase = core_phase_of(rise_time(1, t));
+      real clear = phase < core_period - phase ? phase : core_period - phase;
+      if (clear > room) begin
+        room = clear;
+        target_b = t;
+      end
+    end
+    edge_b = rise_time(1, target_b);
+    first_edge = rise_time(1, target_b - 3);
+
+    // Pulse for B alone, then B stops after its marked sample
+    paired_cycle = -1;
+    abort_cycle = -1;
+    abort_watch = 1'b1;
+    wait_until(first_edge - 30.0);
+    adc_a.stop();
+    fork
+      pulse_trig(first_edge - 5.0, 65.0, mark_a, mark_b);
+      begin
+        wait_until(edge_b + 2.0);
+        adc_b.stop();
+      end
+      begin
+        wait_until(first_edge + 70.0);
+        adc_a.running = 1'b1;
+      end
+    join
+    if (mark_a >= 0 || mark_b != target_b)
+      fail($sformatf("bench: first pulse marks %0d/%0d, planned B alone at %0d", mark_a, mark_b, target_b));
+
+    // A's marked sample mid-cycle before the planned core edge
+    core_edge = edge_b + core_period - core_phase_of(edge_b);
+    edge_a = core_edge + (62 + cycle) * core_period - core_period / 2.0;
+    k = mark_for(0, edge_a) - 4;
+    move = edge_a - rise_time(0, k);
+    adc_a.shift(move);
+    if (rise_time(0, k) - edge_a > 0.01 || edge_a - rise_time(0, k) > 0.01)
+      fail($sformatf("bench: ADC A edge %0.2f ns from its planned time", rise_time(0, k) - edge_a));
+    pulse_trig(rise_time(0, k - 3) - 10.0, 100.0, mark_a, mark_b);
+    if (mark_a != k || mark_b >= 0)
+      fail($sformatf("bench: second pulse marks %0d/%0d, planned A alone at %0d", mark_a, mark_b, k));
+
+    wait_until(edge_b + 1000.0);
+    adc_b.running = 1'b1;
+    abort_watch = 1'b0;
+    if (abort_cycle < 0) begin
+      fail("bench: the stopped ADC B clock did not abort the train");
+      abort_cycle = 0;
+    end
+
+    // Outcome that the specification gives for the pairing cycle found
+    distance = paired_cycle - abort_cycle;
+    if (paired_cycle < 0) begin
+      what = "events too far apart to pair, each dropped alone";
+      drops += 2;
+    end else begin
+      if (!pairs())
+        fail("bench: the events of the abort race did not pair by count");
+      if (distance < 0) begin
+        what = $sformatf("trigger paired %s before the watchdog abort, held and dropped with it", cycles(-distance));
+        drops++;
+      end else if (distance == 0) begin
+        what = "trigger paired in the cycle of the watchdog abort, dropped without a start";
+        drops++;
+        hits++;
+      end else begin
+        what = $sformatf("trigger paired %s after the watchdog abort, started", cycles(distance));
+        expect_train(next_train(start_for(0, mark_a), start_for(1, mark_b), 1'b0));
+        // The new train starts while B's write pointer still stands, so it may abort at once
+        expected[$].may_abort = 1'b1;
+      end
+    end
+    note($sformatf("A's event %0d cycles after B's: %s", 62 + cycle, what));
+    drain();
+    check_counters_after(what);
+    check_status_marks(ABORTED | WATCHDOG_B, STICKY_BITS | RUNNING | HELD, what);
+    clear_status();
+  endtask
+
+  task automatic test_abort_pairing();
+    int start_a;
+    int start_b;
+    int hits = 0;
+    int points = 0;
+    power_on(200.0, 1.0);
+    single_train($realtime + 300.0, start_a, start_b);
+    drain();
+    for (int cycle = -4; cycle <= 4; cycle++) begin
+      abort_race(cycle, hits);
+      points++;
+    end
+    note($sformatf("%0d of %0d sweep points paired in the cycle of the abort", hits, points));
+    if (hits == 0)
+      fail("no sweep point paired in the cycle of the abort");
+    single_train($realtime + 300.0, start_a, start_b);
+    drain();
+    check_no_abort("train after the abort race");
+    check_counters_after("train after the abort race");
+  endtask
+
+  // Release of the core reset and the last flip of ADC A's event toggle, to place and classify events
+  realtime core_release = 0.0;
+  realtime toggle_a_time = 0.0;
+
+  always @(posedge dut.u_clock_reset.rst_core_n) core_release = $realtime;
+  always @(dut.event_toggle_a) toggle_a_time = $realtime;
+
+  // One point of the core reset sweep. ADC B's clock stops when the reset asserts, and ADC A's clock is
+  // moved so that its event toggle flips mid-cycle before a given core edge, counted from the predicted
+  // release (the 32-cycle pulse and two synchronizer edges). B restarts into the same trig pulse, so its
+  // event follows A's by about 30 cycles and pairs with it if A's event is taken. Otherwise it is
+  // dropped alone.
+  task automatic reset_event(input int cycle, inout int taken, inout int lost, inout bit first_edge_seen);
+    int      mark_a;
+    int      mark_b;
+    int      k;
+    longint  position;
+    real     move = 0.0;
+    realtime edge_a;
+    realtime sampled;
+    string   where;
+    string   what;
+
+    fork
+      write_reg(REG_SOFT_RESET, 32'h4);
+      begin
+        @(negedge dut.u_clock_reset.rst_core_n);
+        adc_b.stop();
+        edge_a = $realtime + (34 + cycle) * core_period - core_period / 2.0;
+        k = mark_for(0, edge_a) - 4;
+        move = edge_a - rise_time(0, k);
+        adc_a.shift(move);
+        if (rise_time(0, k) - edge_a > 0.01 || edge_a - rise_time(0, k) > 0.01)
+          fail($sformatf("bench: ADC A edge %0.2f ns from its planned time", rise_time(0, k) - edge_a));
+        fork
+          pulse_trig(rise_time(0, k - 3) - 10.0, 260.0, mark_a, mark_b);
+          begin
+            wait_until(edge_a + 150.0);
+            adc_b.running = 1'b1;
+          end
+        join
+      end
+    join
+    core_reset();
+    if (mark_a != k || mark_b < 0)
+      fail($sformatf("bench: core reset sweep marks %0d/%0d, planned %0d and one on B", mark_a, mark_b, k));
+
+    // Core edge that samples the toggle, counted from the release edge
+    sampled = toggle_a_time + core_period - core_phase_of(toggle_a_time);
+    position = longint'($floor((sampled - core_release) / core_period + 0.5));
+    if (position == 0)
+      where = "at the core reset release edge";
+    else if (position > 0)
+      where = $sformatf("at core edge %0d after the core reset release", position);
+    else
+      where = $sformatf("%0d core edge%s before the core reset release", -position, position == -1 ? "" : "s");
+    if (position == 1)
+      first_edge_seen = 1'b1;
+
+    // Events in the last two cycles of the reset and after it are taken
+    if (position >= -1) begin
+      what = $sformatf("ADC A event %s, which must be taken", where);
+      if (!pairs())
+        fail("bench: the first events after a core reset did not pair");
+      expect_train(next_train(start_for(0, mark_a), start_for(1, mark_b), 1'b0));
+      taken++;
+    end else begin
+      what = $sformatf("ADC A event %s, which must be discarded", where);
+      drops++;
+      lost++;
+    end
+    note(what);
+    #(2000.0);
+    drain();
+    check_counters_after(what);
+    if (move > 0.0)
+      adc_a.shift(adc_a.period - move);
+  endtask
+
+  task automatic test_core_reset_event();
+    int start_a;
+    int start_b;
+    int taken = 0;
+    int lost = 0;
+    bit first_edge_seen = 1'b0;
+    power_on(200.0, 1.0);
+    single_train($realtime + 300.0, start_a, start_b);
+    drain();
+    for (int cycle = -4; cycle <= 5; cycle++)
+      reset_event(cycle, taken, lost, first_edge_seen);
+    note($sformatf("%0d events taken and %0d discarded around the core reset release", taken, lost));
+    if (!first_edge_seen)
+      fail("bench: no sweep point at the first core edge after the release");
+    check_no_abort("core reset sweep");
+
+    // A train after one more core reset, since a lone drop leaves the alignment open
+    write_reg(REG_SOFT_RESET, 32'h4);
+    core_reset();
+    single_train($realtime + 1000.0, start_a, start_b);
+    drain();
+    check_no_abort("train after the core reset sweep");
+    check_counters_after("train after the core reset sweep");
+  endtask
+
+`endif
+
   // Watchdog
   initial begin
     #(3.0e6);
@@ -2518,6 +2974,13 @@ module bpm_tb;
       "lms_edges": test_lms_edges();
       "pairing": test_pairing();
       "train_writes": test_train_writes();
+`ifdef BENCH_PROBES
+      "abort_pairing": test_abort_pairing();
+      "core_reset_event": test_core_reset_event();
+`else
+      "abort_pairing", "core_reset_event":
+        fail($sformatf("test %s needs the dut probes, which this build leaves out (define BENCH_PROBES)", test_name));
+`endif
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish();
