Adds the testbench runs for R33 and for pairings at an overrun or ADC reset abort: start_after_wrap, which places triggers across several wraps of the write index, and the abort_overrun and abort_adc_reset white-box runs, all three built only with BENCH_PROBES and outside the sign-off run list.

diff -u a/tb/bpm_tb.sv b/tb/bpm_tb.sv
--- a/tb/bpm_tb.sv
+++ b/tb/bpm_tb.sv
@@ -2678,6 +2678,296 @@
     write_reg(REG_OFFSET, 0);
   endtask
 
+  // Runs over several laps of the write index
+  // A lap takes 655 us, far beyond the sign-off budget, so these runs build with BENCH_PROBES and run outside
+  // the sign-off list, although they drive and watch the pins alone.
+`ifdef BENCH_PROBES
+
+  localparam int LAP = INDEX_MASK + 1;
+
+  // Bench sample number of write index 0 on each side since its last ADC reset
+  int index_base [2] = '{0, 0};
+
+  function automatic int write_index(input int adc, input int sample);
+    return (sample - index_base[adc]) & INDEX_MASK;
+  endfunction
+
+  function automatic int lap_sample(input int adc, input int lap, input int index);
+    return index_base[adc] + lap * LAP + index;
+  endfunction
+
+  // First trigger time whose marks fall in the given ranges, clear of every ADC edge
+  function automatic bit mark_time(input int low [2], input int high [2], output realtime when);
+    realtime last = rise_time(0, high[0] - 3);
+    for (realtime t = rise_time(0, low[0] - 4) + 0.25; t < last; t += 0.25) begin
+      bit fits = t > $realtime + 20.0 && clear_time(t) == t;
+      for (int adc = 0; adc < 2; adc++) begin
+        int mark = mark_for(adc, t);
+        fits &= mark >= low[adc] && mark <= high[adc];
+      end
+      if (fits) begin
+        when = t;
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Trigger time that marks a given sample on one side. The other side takes the mark that the same moment
+  // gives it.
+  task automatic sample_time(input int side, input int sample, output realtime when);
+    int low [2];
+    int high [2];
+    int near = mark_for(1 - side, rise_time(side, sample - 3));
+    low[side] = sample;
+    high[side] = sample;
+    low[1 - side] = near - 2;
+    high[1 - side] = near + 2;
+    if (!mark_time(low, high, when))
+      fail($sformatf("bench: no trigger time marks index %0d on %s", write_index(side, sample), side ? "B" : "A"));
+  endtask
+
+  task automatic indexed_time(input int side, input int lap, input int index, output realtime when);
+    sample_time(side, lap_sample(side, lap, index), when);
+  endtask
+
+  // OFFSET, and slot phases that put each start the given number of samples under T - P
+  task automatic set_start_rule(input realtime when, input int offset, input int rounding);
+    int phases [2];
+    if (offset_reg != offset)
+      write_reg(REG_OFFSET, offset);
+    for (int adc = 0; adc < 2; adc++)
+      phases[adc] = (write_index(adc, mark_for(adc, when)) - offset - rounding) & 3;
+    write_reg(REG_SLOT_PHASE, 4 * phases[1] + phases[0]);
+  endtask
+
+  function automatic string index_text(input int marks [2], input int starts [2]);
+    return $sformatf("A marks index %0d and starts at %0d, B marks %0d and starts at %0d", write_index(0, marks[0]),
+                     write_index(0, starts[0]), write_index(1, marks[1]), write_index(1, starts[1]));
+  endfunction
+
+  // Sides whose start lies in the last 256 samples of a lap and whose mark follows the wrap, and sides that
+  // are far from a wrap, as the bench planned them
+  function automatic void check_plan(input int marks [2], input int starts [2], input bit [1:0] wrapped, input string what);
+    for (int adc = 0; adc < 2; adc++) begin
+      int mark = write_index(adc, marks[adc]);
+      int start = write_index(adc, starts[adc]);
+      if (wrapped[adc] && (mark > MAX_OFFSET + 3 || start < LAP - 256))
+        fail($sformatf("bench: %s, %s does not start before a wrap and mark after it (%s)", what, adc ? "B" : "A",
+                       index_text(marks, starts)));
+      if (!wrapped[adc] && (start < 512 || mark > LAP - 512))
+        fail($sformatf("bench: %s, %s lies near a wrap (%s)", what, adc ? "B" : "A", index_text(marks, starts)));
+    end
+  endfunction
+
+  // Trigger at a planned time that must start a train from its start indices and must not be counted
+  task automatic indexed_train(input realtime when, input bit [1:0] wrapped, input string what);
+    int marks [2];
+    int starts [2];
+    fire(when, 100.0, marks[0], marks[1]);
+    if (!pairs())
+      fail($sformatf("bench: %s did not pair", what));
+    for (int adc = 0; adc < 2; adc++)
+      starts[adc] = start_for(adc, marks[adc]);
+    check_plan(marks, starts, wrapped, what);
+    note($sformatf("%s at offset %0d: %s", what, offset_reg, index_text(marks, starts)));
+    expect_train(next_train(starts[0], starts[1], 1'b0));
+    check_marks(marks[0], marks[1]);
+    drain();
+    check_no_abort(what);
+    check_counters_after(what);
+  endtask
+
+  // Two triggers soon after an ADC reset on one side or both (side 2), at offset 250 and slot phase 3. On the
+  // planned side the first start lies 153 samples before write index 0 and the second one sample before it,
+  // so both must be dropped and counted.
+  task automatic early_drops(input int side, input string what);
+    int          marks [2];
+    int          starts [2];
+    int          indices [2] = '{100, MAX_OFFSET - 1};
+    longint      words = monitor.words_seen;
+    logic [31:0] data;
+    for (int i = 0; i < 2; i++) begin
+      realtime when;
+      indexed_time(side == 1, 0, indices[i], when);
+      fire(when, 100.0, marks[0], marks[1]);
+      if (!pairs())
+        fail($sformatf("bench: trigger %0d after %s did not pair", i + 1, what));
+      drops += decision_drop_events;
+      for (int adc = 0; adc < 2; adc++) begin
+        starts[adc] = start_for(adc, marks[adc]);
+        if ((side == 2 || side == adc) && write_index(adc, starts[adc]) < LAP - 256)
+          fail($sformatf("bench: trigger %0d after %s starts %s after index 0", i + 1, what, adc ? "B" : "A"));
+      end
+      note($sformatf("trigger %0d after %s: %s, which must be dropped", i + 1, what, index_text(marks, starts)));
+    end
+    read_reg(REG_STATUS, data);
+    if ((data & (RUNNING | HELD | STICKY_BITS)) != 0)
+      fail($sformatf("starts before index 0 after %s: STATUS 0x%08h, expected no train and no abort", what, data));
+    check_marks(marks[0], marks[1]);
+    check_counters_after($sformatf("starts before index 0 after %s", what));
+    if (monitor.words_seen != words)
+      fail($sformatf("starts before index 0 after %s: %0d output words, expected none", what, monitor.words_seen - words));
+  endtask
+
+  // Restarts a stopped ADC clock. The side leaves reset at its second edge and its third edge completes index 0.
+  task automatic restart_adc(input int adc);
+    index_base[adc] = (adc == 0 ? adc_a.edges : adc_b.edges) + 2;
+    if (adc == 0)
+      adc_a.running = 1'b1;
+    else
+      adc_b.running = 1'b1;
+    delta[adc] = -index_base[adc] & 3;
+    delta_known[adc] = 1'b1;
+  endtask
+
+  // Train held behind the running one at offset 0 and continuing it, with its start on the last sample of a
+  // lap of A and its mark on the first sample of the next
+  task automatic contiguous_across_wrap(input int lap);
+    realtime when;
+    int      low [2];
+    int      high [2];
+    int      marks [2];
+    int      starts [2];
+    int      targets [2];
+    string   what = $sformatf("train continuing across wrap %0d of A", lap + 1);
+    indexed_time(0, lap, LAP - 4 * BUNCHES, when);
+    set_start_rule(when, 0, 1);
+    fire(when, 100.0, marks[0], marks[1]);
+    if (!pairs())
+      fail("bench: the train before the wrap did not pair");
+    for (int adc = 0; adc < 2; adc++)
+      starts[adc] = start_for(adc, marks[adc]);
+    note($sformatf("train before wrap %0d of A: %s", lap + 1, index_text(marks, starts)));
+    expect_train(next_train(starts[0], starts[1], 1'b0));
+
+    // Marks one sample into the next train, so that the trigger pairs while the first train still runs
+    for (int adc = 0; adc < 2; adc++) begin
+      targets[adc] = starts[adc] + 4 * BUNCHES;
+      low[adc] = targets[adc] + 1;
+      high[adc] = targets[adc] + (adc == 0 ? 1 : 2);
+    end
+    if (!mark_time(low, high, when))
+      fail("bench: no trigger time marks both planes one sample into the next train");
+    fire(when, 100.0, marks[0], marks[1]);
+    if (!pairs())
+      fail("bench: the trigger across the wrap did not pair");
+    for (int adc = 0; adc < 2; adc++)
+      starts[adc] = start_for(adc, marks[adc]);
+    if (starts[0] != targets[0] || starts[1] != targets[1])
+      fail($sformatf("bench: %s does not continue the last train (%s)", what, index_text(marks, starts)));
+    check_plan(marks, starts, 2'b01, what);
+    note($sformatf("%s at offset 0: %s", what, index_text(marks, starts)));
+    expect_train(next_train(starts[0], starts[1], 1'b1));
+    check_marks(marks[0], marks[1]);
+    drain();
+    check_no_abort(what);
+    check_counters_after(what);
+  endtask
+
+  task automatic test_start_after_wrap();
+    realtime when;
+    realtime taken;
+    int      marks [2];
+    int      starts [2];
+    longint  words;
+    logic [31:0] data;
+    power_on(200.0, 1.0);
+
+    // Chip reset with both ADC clocks stopped, then both clocks restart
+    adc_a.stop();
+    adc_b.stop();
+    #(200.0);
+    rst_n = 1'b0;
+    #(200.0);
+    release_reset();
+    forget_registers();
+    @(negedge ring_clk);
+    configure(1'b0);
+    wait_fresh();
+    write_reg(REG_OFFSET, MAX_OFFSET);
+    write_reg(REG_SLOT_PHASE, 32'hF);
+    check_counters();
+    restart_adc(0);
+    #(b_phase - adc_a.phase);
+    restart_adc(1);
+    #(100.0);
+    early_drops(2, "the chip reset");
+
+    // Both sides wrap within a few samples of each other
+    sample_time(0, mark_for(0, $realtime + 3000.0), when);
+    indexed_train(when, 2'b00, "train in the first lap");
+    indexed_time(0, 1, 181, when);
+    set_start_rule(when, MAX_OFFSET, 0);
+    indexed_train(when, 2'b11, "both sides after wrap 1");
+
+    // ADC B reset 3000 samples after that wrap, so that the two sides wrap apart from now on
+    wait_until(rise_time(0, lap_sample(0, 1, 3000)));
+    adc_b.stop();
+    write_reg(REG_OFFSET, MAX_OFFSET);
+    write_reg(REG_SLOT_PHASE, 32'hF);
+    write_reg(REG_SOFT_RESET, 32'h2);
+    adc_reset(1);
+    #(1000.0);
+    restart_adc(1);
+    #(100.0);
+    early_drops(1, "the ADC B reset");
+    sample_time(1, mark_for(1, $realtime + 3000.0), when);
+    indexed_train(when, 2'b00, "train after the ADC B reset");
+
+    // Each side wraps alone, at offsets 250 and 100
+    indexed_time(0, 2, MAX_OFFSET - 1, when);
+    set_start_rule(when, MAX_OFFSET, 0);
+    indexed_train(when, 2'b01, "A alone after wrap 2");
+    indexed_time(1, 1, 40, when);
+    set_start_rule(when, 100, 2);
+    indexed_train(when, 2'b10, "B alone after wrap 1");
+
+    // Held train across a wrap of A, then a core reset early in the next lap of B
+    contiguous_across_wrap(2);
+    indexed_time(1, 2, 150, when);
+    set_start_rule(when, MAX_OFFSET, 1);
+    wait_frame_slot(rise_time(1, lap_sample(1, 2, 20)), taken);
+    write_reg(REG_SOFT_RESET, 32'h4);
+    core_reset();
+    note($sformatf("core reset taken at index %0d of B", write_index(1, mark_for(1, taken) - 3)));
+    indexed_train(when, 2'b10, "B alone after wrap 2 and a core reset");
+
+    // ADC A reset with its clock running, then a trigger about 100 samples later. Index 0 is placed from the
+    // time the command is taken, give or take a sample, and STATUS settles it.
+    write_reg(REG_OFFSET, MAX_OFFSET);
+    words = monitor.words_seen;
+    clear_status();
+    wait_frame_slot($realtime + 6000.0, taken);
+    write_reg(REG_SOFT_RESET, 32'h1);
+    adc_reset(0);
+    fire(clear_time($realtime + 400.0), 100.0, marks[0], marks[1]);
+    if (!pairs())
+      fail("bench: the trigger after the ADC A reset did not pair");
+    drops += decision_drop_events;
+    read_reg(REG_STATUS, data);
+    if ((data & (RUNNING | HELD | STICKY_BITS)) != 0)
+      fail($sformatf("start before index 0 after the ADC A reset: STATUS 0x%08h, expected no train and no abort", data));
+    check_marks(marks[0], marks[1]);
+    index_base[0] = mark_for(0, taken + 36.0 * core_period) - 1;
+    index_base[0] += ((-index_base[0] - delta[0] + 1) & 3) - 1;
+    starts[0] = start_for(0, marks[0]);
+    starts[1] = start_for(1, marks[1]);
+    if (write_index(0, starts[0]) < LAP - 256)
+      fail($sformatf("bench: the trigger after the ADC A reset starts after index 0 (%s)", index_text(marks, starts)));
+    note($sformatf("trigger after the ADC A reset: %s, which must be dropped", index_text(marks, starts)));
+    check_counters_after("start before index 0 after the ADC A reset");
+    if (monitor.words_seen != words)
+      fail($sformatf("start before index 0 after the ADC A reset: %0d output words, expected none",
+                     monitor.words_seen - words));
+    single_train($realtime + 300.0, starts[0], starts[1]);
+    drain();
+    check_no_abort("train after the ADC A reset");
+    check_counters_after("train after the ADC A reset");
+  endtask
+
+`endif
+
   // White-box runs
   // They watch nets inside dut, which a flat gate netlist does not keep, so they build only with
   // BENCH_PROBES defined and stay out of the sign-off run list.
