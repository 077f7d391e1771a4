// Unit testbench of one cancellation engine against the reference model
`timescale 1ns/1ps

module engine_tb;
  import bpm_model_pkg::*;
  import signal_gen_pkg::*;

  parameter int LANES = 3;
  localparam int TAPS = 12 * LANES;

  logic clk = 1'b0;
  always #3.2 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         sample_valid = 1'b0;
  logic [11:0]  sample_data = '0;
  logic         sample_ready;
  logic         train_start = 1'b0;
  logic         train_contiguous = 1'b0;
  logic         train_abort = 1'b0;
  logic [127:0] mf_weight_live = '0;
  logic [127:0] mf_weight = '0;
  logic [2:0]   tap_set = '0;
  logic         pilot = 1'b0;
  logic [5:0]   lms_step = '0;
  logic [15:0]  lms_threshold = '0;
  logic         mf_write = 1'b0;
  logic         c_stale;
  logic         tap_req = 1'b0;
  logic         tap_write = 1'b0;
  logic [9:0]   tap_addr = '0;
  logic [15:0]  tap_wdata = '0;
  logic         tap_ack;
  logic [15:0]  tap_rdata;
  logic         tap_refused;
  logic         amp_valid;
  logic [15:0]  amp;
  logic         amp_ready = 1'b1;
  logic         lms_skip;

  cancel_engine #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_ready     (sample_ready),
    .train_start      (train_start),
    .train_contiguous (train_contiguous),
    .train_abort      (train_abort),
    .mf_weight_live   (mf_weight_live),
    .mf_weight        (mf_weight),
    .tap_set          (tap_set),
    .pilot            (pilot),
    .lms_step         (lms_step),
    .lms_threshold    (lms_threshold),
    .mf_write         (mf_write),
    .c_stale          (c_stale),
    .tap_req          (tap_req),
    .tap_write        (tap_write),
    .tap_addr         (tap_addr),
    .tap_wdata        (tap_wdata),
    .tap_ack          (tap_ack),
    .tap_rdata        (tap_rdata),
    .tap_refused      (tap_refused),
    .amp_valid        (amp_valid),
    .amp              (amp),
    .amp_ready        (amp_ready),
    .lms_skip         (lms_skip)
  );

  engine_model model;
  signal_gen   gen;

  // Shadows that the next start takes
  shortint next_m[8];
  int      next_set;
  bit      next_pilot;
  int      next_step;
  int      next_threshold;

  // Samples of the running train
  shortint stream[$];
  int      stream_index;
  int      feed_rate = 32;
  bit      feeding = 1'b0;

  shortint expected[$];
  int      received_amps;
  int      errors;
  int      checked;
  int      skip_pulses;
  int      refused_pulses;
  int      own_jobs;
  int      table_starts;
  int      waited_cycles;
  int      second_memory_lane_reads;
  int      cycles;
  int      amp_ready_rate = 90;

  // Counters
  always @(posedge clk) begin
    cycles++;
    if (lms_skip)
      skip_pulses++;
    if (tap_refused)
      refused_pulses++;
    if (dut.begin_train && dut.c_own)
      own_jobs++;
    if (dut.begin_train && !dut.c_own)
      table_starts++;
    if (dut.train_active && dut.c_wait && dut.slot_end)
      waited_cycles++;
    if (dut.memory_enable1 && !dut.memory_write && dut.lane_valid[0])
      second_memory_lane_reads++;
  end

  // Slot lengths
  bit measuring = 1'b0;
  int slot_lengths[$];
  int last_slot_start;

  always @(posedge clk) begin
    if (dut.start_slot) begin
      if (measuring)
        slot_lengths.push_back(cycles - last_slot_start);
      last_slot_start = cycles;
    end
  end

  // Sample driver
  always @(posedge clk) begin
    if (sample_valid && sample_ready)
      stream_index++;
    if (!sample_valid || sample_ready) begin
      if (feeding && stream_index < stream.size() && ($urandom_range(99) < feed_rate)) begin
        sample_valid <= 1'b1;
        sample_data  <= stream[stream_index];
      end else begin
        sample_valid <= 1'b0;
      end
    end
  end

  // Amplitude monitor
  always @(posedge clk) begin
    amp_ready <= ($urandom_range(99) < amp_ready_rate);
    if (amp_valid && amp_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected amplitude %0d at cycle %0d", $signed(amp), cycles);
        errors++;
      end else begin
        shortint want;
        want = expected.pop_front();
        checked++;
        if ($signed(amp) !== want) begin
          if (errors < 20)
            $display("ERROR amplitude %0d: got %0d expected %0d (cycle %0d)", received_amps, $signed(amp), want,
                     cycles);
          errors++;
        end
      end
      received_amps++;
    end
  end

  task automatic fail(string text);
    $display("ERROR %s", text);
    errors++;
  endtask

  // Ring access and weights
  task automatic write_tap(int set, int t, int value, bit to_model = 1'b1);
    @(posedge clk);
    tap_req   <= 1'b1;
    tap_write <= 1'b1;
    tap_addr  <= {3'(set), 7'(t)};
    tap_wdata <= 16'(value);
    do @(posedge clk); while (!tap_ack);
    tap_req <= 1'b0;
    if (to_model)
      model.set_tap(set, t, value);
  endtask

  task automatic read_tap(int set, int t);
    shortint want = model.get_tap(set, t);
    @(posedge clk);
    tap_req   <= 1'b1;
    tap_write <= 1'b0;
    tap_addr  <= {3'(set), 7'(t)};
    do @(posedge clk); while (!tap_ack);
    tap_req <= 1'b0;
    if ($signed(tap_rdata) !== want)
      fail($sformatf("tap read set %0d tap %0d: got %0d expected %0d", set, t, $signed(tap_rdata), want));
    checked++;
  endtask

  task automatic write_weights(shortint m[8]);
    @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      mf_weight_live[16 * i +: 16] <= m[i];
      model.set_weight(i, m[i]);
    end
    mf_write <= 1'b1;
    @(posedge clk);
    mf_write <= 1'b0;
  endtask

  task automatic wait_fresh();
    do @(posedge clk); while (c_stale);
  endtask

  task automatic check_table(string name);
    for (int s = 0; s < 5; s++)
      if (dut.u_c_table.value[s] !== 35'(model.c_of(s)))
        fail($sformatf("%s: c of set %0d is %0d, expected %0d", name, s, $signed(dut.u_c_table.value[s]),
                       model.c_of(s)));
  endtask

  // Train start as train_control and the register file give it: the pulse, then the shadows
  task automatic pulse_start(bit contiguous);
    @(posedge clk);
    train_start      <= 1'b1;
    train_contiguous <= contiguous;
    @(posedge clk);
    train_start      <= 1'b0;
    train_contiguous <= 1'b0;
    for (int i = 0; i < 8; i++)
      mf_weight[16 * i +: 16] <= next_m[i];
    tap_set       <= 3'(next_set);
    pilot         <= next_pilot;
    lms_step      <= 6'(next_step);
    lms_threshold <= 16'(next_threshold);
  endtask

  // The model takes only its first model_samples, for a train that is to be aborted
  task automatic feed_train(bit contiguous, longint origin, int electrode, int model_samples = 1028);
    model.start_train(contiguous, next_m, next_set, next_pilot, next_step, next_threshold);
    stream.delete();
    for (int k = contiguous ? 4 : 0; k < 1028; k++)
      stream.push_back(gen.sample(electrode, origin + k));
    foreach (stream[k])
      if (k + (contiguous ? 4 : 0) < model_samples)
        model.push_sample(stream[k]);
    while (model.amplitudes.size() > 0)
      expected.push_back(model.amplitudes.pop_front());
    stream_index = 0;
    feeding = 1'b1;
  endtask

  task automatic start_train(bit contiguous, longint origin, int electrode, int model_samples = 1028);
    pulse_start(contiguous);
    feed_train(contiguous, origin, electrode, model_samples);
  endtask

  task automatic finish_train(int timeout = 20000);
    int start = cycles;
    while ((stream_index < stream.size() || expected.size() > 0) && cycles - start < timeout)
      @(posedge clk);
    if (expected.size() > 0) begin
      fail($sformatf("train timed out with %0d amplitudes missing, %0d samples taken", expected.size(),
                     stream_index));
      expected.delete();
    end
    feeding = 1'b0;
    model.end_train();
  endtask

  task automatic wait_samples_delivered();
    while (stream_index < stream.size())
      @(posedge clk);
    feeding = 1'b0;
  endtask

  task automatic abort_train();
    @(posedge clk);
    train_abort <= 1'b1;
    @(posedge clk);
    train_abort  <= 1'b0;
    feeding      = 1'b0;
    sample_valid <= 1'b0;
    expected.delete();
    model.end_train();
    repeat (50) @(posedge clk);
  endtask

  // An update dropped at the end of a train is counted a few cycles after the last amplitude
  task automatic check_skips(string name, int skips_before, int updates_before, int want_skips, int want_updates);
    repeat (40) @(posedge clk);
    $display("%s: %0d checked, %0d errors, skips rtl %0d model %0d, updates %0d", name, checked, errors,
             skip_pulses, model.lms_skips, model.lms_updates);
    if (skip_pulses != model.lms_skips)
      fail("skip count");
    if (want_skips >= 0 && model.lms_skips - skips_before != want_skips)
      fail($sformatf("%s: %0d skips, wanted %0d", name, model.lms_skips - skips_before, want_skips));
    if (want_updates >= 0 && model.lms_updates - updates_before != want_updates)
      fail($sformatf("%s: %0d updates, wanted %0d", name, model.lms_updates - updates_before, want_updates));
  endtask

  task automatic pilot_train(string name, longint train_origin, int electrode, int bunches[$], int want_skips,
                             int want_updates);
    int skips_before = model.lms_skips;
    int updates_before = model.lms_updates;
    gen.clear_beam();
    foreach (bunches[i])
      gen.add_bunch(train_origin + 4 * bunches[i], 12000.0, 0.0, 0.0);
    next_set       = 1;
    next_pilot     = 1'b1;
    next_step      = 18;
    next_threshold = 3000;
    start_train(1'b0, train_origin, electrode);
    finish_train();
    check_skips(name, skips_before, updates_before, want_skips, want_updates);
  endtask

  task automatic expect_count(string name, int got, int want);
    if (got != want)
      fail($sformatf("%s: %0d, expected %0d", name, got, want));
  endtask

  function automatic void random_weights(output shortint m[8]);
    for (int i = 0; i < 8; i++)
      m[i] = shortint'($urandom_range(8000) - 4000);
  endfunction

  longint origin;
  int     electrode;
  int     own_before;
  int     refused_before;

  initial begin
    shortint weights_channel[8];
    shortint weights_other[8];

    void'($value$plusargs("ready=%d", amp_ready_rate));
    model = new(LANES);
    gen = new(7, 1.5);
    electrode = 1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait_fresh();

    // Taps: set 0 the channel, set 1 perturbed, set 2 random, sets 3 and 4 at the extremes
    for (int t = 0; t < TAPS; t++) begin
      write_tap(0, t, gen.tap(electrode, t));
      write_tap(1, t, (t < 8) ? gen.tap(electrode, t) : (gen.tap(electrode, t) * 3) / 4);
      write_tap(2, t, $urandom_range(4000) - 2000);
      write_tap(3, t, $urandom_range(65535));
      write_tap(4, t, (t % 5 == 0) ? 32767 : -32768);
    end
    write_tap(0, TAPS, 1234);
    write_tap(5, 3, 1234);
    for (int t = 0; t < TAPS + 2; t++)
      read_tap(0, t);
    for (int t = 0; t < TAPS; t += 5) begin
      read_tap(1, t);
      read_tap(2, t);
      read_tap(3, t);
      read_tap(4, t);
    end
    read_tap(6, 0);

    gen.weights(weights_channel);
    next_m = weights_channel;
    write_weights(next_m);
    wait_fresh();
    check_table("after the weight write");

    // Train 1, set 0, with a ring read of the running set, a refused write to it, a write to
    // another set, and writes outside the taps, none of which may be refused
    gen.clear_beam();
    origin = 5000;
    gen.add_train(origin, 2000, 1, 9000.0, 0.1, -0.05, 0.3);
    next_set       = 0;
    next_pilot     = 1'b0;
    next_step      = 0;
    next_threshold = 0;
    own_before = own_jobs;
    start_train(1'b0, origin, electrode);
    repeat (300) @(posedge clk);
    read_tap(0, 17);
    refused_before = refused_pulses;
    write_tap(0, 17, -4321, 1'b0);
    write_tap(0, 5, 777, 1'b0);
    write_tap(3, 40 % TAPS, -555);
    write_tap(5, 2, 99, 1'b0);
    write_tap(0, TAPS + 1, 99, 1'b0);
    read_tap(3, 40 % TAPS);
    read_tap(0, 17);
    repeat (40) @(posedge clk);
    expect_count("train 1 refused writes", refused_pulses - refused_before, 2);
    expect_count("train 1 own c jobs", own_jobs - own_before, 0);
    wait_samples_delivered();
    finish_train();
    read_tap(0, 17);
    read_tap(0, 5);
    $display("train 1 done: %0d checked, %0d errors, refused %0d", checked, errors, refused_pulses);

    // Train 2 continues train 1
    feed_rate = 100;
    start_train(1'b1, origin + 1024, electrode);
    finish_train();
    $display("train 2 done: %0d checked, %0d errors", checked, errors);

    // Train 3, pilot with LMS on the perturbed set
    gen.clear_beam();
    origin = 20000;
    for (int n = 0; n < 256; n++)
      if (n inside {3, 29, 30, 60, 82, 103, 150, 180, 235, 236, 255})
        gen.add_bunch(origin + 4 * n, 12000.0, 0.0, 0.0);
    next_set       = 1;
    next_pilot     = 1'b1;
    next_step      = 18;
    next_threshold = 3000;
    feed_rate = 40;
    start_train(1'b0, origin, electrode);
    finish_train();
    check_skips("train 3 (pilot) done", 0, 0, -1, -1);
    wait_fresh();
    for (int t = 0; t < TAPS; t++)
      read_tap(1, t);
    check_table("after train 3");

    // Trains 4 and 5, pilot trains back to back, the second contiguous
    gen.clear_beam();
    origin = 40000;
    for (int n = 0; n < 512; n++)
      if (n % 23 == 1 || n == 254 || n == 256 || n == 300)
        gen.add_bunch(origin + 4 * n, 15000.0 - 10.0 * n, 0.0, 0.0);
    next_step      = 20;
    next_threshold = 2500;
    start_train(1'b0, origin, electrode);
    wait_samples_delivered();
    finish_train();
    feed_rate = 100;
    start_train(1'b1, origin + 1024, electrode);
    finish_train();
    check_skips("trains 4-5 done", 0, 0, -1, -1);
    wait_fresh();
    for (int t = 0; t < TAPS; t++)
      read_tap(1, t);

    // Train 6, aborted halfway
    gen.clear_beam();
    origin = 60000;
    gen.add_train(origin, 256, 1, 8000.0, 0.0, 0.0, 0.5);
    next_set   = 0;
    next_pilot = 1'b0;
    feed_rate = 35;
    begin
      automatic int amps_before = received_amps;
      start_train(1'b0, origin, electrode);
      while (received_amps < amps_before + 100)
        @(posedge clk);
    end
    $display("train 6 aborted with %0d amplitudes outstanding", expected.size());
    abort_train();

    // Train 7, new weights written just before the start, so the train computes its own c
    random_weights(weights_other);
    next_m = weights_other;
    gen.clear_beam();
    origin = 80000;
    gen.add_train(origin, 300, 1, 20000.0, 0.3, 0.3, 0.9);
    next_set = 2;
    feed_rate = 60;
    own_before = own_jobs;
    write_weights(weights_other);
    start_train(1'b0, origin, electrode);
    finish_train();
    expect_count("train 7 own c jobs", own_jobs - own_before, 1);
    wait_fresh();
    check_table("after train 7");
    $display("train 7 done: %0d checked, %0d errors", checked, errors);

    // Train 8, saturating set 4 right after a tap write to it. The start waits until the write is
    // performed, since a write still held when the train begins is refused.
    write_tap(4, 5, 30000);
    while (dut.u_access.held_phase != 0)
      @(posedge clk);
    next_set = 4;
    gen = new(11, 20.0);
    gen.add_train(origin, 300, 1, 30000.0, 0.5, 0.3, 0.9);
    own_before = own_jobs;
    start_train(1'b0, origin, electrode);
    finish_train();
    expect_count("train 8 own c jobs", own_jobs - own_before, 1);
    $display("train 8 done: %0d checked, %0d errors", checked, errors);

    // Trains 9 to 11: the last bunch that can start an update, the bunch after it, and an update
    // that loses its write-back slot to bunch 255
    gen = new(7, 1.5);
    next_m = weights_channel;
    write_weights(next_m);
    wait_fresh();
    feed_rate = 50;
    pilot_train("train 9 (update from the last bunch)", 100000, electrode, '{100, 255 - 3 * LANES}, 0, 2);
    pilot_train("train 10 (one bunch past the bound)", 110000, electrode, '{256 - 3 * LANES}, 1, 0);
    pilot_train("train 11 (no write-back slot)", 120000, electrode, '{255 - 3 * LANES, 255}, 2, 0);

    // Train 11a, aborted while the update of bunch 100 is pending, which is not counted
    begin
      automatic int skips_before = model.lms_skips;
      automatic int updates_before = model.lms_updates;
      automatic int amps_before = received_amps;
      gen.clear_beam();
      gen.add_bunch(125000 + 4 * 100, 12000.0, 0.0, 0.0);
      start_train(1'b0, 125000, electrode, 4 * 105 + 8);
      while (received_amps < amps_before + 102)
        @(posedge clk);
      if (!dut.update_pending)
        fail("train 11a: no update pending at the abort");
      abort_train();
      check_skips("train 11a (abort with an update pending)", skips_before, updates_before, 0, 0);
    end
    wait_fresh();
    for (int t = 0; t < TAPS; t++)
      read_tap(1, t);
    check_table("after train 11a");

    // Trains 12 and 13, a contiguous start on another tap set, which must give the amplitudes of
    // a start after a gap on the same samples
    gen.clear_beam();
    origin = 130000;
    gen.add_train(origin, 600, 1, 9000.0, 0.1, -0.05, 0.3);
    next_set       = 0;
    next_pilot     = 1'b0;
    next_step      = 0;
    next_threshold = 0;
    feed_rate = 45;
    start_train(1'b0, origin, electrode);
    wait_samples_delivered();
    finish_train();
    next_set = 2;
    feed_rate = 100;
    start_train(1'b1, origin + 1024, electrode);
    begin
      automatic engine_model fresh = new(LANES);
      shortint fresh_weights[8];
      for (int s = 0; s < 5; s++)
        for (int t = 0; t < TAPS; t++)
          fresh.set_tap(s, t, model.get_tap(s, t));
      fresh_weights = next_m;
      fresh.start_train(1'b0, fresh_weights, 2, 1'b0, 0, 0);
      for (int k = 0; k < 1028; k++)
        fresh.push_sample(gen.sample(electrode, origin + 1024 + k));
      foreach (expected[n])
        if (fresh.amplitudes[n] !== expected[n]) begin
          if (errors < 20)
            $display("ERROR train 13 bunch %0d: model %0d, start after a gap %0d", n, expected[n],
                     fresh.amplitudes[n]);
          errors++;
        end
    end
    finish_train();
    $display("trains 12-13 done: %0d checked, %0d errors", checked, errors);

    // Trains 14 and 15, a contiguous start on the same set with new weights written just before
    // it, so the kept line waits in slot -1 for the train's own c
    gen.clear_beam();
    origin = 140000;
    gen.add_train(origin, 600, 1, 9000.0, 0.1, -0.05, 0.3);
    next_set = 0;
    feed_rate = 45;
    start_train(1'b0, origin, electrode);
    wait_samples_delivered();
    finish_train();
    random_weights(weights_other);
    next_m = weights_other;
    write_weights(weights_other);
    own_before = own_jobs;
    begin
      automatic int waited_before = waited_cycles;
      feed_rate = 100;
      start_train(1'b1, origin + 1024, electrode);
      finish_train();
      expect_count("train 15 own c jobs", own_jobs - own_before, 1);
      if (waited_cycles == waited_before)
        fail("train 15: slot -1 did not wait for the own c");
      $display("trains 14-15 done: %0d checked, %0d errors, slot -1 waited %0d cycles", checked, errors,
               waited_cycles - waited_before);
    end
    wait_fresh();
    check_table("after train 15");

    // Trains 16 to 18, a weight write one cycle before, in and one cycle after the cycle of the
    // start pulse. The shadow takes the new weights only in the first case.
    gen.clear_beam();
    origin = 150000;
    gen.add_train(origin, 300, 1, 12000.0, 0.2, 0.1, 0.6);
    next_set = 2;
    feed_rate = 70;
    for (int offset = 0; offset < 3; offset++) begin
      automatic shortint old_weights[8] = next_m;
      random_weights(weights_other);
      own_before = own_jobs;
      fork
        begin
          // pulse_start drives train_start at its first edge and the shadows at its second
          @(posedge clk);
          repeat (offset) @(posedge clk);
          for (int i = 0; i < 8; i++) begin
            mf_weight_live[16 * i +: 16] <= weights_other[i];
            model.set_weight(i, weights_other[i]);
          end
          mf_write <= 1'b1;
          @(posedge clk);
          mf_write <= 1'b0;
        end
        begin
          next_m = (offset == 0) ? weights_other : old_weights;
          pulse_start(1'b0);
        end
      join
      feed_train(1'b0, origin, electrode);
      finish_train();
      expect_count($sformatf("train %0d own c jobs", 16 + offset), own_jobs - own_before, (offset < 2) ? 1 : 0);
      next_m = weights_other;
      wait_fresh();
      check_table($sformatf("after train %0d", 16 + offset));
    end
    $display("trains 16-18 done: %0d checked, %0d errors", checked, errors);

    // Train 19, aborted while its own c job runs, then train 20 at once
    random_weights(weights_other);
    next_m = weights_other;
    write_weights(weights_other);
    pulse_start(1'b0);
    while (!dut.c_pending)
      @(posedge clk);
    repeat (3) @(posedge clk);
    abort_train();
    if (dut.c_pending)
      fail("train 19: own c job still pending after the abort");
    own_before = own_jobs;
    start_train(1'b0, origin, electrode);
    finish_train();
    $display("trains 19-20 done: %0d checked, %0d errors, own c jobs %0d", checked, errors, own_jobs - own_before);
    wait_fresh();
    check_table("after train 20");

    // Train 21, a core reset while its own c job runs, then train 22 after the table is current
    random_weights(weights_other);
    next_m = weights_other;
    write_weights(weights_other);
    pulse_start(1'b0);
    while (!dut.c_pending)
      @(posedge clk);
    repeat (2) @(posedge clk);
    rst_n = 1'b0;
    feeding = 1'b0;
    sample_valid <= 1'b0;
    model.end_train();
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    if (!c_stale)
      fail("train 21: the table is not stale after the core reset");
    wait_fresh();
    check_table("after the core reset");
    start_train(1'b0, origin, electrode);
    finish_train();
    $display("trains 21-22 done: %0d checked, %0d errors", checked, errors);

    // Trains 23 to 25, a tap write to the selected set posted around the start. It is performed
    // before the train begins or refused, and the count of refusals tells which.
    for (int offset = -12; offset <= 2; offset += 7) begin
      automatic int value = $urandom_range(4000) - 2000;
      refused_before = refused_pulses;
      next_set = 2;
      fork
        begin
          repeat (offset + 20) @(posedge clk);
          write_tap(2, 6, value, 1'b0);
        end
        begin
          repeat (20) @(posedge clk);
          pulse_start(1'b0);
        end
      join
      repeat (60) @(posedge clk);
      if (refused_pulses == refused_before)
        model.set_tap(2, 6, value);
      feed_train(1'b0, origin, electrode);
      finish_train();
      read_tap(2, 6);
      $display("train with a tap write %0d cycles from the start: %s", offset,
               (refused_pulses == refused_before) ? "performed" : "refused");
    end
    wait_fresh();
    check_table("after trains 23 to 25");

    // Train 26, weights written during a train whose samples are always there. The table is
    // recomputed in 13-cycle slots, at most one in four.
    gen.clear_beam();
    origin = 170000;
    gen.add_train(origin, 300, 1, 15000.0, 0.1, 0.1, 0.5);
    next_set = 0;
    next_m = weights_channel;
    write_weights(next_m);
    wait_fresh();
    feed_rate = 100;
    amp_ready_rate = 100;
    start_train(1'b0, origin, electrode);
    while (!dut.train_active || dut.slot < 20)
      @(posedge clk);
    random_weights(weights_other);
    write_weights(weights_other);
    slot_lengths.delete();
    measuring = 1'b1;
    while (c_stale && dut.train_active)
      @(posedge clk);
    measuring = 1'b0;
    if (c_stale)
      fail("train 26: the table was not recomputed within the train");
    finish_train();
    check_table("after train 26");

    // Every four slots in a row, and the whole groups of four from the write on, must average at
    // most 12.25 cycles. The whole window can end on a long slot and read slightly above.
    begin
      automatic int worst_four = 0;
      automatic int group_cycles = 0;
      automatic int groups = slot_lengths.size() / 4;
      automatic int all_cycles = slot_lengths.sum();
      for (int first = 0; first + 4 <= slot_lengths.size(); first++) begin
        automatic int four = slot_lengths[first] + slot_lengths[first + 1] + slot_lengths[first + 2]
                             + slot_lengths[first + 3];
        if (four > worst_four)
          worst_four = four;
        if (first % 4 == 0)
          group_cycles += four;
      end
      $display("train 26: %0d slots in %0d cycles while the table was recomputed (%0.3f a slot), %0d groups of four in %0d (%0.3f a slot), worst four %0d",
               slot_lengths.size(), all_cycles, real'(all_cycles) / real'(slot_lengths.size()), groups, group_cycles,
               real'(group_cycles) / real'(4 * groups), worst_four);
      if (groups == 0)
        fail("train 26: no slot measured");
      if (group_cycles > 49 * groups)
        fail("train 26: slots average above 12.25 cycles");
      if (worst_four > 49)
        fail("train 26: four slots in a row took more than 49 cycles");
    end
    amp_ready_rate = 90;

    // Trains 27 and 28, back to back. Train 28's start comes while the engine is held up at the end
    // of train 27, and new weights written then reach the table before train 28 begins. The table's
    // c then belongs to other weights than the shadow, so train 28 must compute its own.
    gen.clear_beam();
    origin = 180000;
    gen.add_train(origin, 600, 1, 11000.0, 0.1, 0.2, 0.4);
    next_set = 0;
    next_m = weights_channel;
    write_weights(next_m);
    wait_fresh();
    feed_rate = 100;
    start_train(1'b0, origin, electrode);
    while (stream_index < 1000)
      @(posedge clk);
    amp_ready_rate = 0;
    while (dut.fifo_count != 3'd4)
      @(posedge clk);
    pulse_start(1'b1);
    random_weights(weights_other);
    write_weights(weights_other);
    own_before = own_jobs;
    repeat (150) @(posedge clk);
    if (dut.c_stale)
      fail("train 28: the table was not recomputed while the engine waited");
    amp_ready_rate = 100;
    wait_samples_delivered();
    model.end_train();
    feed_train(1'b1, origin + 1024, electrode);
    finish_train();
    expect_count("train 28 own c jobs", own_jobs - own_before, 1);
    amp_ready_rate = 90;
    $display("trains 27-28 done: %0d checked, %0d errors", checked, errors);

    // Both tap memories serve the lanes at every size
    if (second_memory_lane_reads == 0)
      fail("no lane read of SRAM 1");

    repeat (100) @(posedge clk);
    $display("RESULT lanes %0d: %0d checks, %0d errors, %0d own c jobs, %0d refused writes, %0d lane reads of SRAM 1, %0d cycles",
             LANES, checked, errors, own_jobs, refused_pulses, second_memory_lane_reads, cycles);
    if (errors == 0)
      $display("ENGINE PASS");
    else
      $display("ENGINE FAIL");
    $finish;
  end

  initial begin
    #30ms;
    $display("ERROR global timeout");
    $display("ENGINE FAIL");
    $finish;
  end

endmodule