@@ -2931,12 +3221,412 @@
     check_counters_after("train after the core reset sweep");
   endtask
 
+  // Pairings around an overrun abort and an ADC reset abort. Every point starts on a multiple of the clock
+  // repeat with the ADC edges at the same phases, so that it repeats the cycles of the calibration point
+  // before the sweep. The pairing and abort cycles found then classify each point.
+  localparam int OVERRUN_LEAD = 700;
+  localparam int RESET_LEAD = 30;
+
+  realtime core_edge_time = 0.0;
+  longint  event_a_cycle = -1;
+
+  always @(posedge core_clk) core_edge_time = $realtime;
+
+  always @(negedge core_clk)
+    if (abort_watch && event_a_cycle < 0 && dut.u_train_control.new_event[0] === 1'b1)
+      event_a_cycle = core_cycle;
+
+  // Time of the rising core edge that starts a cycle, and the first cycle that starts after a moment
+  function automatic realtime cycle_time(input longint number);
+    return core_edge_time + real'(number - core_cycle) * core_period;
+  endfunction
+
+  function automatic longint cycle_after(input realtime when);
+    return core_cycle + longint'($floor((when - core_edge_time) / core_period)) + 1;
+  endfunction
+
+  // Rising ADC edges moved to a phase of 20 ns
+  task automatic align_adc(input int adc, input real phase);
+    int  next = adc == 0 ? adc_a.edges : adc_b.edges;
+    real move = phase - rise_time(adc, next);
+    move -= 20.0 * $floor(move / 20.0);
+    if (move > 0.01 && move < 19.99) begin
+      if (adc == 0)
+        adc_a.shift(move);
+      else
+        adc_b.shift(move);
+    end
+  endtask
+
+  // Start of a sweep point, and a train from a trigger 300 ns later whose starts equal its marks. A rounding
+  // that changed from point to point would move the readers, and the abort with them, by whole samples.
+  task automatic repeat_train(output realtime base, output longint base_cycle, output int start_a, output int start_b);
+    realtime when;
+    int      phases [2];
+    adc_a.period = 20.0;
+    adc_b.period = 20.0;
+    #(100.0);
+    align_adc(0, 1.3);
+    align_adc(1, 8.9);
+    base = CLOCK_REPEAT * $ceil(($realtime + 12000.0) / CLOCK_REPEAT);
+    when = clear_time(base + 300.0);
+    for (int adc = 0; adc < 2; adc++)
+      phases[adc] = (mark_for(adc, when) + delta[adc] - offset_reg) & 3;
+    write_reg(REG_SLOT_PHASE, 4 * phases[1] + phases[0]);
+    wait_until(base);
+    base_cycle = core_cycle;
+    quick_train(when, start_a, start_b);
+    expected[$].may_abort = 1'b1;
+    expected[$].must_abort = 1'b1;
+  endtask
+
+  function automatic string distance_text(input longint distance, input string cause);
+    if (distance == 0)
+      return $sformatf("in the cycle of the %s abort", cause);
+    return $sformatf("%s %s the %s abort", cycles(distance < 0 ? -distance : distance), distance < 0 ? "before" : "after",
+                     cause);
+  endfunction
+
+  // New starts of a race trigger, which must lie 1024 to 16383 samples after the running train's
+  function automatic void race_starts(input int marks [2], input int start_a, input int start_b, output int starts [2]);
+    for (int adc = 0; adc < 2; adc++) begin
+      int spacing;
+      starts[adc] = start_for(adc, marks[adc]);
+      spacing = starts[adc] - (adc == 0 ? start_a : start_b);
+      if (spacing < 4 * BUNCHES || spacing >= 16384)
+        fail($sformatf("bench: the new start of %s lies %0d samples after the running one", adc ? "B" : "A", spacing));
+    end
+  endfunction
+
+  // One point of the overrun race. Both ADCs run at 10 ns, A from 700 samples after its start and B 40
+  // samples later, so that A's reader falls 256 samples behind first, with both write indices over 1024
+  // samples past the start. One trig pulse marks both sides. B's clock is moved so that its marked edge
+  // comes mid-cycle before a planned core edge, and the pulse rises where A's next edge comes before B's, so
+  // B's event is the later one and places the pairing. The calibration point pairs long before the abort.
+  longint overrun_offset = 0;
+  longint overrun_pair_latency = 0;
+
+  task automatic overrun_race(input int cycle, input bit calibrate, inout int hits, inout int started);
+    int      start_a;
+    int      start_b;
+    int      marks [2];
+    int      new_starts [2];
+    int      k;
+    longint  base_cycle;
+    longint  sample_cycle;
+    longint  distance;
+    realtime base;
+    realtime edge_b;
+    realtime rise = 0.0;
+    real     move;
+    string   what;
+
+    repeat_train(base, base_cycle, start_a, start_b);
+
+    // Twice the rate, A first
+    wait_until(rise_time(0, start_a + OVERRUN_LEAD) + 0.5);
+    adc_a.period = 10.0;
+    wait_until(rise_time(1, start_b + OVERRUN_LEAD + 40) + 0.5);
+    adc_b.period = 10.0;
+    #(30.0);
+    paired_cycle = -1;
+    abort_cycle = -1;
+    abort_watch = 1'b1;
+
+    // B's marked edge mid-cycle before the planned edge, moved by up to 1.6 ns where A's edges crowd it. Once
+    // the train has aborted, pairing no longer waits a cycle for the hold test, so points after the abort
+    // are placed a cycle later.
+    if (calibrate)
+      sample_cycle = cycle_after(rise_time(1, mark_for(1, $realtime) + 300));
+    else
+      sample_cycle = base_cycle + overrun_offset + cycle - overrun_pair_latency + (cycle > 0 ? 1 : 0);
+    for (int i = 0; i < 5 && rise == 0.0; i++) begin
+      realtime first;
+      realtime last;
+      edge_b = cycle_time(sample_cycle) - core_period / 2.0 + 0.8 * real'(i % 2 ? (i + 1) / 2 : -(i / 2));
+      first = edge_b - 40.0 + 0.5;
+      last = edge_b - 30.0 - 0.5;
+      for (realtime t = last; t > first; t -= 0.1) begin
+        int      next_a = mark_for(0, t) - 3;
+        realtime edge_a = rise_time(0, next_a);
+        if (edge_a - t >= 0.5 && t - rise_time(0, next_a - 1) >= 0.5 && edge_a < last) begin
+          rise = t;
+          break;
+        end
+      end
+    end
+    if (rise == 0.0) begin
+      fail("bench: no trig time puts A's edge before B's");
+      return;
+    end
+    k = mark_for(1, edge_b) - 4;
+    move = edge_b - rise_time(1, k);
+    adc_b.shift(move);
+    if (rise_time(1, k) - edge_b > 0.01 || edge_b - rise_time(1, k) > 0.01)
+      fail($sformatf("bench: ADC B edge %0.2f ns from its planned time", rise_time(1, k) - edge_b));
+    pulse_trig(rise, 60.0, marks[0], marks[1]);
+    if (marks[1] != k || marks[0] < 0 || rise_time(0, marks[0]) > edge_b)
+      fail($sformatf("bench: the pulse marks %0d/%0d, planned B at %0d after A", marks[0], marks[1], k));
+
+    // Normal rate again ten cycles after the abort
+    fork
+      wait (abort_cycle >= 0);
+      #(40000.0);
+    join_any
+    disable fork;
+    #(10.0 * core_period);
+    adc_a.period = 20.0;
+    adc_b.period = 20.0;
+    #(2000.0);
+    abort_watch = 1'b0;
+    if (abort_cycle < 0) begin
+      fail("bench: the overrun did not abort the train");
+      abort_cycle = 0;
+    end
+    if (paired_cycle < 0) begin
+      fail("bench: the trigger of the overrun race did not pair");
+      return;
+    end
+    if (!pairs())
+      fail("bench: the events of the overrun race did not pair by count");
+    race_starts(marks, start_a, start_b, new_starts);
+    distance = paired_cycle - abort_cycle;
+    if (calibrate) begin
+      overrun_offset = abort_cycle - base_cycle;
+      overrun_pair_latency = paired_cycle - sample_cycle;
+      note($sformatf("calibration: abort %0d cycles after the point start, pairing %0d cycles after B's event is sampled",
+                     overrun_offset, overrun_pair_latency));
+    end
+
+    // Outcome that the specification gives for the pairing cycle found
+    what = $sformatf("trigger paired %s", distance_text(distance, "overrun"));
+    if (distance < 0) begin
+      what = {what, ", held and dropped with it"};
+      drops++;
+    end else if (distance == 0) begin
+      what = {what, ", dropped without a start"};
+      drops++;
+      hits++;
+    end else begin
+      what = {what, ", started"};
+      expect_train(next_train(new_starts[0], new_starts[1], 1'b0));
+      started++;
+    end
+    note(what);
+    drain();
+    check_counters_after(what);
+    check_status_marks(ABORTED | OVERRUN_A, STICKY_BITS | RUNNING | HELD, what);
+    clear_status();
+  endtask
+
+  task automatic test_abort_overrun();
+    int start_a;
+    int start_b;
+    int hits = 0;
+    int started = 0;
+    power_on(200.0, 1.0);
+    single_train($realtime + 300.0, start_a, start_b);
+    drain();
+    overrun_race(0, 1'b1, hits, started);
+    for (int cycle = -4; cycle <= 4; cycle++)
+      overrun_race(cycle, 1'b0, hits, started);
+    note($sformatf("%0d sweep points paired in the cycle of the overrun abort and %0d after it", hits, started));
+    if (hits == 0)
+      fail("no sweep point paired in the cycle of the overrun abort");
+    if (started == 0)
+      fail("no sweep point paired after the overrun abort");
+    single_train($realtime + 300.0, start_a, start_b);
+    drain();
+    check_no_abort("train after the overrun race");
+    check_counters_after("train after the overrun race");
+  endtask
+
+  // One point of the reset race. A trig pulse that B alone sees marks B's sample 1024 after its start, and B's
+  // clock stops after it, so that the train can not end. SOFT_RESET[1] is taken mid-cycle 30 cycles after
+  // B's event is sampled, and its abort comes well before B's watchdog. A's clock is moved so that A's event,
+  // from a second pulse that B can not see, would pair a given number of cycles from the abort. The
+  // calibration point pairs before the abort.
+  longint reset_latency = 0;
+  longint reset_pair_latency = 0;
+  longint reset_take_latency = 0;
+
+  task automatic reset_race(input int cycle, input bit calibrate, inout int hits, inout int unpaired,
+                            inout bit [1:0] covered);
+    int      start_a;
+    int      start_b;
+    int      marks [2];
+    int      new_starts [2];
+    int      target_b;
+    int      k;
+    longint  base_cycle;
+    longint  b_cycle;
+    longint  taken_cycle;
+    longint  a_cycle;
+    longint  distance;
+    realtime base;
+    realtime edge_b;
+    realtime first_edge;
+    realtime frame_start;
+    realtime edge_a;
+    real     move;
+    string   what;
+    logic [31:0] data;
+
+    // The ADC B reset of the last point left B's marks unknown
+    single_train($realtime + 300.0, start_a, start_b);
+    drain();
+    repeat_train(base, base_cycle, start_a, start_b);
+
+    target_b = start_b + 4 * BUNCHES;
+    edge_b = rise_time(1, target_b);
+    first_edge = rise_time(1, target_b - 3);
+    b_cycle = cycle_after(edge_b);
+    taken_cycle = b_cycle + RESET_LEAD;
+    frame_start = cycle_time(taken_cycle) + core_period / 2.0 - 48.5 * ring.period;
+    paired_cycle = -1;
+    abort_cycle = -1;
+    event_a_cycle = -1;
+
+    fork
+      begin
+        wait_until(frame_start - 3.0 * ring.period);
+        align_ring(frame_start);
+        wait_until(frame_start - 1.0);
+        ring.write(REG_SOFT_RESET, 32'h2);
+      end
+      begin
+        // Pulse for B alone, then B stops after its marked sample
+        wait_until(first_edge - 30.0);
+        abort_watch = 1'b1;
+        adc_a.stop();
+        fork
+          pulse_trig(first_edge - 5.0, 65.0, marks[0], marks[1]);
+          begin
+            wait_until(edge_b + 2.0);
+            adc_b.stop();
+          end
+          begin
+            wait_until(first_edge + 70.0);
+            adc_a.running = 1'b1;
+          end
+        join
+        if (marks[0] >= 0 || marks[1] != target_b)
+          fail($sformatf("bench: first pulse marks %0d/%0d, planned B alone at %0d", marks[0], marks[1], target_b));
+
+        // A's marked sample mid-cycle before the planned core edge
+        a_cycle = calibrate ? b_cycle + 26 : taken_cycle + reset_latency + cycle - reset_pair_latency;
+        edge_a = cycle_time(a_cycle) - core_period / 2.0;
+        k = mark_for(0, edge_a) - 4;
+        move = edge_a - rise_time(0, k);
+        adc_a.shift(move);
+        if (rise_time(0, k) - edge_a > 0.01 || edge_a - rise_time(0, k) > 0.01)
+          fail($sformatf("bench: ADC A edge %0.2f ns from its planned time", rise_time(0, k) - edge_a));
+        pulse_trig(rise_time(0, k - 3) - 10.0, 60.0, marks[0], marks[1]);
+        if (marks[0] != k || marks[1] >= 0)
+          fail($sformatf("bench: second pulse marks %0d/%0d, planned A alone at %0d", marks[0], marks[1], k));
+        marks[1] = target_b;
+      end
+    join
+    #(1000.0);
+    abort_watch = 1'b0;
+    if (abort_cycle < 0) begin
+      fail("bench: the ADC B reset did not abort the train");
+      abort_cycle = 0;
+    end
+    if (calibrate) begin
+      if (paired_cycle < 0 || event_a_cycle < 0) begin
+        fail("bench: the calibration trigger did not pair");
+        return;
+      end
+      reset_latency = abort_cycle - taken_cycle;
+      reset_pair_latency = paired_cycle - a_cycle;
+      reset_take_latency = event_a_cycle - a_cycle;
+      note($sformatf("calibration: abort %0d cycles after SOFT_RESET is taken, pairing %0d cycles after A's event is sampled",
+                     reset_latency, reset_pair_latency));
+    end
+
+    // Outcome that the specification gives, where it gives one
+    if (paired_cycle >= 0) begin
+      distance = paired_cycle - abort_cycle;
+      if (!pairs())
+        fail("bench: the events of the reset race did not pair by count");
+      race_starts(marks, start_a, start_b, new_starts);
+      what = $sformatf("trigger paired %s", distance_text(distance, "ADC B reset"));
+      if (distance < 0)
+        what = {what, ", held and dropped with it"};
+      else if (distance == 0)
+        what = {what, ", dropped without a start"};
+      else
+        what = {what, ", dropped because B's start lies before its reset"};
+      if (distance == 0)
+        hits++;
+      drops++;
+      note(what);
+      drain();
+      check_counters_after(what);
+    end else begin
+      distance = event_a_cycle + reset_pair_latency - reset_take_latency - abort_cycle;
+      what = $sformatf("A's event taken where it would pair %s, not paired since B is in reset", distance_text(distance,
+                       "ADC B reset"));
+      unpaired++;
+      note(what);
+      drain();
+
+      // A's event is dropped alone after 64 cycles. Whether B's reset also drops and counts B's pending event
+      // is not specified, so the count may rise by one or by two.
+      read_reg(REG_TRIGGER_DROPS, data);
+      if (data[31:16] != 16'(starts))
+        fail($sformatf("%s: %0d trains started, expected %0d", what, data[31:16], starts));
+      if (data[15:0] < drops + 1 || data[15:0] > drops + 2)
+        fail($sformatf("%s: %0d drops, expected %0d or %0d", what, data[15:0], drops + 1, drops + 2));
+      note($sformatf("TRIGGER_DROPS rises by %0d for it", data[15:0] - drops));
+      drops = data[15:0];
+    end
+    if (distance == -1)
+      covered[0] = 1'b1;
+    if (distance == 0)
+      covered[1] = 1'b1;
+    check_status_marks(ABORTED, STICKY_BITS | RUNNING | HELD, what);
+    clear_status();
+
+    // B leaves reset at its second edge
+    adc_reset(1);
+    adc_b.running = 1'b1;
+    #(1000.0);
+  endtask
+
+  task automatic test_abort_adc_reset();
+    int       start_a;
+    int       start_b;
+    int       hits = 0;
+    int       unpaired = 0;
+    bit [1:0] covered = 2'b00;
+    power_on(200.0, 1.0);
+    reset_race(0, 1'b1, hits, unpaired, covered);
+    for (int cycle = -4; cycle <= 4; cycle++)
+      reset_race(cycle, 1'b0, hits, unpaired, covered);
+    note($sformatf("%0d sweep points paired in the cycle of the ADC B reset abort, and %0d did not pair", hits, unpaired));
+    if (covered != 2'b11)
+      fail("bench: the sweep missed the cycle of the ADC B reset abort or the one before it");
+    single_train($realtime + 300.0, start_a, start_b);
+    drain();
+    check_no_abort("train after the reset race");
+    check_counters_after("train after the reset race");
+  endtask
+
 `endif
 
   // Watchdog
+  // The run over several laps of the write index gets 4 ms.
+  realtime watchdog_time = 3.0e6;
+
   initial begin
-    #(3.0e6);
-    fail("watchdog: the test did not finish in 3 ms");
+`ifdef BENCH_PROBES
+    if ($test$plusargs("test=start_after_wrap"))
+      watchdog_time = 4.0e6;
+`endif
+    #(watchdog_time);
+    fail($sformatf("watchdog: the test did not finish in %0.0f ms", watchdog_time / 1.0e6));
     finish();
   end
 
@@ -2977,9 +3667,14 @@
 `ifdef BENCH_PROBES
       "abort_pairing": test_abort_pairing();
       "core_reset_event": test_core_reset_event();
+      "start_after_wrap": test_start_after_wrap();
+      "abort_overrun": test_abort_overrun();
+      "abort_adc_reset": test_abort_adc_reset();
 `else
-      "abort_pairing", "core_reset_event":
+      "abort_pairing", "core_reset_event", "abort_overrun", "abort_adc_reset":
         fail($sformatf("test %s needs the dut probes, which this build leaves out (define BENCH_PROBES)", test_name));
+      "start_after_wrap":
+        fail($sformatf("test %s runs outside the sign-off list and builds only with BENCH_PROBES", test_name));
 `endif
       default: fail($sformatf("unknown test %s", test_name));
     endcase
