// Top-level testbench of bpm_top, checked against the reference model
`timescale 1ns/1ps

module bpm_tb;

  import bpm_model_pkg::*;
  import signal_gen_pkg::*;

  // Register map
  localparam logic [14:0] REG_ID = 15'h0000;
  localparam logic [14:0] REG_CONTROL = 15'h0001;
  localparam logic [14:0] REG_SOFT_RESET = 15'h0002;
  localparam logic [14:0] REG_STATUS = 15'h0003;
  localparam logic [14:0] REG_TRIGGER_DROPS = 15'h0004;
  localparam logic [14:0] REG_LMS_SKIPS = 15'h0005;
  localparam logic [14:0] REG_OFFSET = 15'h0006;
  localparam logic [14:0] REG_SLOT_PHASE = 15'h0007;
  localparam logic [14:0] REG_MF_WEIGHT = 15'h0008;
  localparam logic [14:0] REG_LMS_STEP = 15'h0010;
  localparam logic [14:0] REG_LMS_THRESHOLD = 15'h0011;
  localparam logic [14:0] REG_POSITION_THRESHOLD = 15'h0012;
  localparam int TAP_BASE = 'h1000;

  // STATUS bits
  localparam logic [31:0] ABORTED = 32'h0000_0001;
  localparam logic [31:0] OVERRUN_A = 32'h0000_0002;
  localparam logic [31:0] OVERRUN_B = 32'h0000_0004;
  localparam logic [31:0] RUNNING = 32'h0000_0008;
  localparam logic [31:0] HELD = 32'h0000_0010;
  localparam logic [31:0] STALE = 32'h0000_0020;
  localparam logic [31:0] WATCHDOG_A = 32'h0000_0400;
  localparam logic [31:0] WATCHDOG_B = 32'h0000_0800;
  localparam logic [31:0] TAP_REFUSED = 32'h0000_1000;
  localparam logic [31:0] STICKY_BITS = ABORTED | OVERRUN_A | OVERRUN_B | WATCHDOG_A | WATCHDOG_B | TAP_REFUSED;

  localparam int WORDS = 3 * BUNCHES;
  localparam logic [31:0] ID_BASE = 32'hB9A0_0000;

  // Lane count of the design, read from ID at power-on
  int lanes = 7;
  int taps = 84;

  // Ports
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        trig = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         adca_clk;
  wire  [11:0] adca_data;
  wire         adcb_clk;
  wire  [11:0] adcb_data;
  wire         ring_clk;
  wire         ring_in;
  wire         ring_frame;
  wire         ring_out;
  wire         out_clk;
  wire  [15:0] out_data;
  wire         out_valid;

  bpm_top dut (
    .adca_clk   (adca_clk),
    .adca_data  (adca_data),
    .adcb_clk   (adcb_clk),
    .adcb_data  (adcb_data),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .trig       (trig),
    .ring_in    (ring_in),
    .ring_frame (ring_frame),
    .ring_out   (ring_out),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  adc_driver adc_a (
    .adc_clk  (adca_clk),
    .adc_data (adca_data),
    .trig     (trig)
  );

  adc_driver adc_b (
    .adc_clk  (adcb_clk),
    .adc_data (adcb_data),
    .trig     (trig)
  );

  ring_master ring (
    .ring_clk   (ring_clk),
    .ring_in    (ring_in),
    .ring_frame (ring_frame),
    .ring_out   (ring_out),
    .test_clk   (core_clk)
  );

  longint core_cycle = 0;
  bit     checking_output = 1'b0;

  output_monitor monitor (
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .core_cycle (core_cycle),
    .checking   (checking_output)
  );

  // Core clock
  real core_period = 6.4;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period) == 0)
      core_period = 6.4;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) core_cycle++;

  // Results
  string test_name = "normal";
  int    errors = 0;
  int    trains_checked = 0;
  int    words_compared = 0;
  int    word_mismatches = 0;
  int    markers_seen = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 60)
      $display("[%0t] ERROR %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endfunction

  // Register mirror
  shortint weights_live [WEIGHTS];
  bit      control_enable = 1'b0;
  bit      control_pilot = 1'b0;
  int      control_set = 0;
  int      offset_reg = 0;
  int      phase_reg [2] = '{0, 0};
  int      step_reg = 0;
  int      lms_threshold_reg = 0;
  int      position_threshold_reg = 0;

  engine_model engine [4];
  signal_gen   channel;

  // Beam, as bunch amplitudes per electrode at the sample where each pulse starts
  real beam_intensity = 9000.0;
  real beam_spread = 0.25;
  real beam_noise = 1.0;
  int  beam_every = 1;
  int  beam_phase [2] = '{1, 3};
  int  window_from [2] = '{0, 0};
  int  window_to [2] = '{0, 0};
  real pattern [4][int];
  int  next_index [2] = '{1, 1};

  function automatic longint unsigned mix(input longint unsigned value);
    value += 64'h9e37_79b9_7f4a_7c15;
    value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
    return value ^ (value >> 31);
  endfunction

  function automatic real uniform(input int stream, input int k);
    longint unsigned bits = mix({32'(stream), 32'(k)});
    return real'(bits >> 11) / 9007199254740992.0;
  endfunction

  function automatic real bunch_amplitude(input int electrode, input int k);
    int  adc = electrode / 2;
    real size;
    real shift;
    if (k >= window_from[adc] && k < window_to[adc])
      return pattern[electrode].exists(k) ? pattern[electrode][k] : 0.0;
    if (k < 0 || ((k - beam_phase[adc]) & 3) != 0 || ((k - beam_phase[adc]) / 4) % beam_every != 0)
      return 0.0;
    size = beam_intensity * (1.0 + beam_spread * (2.0 * uniform(adc, k) - 1.0));
    shift = 0.5 * beam_spread * (2.0 * uniform(adc + 2, k) - 1.0);
    return (electrode % 2 == 0) ? size * (1.0 + shift) : size * (1.0 - shift);
  endfunction

  function automatic logic [11:0] adc_sample(input int electrode, input int k);
    real value = 0.0;
    int  count;
    for (int t = 0; t < signal_gen_pkg::CHANNEL_TAPS; t++) begin
      real amplitude = bunch_amplitude(electrode, k - t);
      if (amplitude != 0.0)
        value += amplitude * channel.response[electrode][t];
    end
    if (beam_noise > 0.0)
      value += beam_noise * 1.7320508 * (uniform(10 + electrode, k) + uniform(20 + electrode, k)
                                         + uniform(30 + electrode, k) + uniform(40 + electrode, k) - 2.0);
    count = (value >= 0.0) ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
    if (count > 2047)
      count = 2047;
    if (count < -2048)
      count = -2048;
    return count[11:0];
  endfunction

  task automatic feed(input int adc);
    while ((adc == 0 ? adc_a.queued.size() : adc_b.queued.size()) < 3) begin
      int k = next_index[adc];
      bit [23:0] word = {adc_sample(2 * adc + 1, k), adc_sample(2 * adc, k)};
      if (adc == 0)
        adc_a.push(word);
      else
        adc_b.push(word);
      next_index[adc]++;
    end
  endtask

  always @(posedge adca_clk) feed(0);
  always @(posedge adcb_clk) feed(1);

  // Bunches of one train, placed on its slots: amplitudes per electrode, or none
  function automatic void place_bunch(input int start_a, input int start_b, input int n, input real amplitude[4]);
    for (int e = 0; e < 4; e++)
      pattern[e][(e < 2 ? start_a : start_b) + 4 * n] = amplitude[e];
  endfunction

  // Only placed bunches appear in [from, to) of each ADC
  function automatic void pattern_window(input int from_a, input int to_a, input int from_b, input int to_b);
    window_from[0] = from_a;
    window_to[0] = to_a;
    window_from[1] = from_b;
    window_to[1] = to_b;
  endfunction

  // Registers
  task automatic write_reg(input logic [14:0] address, input logic [31:0] data);
    ring.write(address, data);
    apply_reg(address, data);
  endtask

  // The bench's copy of a register, updated once the chip has taken the write
  function automatic void apply_reg(input logic [14:0] address, input logic [31:0] data);
    case (address)
      REG_CONTROL: begin
        control_enable = data[0];
        control_pilot = data[1];
        control_set = data[4:2] > 4 ? 4 : int'(data[4:2]);
      end
      REG_OFFSET: offset_reg = data[7:0];
      REG_SLOT_PHASE: begin
        phase_reg[0] = data[1:0];
        phase_reg[1] = data[3:2];
      end
      REG_LMS_STEP: step_reg = data[5:0];
      REG_LMS_THRESHOLD: lms_threshold_reg = data[15:0];
      REG_POSITION_THRESHOLD: position_threshold_reg = data[16:0];
      default: begin
        if (address >= REG_MF_WEIGHT && address < REG_MF_WEIGHT + 8) begin
          weights_live[address - REG_MF_WEIGHT] = data[15:0];
          foreach (engine[e])
            engine[e].set_weight(address - REG_MF_WEIGHT, shortint'(data[15:0]));
        end
      end
    endcase
  endfunction

  task automatic read_reg(input logic [14:0] address, output logic [31:0] data);
    ring.read(address, data);
  endtask

  task automatic check_reg(input logic [14:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
  endtask

  function automatic logic [31:0] control_word(input bit enable, input bit pilot, input int set);
    return {27'b0, 3'(set), pilot, enable};
  endfunction

  task automatic write_control(input bit enable, input bit pilot, input int set);
    write_reg(REG_CONTROL, control_word(enable, pilot, set));
  endtask

  task automatic write_weights(input shortint weights[WEIGHTS]);
    for (int i = 0; i < WEIGHTS; i++)
      write_reg(REG_MF_WEIGHT + i, 32'(unsigned'(weights[i])));
  endtask

  function automatic logic [14:0] tap_address(input int e, input int set, input int t);
    return 15'(TAP_BASE + e * 'h400 + set * 'h80 + t);
  endfunction

  task automatic write_tap(input int e, input int set, input int t, input int value);
    ring.write(tap_address(e, set, t), 32'(value & 16'hffff));
    engine[e].set_tap(set, t, value);
  endtask

  // Tap set of the true channel, scaled echoes, or the bare pulse
  function automatic int tap_value(input int e, input int t, input real echo_gain);
    if (t < signal_gen_pkg::PULSE_TAPS)
      return channel.tap(e, t);
    return $rtoi(real'(channel.tap(e, t)) * echo_gain);
  endfunction

  real b_phase = 8.9;

  // Bulk loads run the ring faster; the register ring is still exercised at its true rate elsewhere.
  // The power run keeps the ring at its specified 100 ns (+ring_load_ns=100).
  real load_period = 25.0;

  initial begin
    if ($value$plusargs("ring_load_ns=%f", load_period) == 0)
      load_period = 25.0;
  end

  task automatic load_taps(input int set, input real echo_gain);
    real saved = ring.period;
    ring.period = load_period;
    for (int t = 0; t < taps; t++)
      for (int e = 0; e < 4; e++)
        write_tap(e, set, t, tap_value(e, t, echo_gain));
    ring.flush();
    ring.period = saved;
  endtask

  task automatic wait_fresh();
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      read_reg(REG_STATUS, status);
      if ((status & STALE) == 0)
        return;
    end
    fail("c table still stale after 20 status reads");
  endtask

  // Trigger bookkeeping
  int delta [2] = '{0, 0};
  bit delta_known [2] = '{1'b0, 1'b0};
  int count [2] = '{0, 0};
  int alignment = 0;
  bit alignment_known = 1'b0;
  int drops = 0;
  int starts = 0;
  // A paired trigger that the decision drops counts as one event
  int decision_drop_events = 1;

  // Last train expected, by start sample on each plane, and its tap set
  int  last_start [2] = '{0, 0};
  int  last_set = 0;

  typedef struct packed {
    int         start_a;
    int         start_b;
    bit         contiguous;
    bit         keeps_line;
    bit         pilot;
    int         tap_set;
    int         step;
    int         lms_threshold;
    int         position_threshold;
    logic [127:0] weights;
    bit         may_abort;
    bit         must_abort;
    int         number;
  } train_t;

  train_t expected [$];
  int     trains_expected = 0;

  function automatic logic [127:0] pack_weights(input shortint weights[WEIGHTS]);
    logic [127:0] packed_weights;
    for (int i = 0; i < WEIGHTS; i++)
      packed_weights[16*i +: 16] = weights[i];
    return packed_weights;
  endfunction

  // Shadow registers as the next train start will take them
  function automatic train_t next_train(input int start_a, input int start_b, input bit contiguous);
    train_t train;
    train.start_a = start_a;
    train.start_b = start_b;
    train.contiguous = contiguous;

    // A contiguous start onto another tap set clears the engines' line, while the readers still go on
    train.keeps_line = contiguous && control_set == last_set;
    train.pilot = control_pilot;
    train.tap_set = control_set;
    train.step = step_reg;
    train.lms_threshold = lms_threshold_reg;
    train.position_threshold = position_threshold_reg;
    train.weights = pack_weights(weights_live);
    train.may_abort = 1'b0;
    train.must_abort = 1'b0;
    train.number = trains_expected;
    return train;
  endfunction

  function automatic void expect_train(input train_t train);
    note($sformatf("train %0d expected from samples %0d/%0d%s", train.number, train.start_a, train.start_b,
                   train.keeps_line ? ", contiguous" : train.contiguous ? ", contiguous with a cleared line" : ""));
    expected.push_back(train);
    trains_expected++;
    starts++;
    last_start[0] = train.start_a;
    last_start[1] = train.start_b;
    last_set = train.tap_set;
  endfunction

  // Start sample of a plane for a mark, as train control computes it
  function automatic int start_for(input int adc, input int mark);
    int offset = offset_reg > MAX_OFFSET ? MAX_OFFSET : offset_reg;
    int start = mark - offset;
    return start - ((start + delta[adc] - phase_reg[adc]) & 3);
  endfunction

  function automatic realtime rise_time(input int adc, input int k);
    return adc == 0 ? adc_a.rise_time(k) : adc_b.rise_time(k);
  endfunction

  function automatic int mark_for(input int adc, input realtime when);
    int last = adc == 0 ? int'(adc_a.edges) - 1 : int'(adc_b.edges) - 1;
    real period = adc == 0 ? adc_a.period : adc_b.period;
    int k = last + $rtoi((when - rise_time(adc, last)) / period);
    while (rise_time(adc, k) <= when)
      k++;
    while (k > last + 1 && rise_time(adc, k - 1) > when)
      k--;
    return k + 3;
  endfunction

  // Trigger time inside both windows that mark samples in the given ranges
  function automatic bit plan_marks(input int low_a, input int high_a, input int low_b, input int high_b,
                                    output realtime when);
    realtime low = rise_time(0, low_a - 4) + 1.0;
    realtime high = rise_time(0, high_a - 3) - 1.0;
    realtime low_b_time = rise_time(1, low_b - 4) + 1.0;
    realtime high_b_time = rise_time(1, high_b - 3) - 1.0;
    if (low_b_time > low)
      low = low_b_time;
    if (high_b_time < high)
      high = high_b_time;
    when = (low + high) / 2.0;
    return high > low && low > $realtime + 20.0;
  endfunction

  // Nearest time at or after a moment that keeps clear of every rising ADC edge
  function automatic realtime clear_time(input realtime when);
    for (int i = 0; i < 100; i++) begin
      bit near = 1'b0;
      for (int adc = 0; adc < 2; adc++) begin
        int k = mark_for(adc, when) - 3;
        if (rise_time(adc, k) - when < 1.5 || when - rise_time(adc, k - 1) < 1.5)
          near = 1'b1;
      end
      if (!near)
        return when;
      when += 0.9;
    end
    return when;
  endfunction

  // Drives trig high for a width from a given time, and returns what each ADC marked (-1 for none)
  task automatic pulse_trig(input realtime when, input real width, output int mark_a, output int mark_b);
    if (when > $realtime)
      #(when - $realtime);
    adc_a.forget_marks();
    adc_b.forget_marks();
    trig = 1'b1;
    #(width);
    trig = 1'b0;
    #(25.0);
    mark_a = adc_a.marks.size() > 0 ? int'(adc_a.marks[0]) : -1;
    mark_b = adc_b.marks.size() > 0 ? int'(adc_b.marks[0]) : -1;
    if (adc_a.marks.size() > 1 || adc_b.marks.size() > 1)
      fail("one trig pulse marked two samples");
    if (mark_a >= 0)
      count[0] = (count[0] + 1) & 3;
    if (mark_b >= 0)
      count[1] = (count[1] + 1) & 3;
  endtask

  // Fires a normal trigger and checks that the marks are the predicted ones
  task automatic fire(input realtime when, input real width, output int mark_a, output int mark_b);
    int predicted_a = mark_for(0, when);
    int predicted_b = mark_for(1, when);
    pulse_trig(when, width, mark_a, mark_b);
    if (mark_a != predicted_a || mark_b != predicted_b)
      fail($sformatf("bench: marks %0d/%0d, predicted %0d/%0d", mark_a, mark_b, predicted_a, predicted_b));
  endtask

  // Whether a trigger seen by both sides pairs; a count mismatch drops both events
  // After a reset the first events of the two sides pair whatever their counts and set the alignment.
  function automatic bit pairs();
    if (!alignment_known) begin
      alignment = (count[0] - count[1]) & 3;
      alignment_known = 1'b1;
      return 1'b1;
    end
    if (((count[0] - count[1]) & 3) == alignment)
      return 1'b1;
    drops += 2;
    alignment = (count[0] - count[1]) & 3;
    return 1'b0;
  endfunction

  // Reads STATUS after a pairing; learns or checks each plane's mark modulo 4
  task automatic check_marks(input int mark_a, input int mark_b);
    logic [31:0] status;
    int seen [2];
    int marks [2] = '{mark_a, mark_b};
    read_reg(REG_STATUS, status);
    seen[0] = status[7:6];
    seen[1] = status[9:8];
    for (int adc = 0; adc < 2; adc++) begin
      int implied = (seen[adc] - marks[adc]) & 3;
      if (!delta_known[adc]) begin
        delta[adc] = implied;
        delta_known[adc] = 1'b1;
      end else if (implied != delta[adc]) begin
        fail($sformatf("STATUS gives mark %s mod 4 = %0d, expected %0d", adc ? "B" : "A", seen[adc],
                       (marks[adc] + delta[adc]) & 3));
      end
    end
  endtask

  // Fires near a moment, once more if the pairing rule drops the first
  task automatic trigger_pair(input realtime when, output int mark_a, output int mark_b);
    fire(clear_time(when), 100.0, mark_a, mark_b);
    if (!pairs()) begin
      note("trigger dropped on a count mismatch, as the pairing rule says; firing again");
      fire(clear_time($realtime + 500.0), 100.0, mark_a, mark_b);
      if (!pairs())
        fail("a trigger after a count mismatch did not pair");
    end
  endtask

  // One train from an idle start
  task automatic single_train(input realtime when, output int start_a, output int start_b);
    int mark_a;
    int mark_b;
    trigger_pair(when, mark_a, mark_b);
    check_marks(mark_a, mark_b);
    start_a = start_for(0, mark_a);
    start_b = start_for(1, mark_b);
    expect_train(next_train(start_a, start_b, 1'b0));
  endtask

  // Train from an idle start when both marks modulo 4 are known, so no STATUS read delays it
  task automatic quick_train(input realtime when, output int start_a, output int start_b);
    int mark_a;
    int mark_b;
    if (!delta_known[0] || !delta_known[1])
      fail("bench: a quick train needs both marks modulo 4");
    trigger_pair(when, mark_a, mark_b);
    start_a = start_for(0, mark_a);
    start_b = start_for(1, mark_b);
    expect_train(next_train(start_a, start_b, 1'b0));
  endtask

  // Train from an idle start with both marks at the first sample of a slot, so that trains can follow it back to back
  task automatic chain_start(output int start_a, output int start_b);
    realtime when = clear_time($realtime + 15000.0);
    int offset = offset_reg > MAX_OFFSET ? MAX_OFFSET : offset_reg;
    int phase_a = (mark_for(0, when) + delta[0] - offset) & 3;
    int phase_b = (mark_for(1, when) + delta[1] - offset) & 3;
    write_reg(REG_SLOT_PHASE, 4 * phase_b + phase_a);
    quick_train(when, start_a, start_b);
  endtask

  // Next train held behind the running one and continuing it; needs offset 0
  task automatic contiguous_train(input bit read_status, input real width, output int start_a, output int start_b);
    realtime when;
    int mark_a;
    int mark_b;
    int target_a = last_start[0] + 4 * BUNCHES;
    int target_b = last_start[1] + 4 * BUNCHES;
    if (!plan_marks(target_a, target_a, target_b, target_b, when))
      if (!plan_marks(target_a, target_a + 1, target_b, target_b + 1, when))
        fail("bench: no trigger time marks both planes at the train boundary");
    fire(when, width, mark_a, mark_b);
    if (!pairs())
      fail("bench: a contiguous trigger did not pair");
    start_a = start_for(0, mark_a);
    start_b = start_for(1, mark_b);
    expect_train(next_train(start_a, start_b, start_a == target_a && start_b == target_b));
    if (read_status)
      check_marks(mark_a, mark_b);
  endtask

  // Train whose slots carry only the given bunches, planned before the trigger
  task automatic pattern_train(input int slots [$], input real amplitudes [$], output int start_a, output int start_b);
    realtime when = clear_time($realtime + 3000.0);
    int mark_a = mark_for(0, when);
    int mark_b = mark_for(1, when);
    start_a = start_for(0, mark_a);
    start_b = start_for(1, mark_b);
    foreach (pattern[e])
      pattern[e].delete();
    pattern_window(start_a - 90, start_a + TRAIN_SAMPLES + 90, start_b - 90, start_b + TRAIN_SAMPLES + 90);
    foreach (slots[i]) begin
      real bunch [4];
      for (int e = 0; e < 4; e++)
        bunch[e] = amplitudes[4 * i + e];
      place_bunch(start_a, start_b, slots[i], bunch);
    end
    fire(when, 100.0, mark_a, mark_b);
    if (!pairs())
      fail("bench: a planned trigger did not pair");
    expect_train(next_train(start_a, start_b, 1'b0));
  endtask

  // The train most recently expected will not come out
  function automatic void lose_train(input bit started);
    train_t train = expected.pop_back();
    note($sformatf("train %0d is lost", train.number));
    if (!started)
      starts--;
  endfunction

  // Short pulse around a rising edge of one ADC only
  // The two ADC clocks drift by 0.1 ns a microsecond, so their edges can stay close for tens of
  // microseconds. We take the edge with the most room in the next 200 and narrow the pulse to fit.
  task automatic glitch(input int adc, output int mark_a, output int mark_b);
    int k = mark_for(adc, $realtime + 200.0);
    realtime best = 0.0;
    real best_room = 0.0;
    real width;
    for (int i = 0; i < 200 && best_room < 4.0; i++, k++) begin
      realtime t = rise_time(adc, k);
      int j = mark_for(1 - adc, t) - 3;
      real room = rise_time(1 - adc, j) - t;
      if (t - rise_time(1 - adc, j - 1) < room)
        room = t - rise_time(1 - adc, j - 1);
      if (room > best_room) begin
        best = t;
        best_room = room;
      end
    end
    if (best_room < 0.5)
      fail("bench: no ADC edge clear of the other for a glitch");
    width = best_room >= 4.0 ? 4.0 : best_room - 0.2;
    pulse_trig(best - width / 2.0, width, mark_a, mark_b);
  endtask

  // A lone event is dropped after 64 core cycles and moves the alignment
  task automatic lone_drop();
    #(800.0);
    drops++;
    alignment = (count[0] - count[1]) & 3;
    alignment_known = 1'b1;
  endtask

  // Brings one side's event count to 0 mod 4 with glitches that only that side sees
  task automatic clear_count(input int adc);
    int mark_a;
    int mark_b;
    while (count[adc] != 0) begin
      glitch(adc, mark_a, mark_b);
      if ((adc == 0 ? mark_b : mark_a) >= 0 || (adc == 0 ? mark_a : mark_b) < 0)
        fail("bench: a one-sided glitch was not seen by that side alone");
      lone_drop();
    end
  endtask

  // ADC reset seen by the pairing logic
  function automatic void adc_reset(input int adc);
    count[adc] = 0;
    alignment_known = 1'b0;
    delta_known[adc] = 1'b0;
  endfunction

  // Core reset seen by the pairing logic; both event counts run on
  function automatic void core_reset();
    alignment_known = 1'b0;
  endfunction

  task automatic wait_output_started();
    realtime since = $realtime;
    while (monitor.count < 40 && $realtime - since < 40000.0)
      #(100.0);
  endtask

  task automatic wait_send_start(output realtime at);
    realtime since = $realtime;
    while (monitor.count == 0 && $realtime - since < 40000.0)
      #(20.0);
    at = $realtime;
  endtask

  // Moment both planes have the last sample of a train
  function automatic realtime train_end(input int start_a, input int start_b);
    realtime end_a = rise_time(0, start_a + TRAIN_SAMPLES - 1);
    realtime end_b = rise_time(1, start_b + TRAIN_SAMPLES - 1);
    return end_a > end_b ? end_a : end_b;
  endfunction

  // Model of one train, as 768 output words
  task automatic predict(input train_t train, output logic [15:0] words [WORDS]);
    shortint weights [WEIGHTS];
    shortint amplitudes [4][BUNCHES];
    for (int i = 0; i < WEIGHTS; i++)
      weights[i] = train.weights[16*i +: 16];
    for (int e = 0; e < 4; e++) begin
      int start = e < 2 ? train.start_a : train.start_b;
      engine[e].amplitudes.delete();
      engine[e].start_train(train.keeps_line, weights, train.tap_set, train.pilot, train.step, train.lms_threshold);
      for (int k = train.keeps_line ? 4 : 0; k < TRAIN_SAMPLES; k++)
        engine[e].push_sample(shortint'(e < 2 ? adc_a.channel(start + k, e % 2) : adc_b.channel(start + k, e % 2)));
      engine[e].end_train();
      for (int n = 0; n < BUNCHES; n++)
        amplitudes[e][n] = engine[e].amplitudes[n];
    end
    for (int n = 0; n < BUNCHES; n++) begin
      shortint bunch [4];
      logic [47:0] result;
      for (int e = 0; e < 4; e++)
        bunch[e] = amplitudes[e][n];
      result = position_word(bunch, train.position_threshold);
      words[3*n] = result[15:0];
      words[3*n+1] = result[31:16];
      words[3*n+2] = result[47:32];
    end
  endtask

  // Compares one received train; returns the bunch where markers begin (256 for none)
  function automatic int compare(input train_t train, input logic [WORDS*16-1:0] got, input logic [15:0] model [WORDS],
                                 output int mismatches);
    int abort_at = BUNCHES;
    string names [3] = '{"X", "Y", "I"};
    mismatches = 0;
    for (int n = 0; n < BUNCHES; n++)
      if (got[48*n +: 48] == MARKER_WORD) begin
        abort_at = n;
        break;
      end
    for (int w = 0; w < WORDS; w++) begin
      logic [15:0] value = got[16*w +: 16];
      logic [15:0] wanted = (w / 3 >= abort_at) ? NO_POSITION : model[w];
      if (value !== wanted) begin
        mismatches++;
        if (mismatches <= 6)
          $display("[%0t] mismatch train %0d bunch %0d %s: got 0x%04h expected 0x%04h", $realtime, train.number,
                   w / 3, names[w % 3], value, wanted);
      end
    end
    return abort_at;
  endfunction

  longint output_cycles [$];

  task automatic check_next();
    logic [WORDS*16-1:0] got = monitor.trains.pop_front();
    output_cycles.push_back(monitor.first_cycles.pop_front());
    begin
      train_t train;
      logic [15:0] model [WORDS];
      int mismatches;
      int abort_at;
      if (expected.size() == 0) begin
        fail("an output train came with none expected");
        return;
      end
      train = expected.pop_front();
      predict(train, model);
      abort_at = compare(train, got, model, mismatches);
      trains_checked++;
      words_compared += WORDS;
      word_mismatches += mismatches;
      if (abort_at < BUNCHES)
        markers_seen++;
      if (mismatches > 0)
        fail($sformatf("train %0d: %0d of %0d words differ from the model", train.number, mismatches, WORDS));
      else if (abort_at < BUNCHES && !train.may_abort)
        fail($sformatf("train %0d: markers from bunch %0d without an abort", train.number, abort_at));
      else if (abort_at == BUNCHES && train.must_abort)
        fail($sformatf("train %0d: expected an abort, got a full train", train.number));
      else
        note($sformatf("train %0d matches the model%s", train.number,
                       abort_at < BUNCHES ? $sformatf(" up to its abort at bunch %0d", abort_at) : ""));
    end
  endtask

  initial begin
    forever begin
      #(200.0);
      while (monitor.trains.size() > 0)
        check_next();
    end
  end

  // Waits until every expected train has come out, or until nothing more comes
  task automatic drain(input realtime limit = 60000.0);
    realtime since = $realtime;
    int left = expected.size();
    while (expected.size() > 0 && $realtime - since < limit) begin
      #(500.0);
      if (expected.size() != left) begin
        left = expected.size();
        since = $realtime;
      end
    end
    if (expected.size() > 0)
      fail($sformatf("%0d expected trains never came out (first: train %0d)", expected.size(), expected[0].number));
    expected.delete();
  endtask

  task automatic check_counters();
    check_reg(REG_TRIGGER_DROPS, {16'(starts), 16'(drops)});
  endtask

  task automatic check_status(input logic [31:0] expected_bits, input logic [31:0] mask);
    check_reg(REG_STATUS, expected_bits, mask);
  endtask

  task automatic clear_status();
    ring.write(REG_STATUS, 32'h0);
  endtask

  task automatic check_lms_skips();
    int total = 0;
    foreach (engine[e])
      total += engine[e].lms_skips;
    check_reg(REG_LMS_SKIPS, total);
  endtask

  // LMS_SKIPS against the count that the skip rules give for the last pilot train
  int skips_expected = 0;

  task automatic check_skips_added(input int added, input string what);
    logic [31:0] data;
    skips_expected += added;
    read_reg(REG_LMS_SKIPS, data);
    if (data !== 32'(skips_expected)) begin
      fail($sformatf("LMS_SKIPS reads %0d, expected %0d after %s", data, skips_expected, what));
      skips_expected = data;
    end
  endtask

  task automatic check_tap(input int e, input int set, input int t);
    logic [31:0] data;
    read_reg(tap_address(e, set, t), data);
    if (data !== 32'(unsigned'(engine[e].get_tap(set, t))))
      fail($sformatf("tap e%0d s%0d t%0d reads 0x%08h, model 0x%04h", e, set, t, data, engine[e].get_tap(set, t)));
  endtask

  task automatic check_taps(input int set, input int taps [$]);
    foreach (taps[i])
      for (int e = 0; e < 4; e++)
        check_tap(e, set, taps[i]);
  endtask

  // Reset values of the registers that rst_n clears
  task automatic check_reset_values();
    real saved = ring.period;
    ring.period = load_period;
    check_reg(REG_CONTROL, 32'h0);
    check_reg(REG_SOFT_RESET, 32'h0);
    check_reg(REG_STATUS, 32'h0, ~STALE);
    check_reg(REG_LMS_SKIPS, 32'h0);
    check_reg(REG_SLOT_PHASE, 32'h0);
    for (int i = 0; i < WEIGHTS; i++)
      check_reg(REG_MF_WEIGHT + i, 32'h0);
    check_reg(REG_LMS_STEP, 32'h0);
    check_reg(REG_LMS_THRESHOLD, 32'h0);
    check_reg(REG_POSITION_THRESHOLD, 32'h0);
    ring.period = saved;
  endtask

  // Bring-up
  task automatic configure(input bit pilot);
    shortint weights [WEIGHTS];
    channel.weights(weights);
    write_weights(weights);
    write_reg(REG_LMS_STEP, 14);
    write_reg(REG_LMS_THRESHOLD, 3000);
    write_reg(REG_POSITION_THRESHOLD, 200);
    write_control(1'b1, pilot, 0);
  endtask

  task automatic power_on(input real reset_ns, input real echo_gain);
    logic [31:0] id;
    adc_a.period = 20.0;
    adc_a.phase = 1.3;
    adc_b.period = 19.998;
    adc_b.phase = b_phase;
    feed(0);
    feed(1);
    fork
      adc_a.start();
      adc_b.start();
    join_none

    // The design starts from whatever state the simulator gives it, and rst_n is pulsed only after every
    // reset synchronizer has released. A reset that is low from time zero has no falling edge, so logic
    // behind a stopped clock (the gated engine clocks, out_clk_int) would keep its start state.
    #(600.0);
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    ring.forget();
    #(50.0);
    checking_output = 1'b1;

    // Lane count
    read_reg(REG_ID, id);
    if (id[31:8] != ID_BASE[31:8] || id[7:0] < 3 || id[7:0] > 8)
      fail($sformatf("ID reads 0x%08h", id));
    else
      lanes = id[7:0];
    taps = 12 * lanes;
    ring.lanes = lanes;
    foreach (engine[e])
      engine[e] = new(lanes);

    load_taps(0, echo_gain);
    configure(1'b0);
    wait_fresh();
  endtask

  // Mirror after rst_n
  function automatic void forget_registers();
    control_enable = 1'b0;
    control_pilot = 1'b0;
    control_set = 0;
    offset_reg = 0;
    phase_reg = '{0, 0};
    step_reg = 0;
    lms_threshold_reg = 0;
    position_threshold_reg = 0;
    foreach (weights_live[i])
      weights_live[i] = 0;
    foreach (engine[e])
      for (int i = 0; i < WEIGHTS; i++)
        engine[e].set_weight(i, 0);
    delta_known = '{1'b0, 1'b0};
    count = '{0, 0};
    alignment_known = 1'b0;
    drops = 0;
    starts = 0;
  endfunction

  // Nothing may leave the chip while rst_n is low
  always #(17.3) begin
    if (checking_output && rst_n === 1'b0 && (ring_out !== 1'b0 || out_valid !== 1'b0 || out_data !== 16'h0))
      fail($sformatf("during rst_n: ring_out %b out_valid %b out_data 0x%04h", ring_out, out_valid, out_data));
  end

  // Releases rst_n just after a falling ring_clk edge, so the frame that follows is sampled from the third rising edge
  task automatic release_reset();
    @(negedge ring_clk);
    #(5.0);
    rst_n = 1'b1;
    ring.forget();
  endtask

  // Restarts the stopped ADC A with the start one sample before index 0, where the trigger is dropped
  task automatic first_edge_drop();
    int base;
    int mark_a;
    int mark_b;
    realtime restart;
    logic [31:0] data;
    write_reg(REG_OFFSET, 4);
    write_reg(REG_SLOT_PHASE, 3);
    #(1000.0);
    restart = $realtime;
    base = adc_a.edges + 2;
    adc_a.running = 1'b1;
    pulse_trig(restart + 25.0, 100.0, mark_a, mark_b);
    if (mark_a != base + 3)
      fail($sformatf("bench: first-edge trigger marked %0d, planned %0d", mark_a, base + 3));
    if (!pairs())
      fail("bench: the trigger at the first edge after reset did not pair");
    drops += decision_drop_events;
    read_reg(REG_STATUS, data);
    if ((data & (RUNNING | HELD | STICKY_BITS)) != 0)
      fail($sformatf("start at index -1 after the ADC A reset: STATUS 0x%08h, expected no train and no abort", data));
    read_reg(REG_TRIGGER_DROPS, data);
    if (data !== {16'(starts), 16'(drops)})
      fail($sformatf("start at index -1 after the ADC A reset: TRIGGER_DROPS 0x%08h, expected 0x%08h",
                     data, {16'(starts), 16'(drops)}));
    write_reg(REG_OFFSET, 0);
    write_reg(REG_SLOT_PHASE, 0);
  endtask

  // Restarts the stopped ADC A; a trigger at its first ordinary edge starts a train at index 0
  task automatic first_edge_train(output int start_a, output int start_b);
    int base;
    int mark_a;
    int mark_b;
    realtime restart;
    write_reg(REG_OFFSET, 3);
    write_reg(REG_SLOT_PHASE, 0);
    #(1000.0);
    restart = $realtime;
    base = adc_a.edges + 2;
    adc_a.running = 1'b1;
    pulse_trig(restart + 25.0, 100.0, mark_a, mark_b);
    if (mark_a != base + 3)
      fail($sformatf("bench: first-edge trigger marked %0d, planned %0d", mark_a, base + 3));
    if (!pairs())
      fail("the trigger at the first edge after reset did not pair");
    check_marks(mark_a, mark_b);
    if (((mark_a + delta[0]) & 3) != 3)
      fail($sformatf("mark A after reset is %0d mod 4, expected 3 (index 0 at the first edge after release)",
                     (mark_a + delta[0]) & 3));
    start_a = start_for(0, mark_a);
    start_b = start_for(1, mark_b);
    if (start_a != base)
      fail($sformatf("bench: first-edge train starts at %0d, planned %0d", start_a, base));
    expect_train(next_train(start_a, start_b, 1'b0));
    drain();
    write_reg(REG_OFFSET, 0);
  endtask

  // After an ADC reset the first trigger pairs whatever the other side's count, and so do later ones
  task automatic pair_after_reset(input int adc);
    int start_a;
    int start_b;
    int mark_a;
    int mark_b;
    logic [31:0] data;
    string side = adc == 0 ? "A" : "B";
    while (count[1 - adc] == 0) begin
      glitch(1 - adc, mark_a, mark_b);
      if ((adc == 0 ? mark_a : mark_b) >= 0 || (adc == 0 ? mark_b : mark_a) < 0)
        fail("bench: a one-sided glitch was not seen by that side alone");
      lone_drop();
    end
    note($sformatf("ADC %s reset with event counts %0d and %0d", side, count[0], count[1]));
    write_reg(REG_SOFT_RESET, adc == 0 ? 32'h1 : 32'h2);
    adc_reset(adc);
    single_train($realtime + 300.0, start_a, start_b);
    read_reg(REG_TRIGGER_DROPS, data);
    if (data !== {16'(starts), 16'(drops)})
      fail($sformatf({"first trigger after the ADC %s reset did not pair and start: ",
                      "TRIGGER_DROPS 0x%08h, expected 0x%08h"}, side, data, {16'(starts), 16'(drops)}));
    drain();
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    check_counters();
  endtask

  // A trigger soon after an ADC reset, whose start lies before that side's first new sample, is dropped.
  // The other side's count is brought to 0 first, so that the trigger would pair even with the alignment
  // left at 0 and only the start rule can drop it.
  task automatic early_start_drop(input int adc);
    int mark_a;
    int mark_b;
    longint words;
    logic [31:0] data;
    string side = adc == 0 ? "A" : "B";
    clear_count(1 - adc);
    write_reg(REG_OFFSET, MAX_OFFSET);
    clear_status();
    words = monitor.words_seen;
    write_reg(REG_SOFT_RESET, adc == 0 ? 32'h1 : 32'h2);
    adc_reset(adc);
    fire(clear_time($realtime + 100.0), 100.0, mark_a, mark_b);
    if (!pairs())
      fail("bench: the trigger after the ADC reset did not pair");
    drops += decision_drop_events;
    read_reg(REG_STATUS, data);
    if ((data & (RUNNING | HELD | STICKY_BITS)) != 0)
      fail($sformatf({"start before the first sample since the ADC %s reset: ",
                      "STATUS 0x%08h, expected no train and no abort"}, side, data));
    read_reg(REG_TRIGGER_DROPS, data);
    if (data !== {16'(starts), 16'(drops)})
      fail($sformatf("start before the first sample since the ADC %s reset: TRIGGER_DROPS 0x%08h, expected 0x%08h",
                     side, data, {16'(starts), 16'(drops)}));
    if (monitor.words_seen != words)
      fail($sformatf("start before the first sample since the ADC %s reset: %0d output words, expected none",
                     side, monitor.words_seen - words));
    write_reg(REG_OFFSET, 0);
  endtask

  // Core resets during buffer sends. The buffer being sent must go out whole and the next train must take
  // the other bank, which shows only when an output reset makes the first buffer go out again from its start.
  task automatic core_reset_during_send();
    int start_a;
    int start_b;
    realtime sent_at;
    realtime send_delay;
    realtime due;
    int cuts = monitor.abandoned;
    int checked = trains_checked;
    int mismatches = word_mismatches;

    // Reset halfway through a send, then a train
    single_train($realtime + 300.0, start_a, start_b);
    wait_send_start(sent_at);
    send_delay = sent_at - train_end(start_a, start_b);
    write_reg(REG_SOFT_RESET, 32'h4);
    core_reset();
    if (monitor.count == 0)
      fail("bench: the core reset did not come during the send");
    single_train($realtime + 300.0, start_a, start_b);

    // Reset early in that train's send, a train at once, and an output reset while the send still runs
    due = train_end(start_a, start_b) + send_delay;
    if (due - 3650.0 < $realtime)
      fail("bench: no time left to place the core reset early in the send");
    else
      #(due - 3650.0 - $realtime);
    fork
      begin
        write_reg(REG_SOFT_RESET, 32'h4);
        monitor.allow_cut = 1'b1;
        write_reg(REG_SOFT_RESET, 32'h8);
        monitor.allow_cut = 1'b0;
      end
      begin
        @(negedge ring_frame);
        if (monitor.count == 0)
          fail("bench: the second core reset did not come during the send");
        #(700.0);
        core_reset();
        quick_train($realtime, start_a, start_b);
      end
    join
    drain();
    if (monitor.abandoned != cuts + 1)
      fail($sformatf("bench: the output reset cut %0d sends, planned 1", monitor.abandoned - cuts));
    if (word_mismatches != mismatches || trains_checked != checked + 3)
      fail($sformatf("core resets during sends: %0d trains of 3 came out, %0d words differ from the model",
                     trains_checked - checked, word_mismatches - mismatches));
    check_counters();
  endtask

  // Core reset while no buffer is being sent, once after one train and once after two, so that it follows
  // a send from each bank. Neither bank may go out again, so nothing comes out before the next train,
  // which must come out whole.
  task automatic idle_core_reset();
    int     start_a;
    int     start_b;
    longint words;
    for (int i = 0; i < 2; i++) begin
      repeat (i + 1) begin
        single_train($realtime + 300.0, start_a, start_b);
        drain();
      end
      #(2000.0);
      if (monitor.count != 0 || expected.size() != 0)
        fail("bench: the output is not idle before the core reset");
      words = monitor.words_seen;
      write_reg(REG_SOFT_RESET, 32'h4);
      core_reset();
      #(12000.0);
      if (monitor.words_seen != words)
        fail($sformatf("core reset with the output idle: %0d output words followed, expected none",
                       monitor.words_seen - words));
    end
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    check_counters();
  endtask

  // Tests

  task automatic test_normal();
    int start_a;
    int start_b;
    power_on(200.0, 1.0);
    write_reg(REG_OFFSET, 12);
    write_reg(REG_SLOT_PHASE, 32'h9);
    single_train($realtime + 100.0, start_a, start_b);
    check_status(RUNNING, STICKY_BITS | RUNNING | HELD | STALE);
    drain();
    check_counters();
    check_status(32'h0, STICKY_BITS | RUNNING | HELD | STALE);
  endtask

  task automatic test_workload();
    int start_a;
    int start_b;
    int trains = 6;
    real cycles_per_bunch;
    power_on(200.0, 1.0);
    beam_noise = 2.0;
    beam_spread = 0.3;
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    chain_start(start_a, start_b);
    for (int i = 1; i < trains; i++)
      contiguous_train(1'b1, 100.0, start_a, start_b);
    drain();
    check_counters();
    if (output_cycles.size() < trains + 1) begin
      fail("workload trains missing");
      return;
    end
    cycles_per_bunch = real'(output_cycles[trains] - output_cycles[1]) / real'(BUNCHES * (trains - 1));
    $display("FIGURE bunch_cycles %0.1f", cycles_per_bunch);
    if (cycles_per_bunch > 12.5)
      fail($sformatf("sustained rate %0.3f core cycles a bunch, over 12.5", cycles_per_bunch));
  endtask

  task automatic test_pilot();
    int start_a;
    int start_b;
    power_on(200.0, 0.5);
    beam_every = 24;
    beam_spread = 0.1;
    write_control(1'b1, 1'b1, 0);
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    chain_start(start_a, start_b);
    beam_phase = '{start_a & 3, start_b & 3};
    contiguous_train(1'b0, 100.0, start_a, start_b);
    write_control(1'b1, 1'b0, 0);
    beam_every = 1;
    contiguous_train(1'b0, 100.0, start_a, start_b);
    drain();
    check_lms_skips();
    check_taps(0, '{4, 9, 17, taps / 2 - 2, taps - 1});
    check_counters();
  endtask

  task automatic test_lms_edges();
    int start_a;
    int start_b;
    real size [$];
    int slots [$];
    int spacing;
    int last_fit;
    power_on(200.0, 0.7);
    spacing = 3 * lanes + 1;
    last_fit = BUNCHES - 1 - 3 * lanes;
    write_reg(REG_LMS_STEP, 13);
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    write_control(1'b1, 1'b1, 0);

    // Updates at the minimum spacing and after a gap, one a slot short of it, and the last one that fits,
    // written back in the empty slot 255
    size = {};
    repeat (5) size = {size, 9000.0, 8500.0, 9500.0, 8800.0};
    pattern_train('{0, spacing, 2 * spacing + 6, 3 * spacing + 5, last_fit}, size, start_a, start_b);
    drain();
    check_skips_added(4 * 1, "one slot short of the spacing");

    // Windows that run past the train, with no update pending
    size = {};
    repeat (3) size = {size, 8000.0, 9000.0, 8600.0, 9400.0};
    pattern_train('{100, last_fit + 1, BUNCHES - 1}, size, start_a, start_b);
    drain();
    check_skips_added(4 * 2, "windows past the train");

    // An update whose write-back finds no empty slot before the end, behind bunches that all add to the line
    size = {};
    slots = '{last_fit + 1 - 3 * lanes};
    for (int n = last_fit + 1; n < BUNCHES; n++)
      slots.push_back(n);
    repeat (slots.size()) size = {size, 8800.0, 9200.0, 8400.0, 9100.0};
    pattern_train(slots, size, start_a, start_b);
    drain();
    check_skips_added(4 * slots.size(), "an update left without a write-back slot");

    write_control(1'b1, 1'b0, 0);
    pattern_window(0, 0, 0, 0);
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    check_lms_skips();
    check_taps(0, '{0, 5, 11, 19, taps / 2 + 2, taps - 1});
    check_counters();
  endtask

  task automatic test_ring();
    int start_a;
    int start_b;
    logic [31:0] data;
    power_on(200.0, 1.0);

    // Field widths and read-only registers
    write_reg(REG_OFFSET, 32'hFFFF_FFFF);
    check_reg(REG_OFFSET, 32'hFF);
    write_reg(REG_SLOT_PHASE, 32'hFFFF_FFFF);
    check_reg(REG_SLOT_PHASE, 32'hF);
    write_reg(REG_LMS_STEP, 32'hFFFF_FFFF);
    check_reg(REG_LMS_STEP, 32'h3F);
    write_reg(REG_LMS_THRESHOLD, 32'hFFFF_FFFF);
    check_reg(REG_LMS_THRESHOLD, 32'hFFFF);
    write_reg(REG_POSITION_THRESHOLD, 32'hFFFF_FFFF);
    check_reg(REG_POSITION_THRESHOLD, 32'h1_FFFF);
    write_reg(REG_MF_WEIGHT + 3, 32'hFFFF_8001);
    check_reg(REG_MF_WEIGHT + 3, 32'h8001);
    write_reg(REG_CONTROL, 32'hFFFF_FFE1);
    check_reg(REG_CONTROL, 32'h1);
    write_reg(REG_ID, 32'h0);
    check_reg(REG_ID, ID_BASE + lanes);
    write_reg(REG_TRIGGER_DROPS, 32'hFFFF_FFFF);
    check_reg(REG_TRIGGER_DROPS, 32'h0);
    write_reg(REG_LMS_SKIPS, 32'hFFFF_FFFF);
    check_reg(REG_LMS_SKIPS, 32'h0);
    check_reg(REG_SOFT_RESET, 32'h0);

    // Unmapped addresses and taps beyond the engine
    write_reg(15'h0013, 32'h1234_5678);
    check_reg(15'h0013, 32'h0);
    check_reg(15'h0FFF, 32'h0);
    check_reg(15'h7FFF, 32'h0);
    ring.write(tap_address(1, 0, taps + 2), 32'h0000_1234);
    check_reg(tap_address(1, 0, taps + 2), 32'h0);
    check_reg(tap_address(2, 0, 95), 32'h0);
    ring.write(tap_address(3, 5, 3), 32'h0000_4321);
    check_reg(tap_address(3, 5, 3), 32'h0);
    write_tap(2, 3, 10, 16'h9234);
    check_reg(tap_address(2, 3, 10), 32'h0000_9234);
    configure(1'b0);
    write_reg(REG_OFFSET, 0);
    write_reg(REG_SLOT_PHASE, 0);
    wait_fresh();

    // Tap accesses while trains run back to back
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    chain_start(start_a, start_b);
    contiguous_train(1'b0, 100.0, start_a, start_b);
    check_tap(1, 0, 17);
    contiguous_train(1'b0, 100.0, start_a, start_b);
    write_tap(0, 3, 40, -1234);
    write_tap(3, 3, 41, 4321);
    contiguous_train(1'b0, 100.0, start_a, start_b);
    check_tap(0, 3, 40);
    contiguous_train(1'b0, 100.0, start_a, start_b);
    read_reg(REG_STATUS, data);
    if ((data & RUNNING) == 0)
      fail("STATUS does not show the running train");
    drain();
    check_tap(3, 3, 41);
    check_counters();
    if (ring.not_done > 0)
      fail($sformatf("%0d ring responses were not done", ring.not_done));

    reset_after_frames();
    reset_after_frames();
    capture_mode_access();
  endtask

  // rst_n after an odd number of frames since the last reset, the last of them a write. Twice in a row
  // this leaves the handshake toggle of the ring at each level once, counted from power-on. After the
  // release the ring must hold no response and take no command until the next frame, so the first frame
  // comes back not done and the written registers read 0.
  task automatic reset_after_frames();
    logic [31:0] data;
    bit done;
    write_reg(REG_OFFSET, 32'h5A);
    if (ring.frames_since_reset % 2 == 0)
      write_reg(REG_LMS_STEP, 32'h15);
    #(2000.0);
    rst_n = 1'b0;
    #(200.0);
    release_reset();
    forget_registers();

    // Long enough for a command to cross to the core and its response to come back
    #(3000.0);
    ring.access(1'b0, REG_OFFSET, 32'h0, data, done);
    if (done || data !== 32'h0)
      fail($sformatf("first frame after rst_n: response done %b data 0x%08h, expected nothing", done, data));
    check_reg(REG_OFFSET, 32'h0);
    check_reg(REG_LMS_STEP, 32'h0);
  endtask

  // Capture mode, test_mode high with scan_en low. Every domain then runs from the core_clk pad and is in
  // reset only while rst_n is low, so ring commands, tap accesses and the c tables work as in function.
  // The switch is made while core_clk is low, which gives no clock tree an extra rising edge. out_data
  // then carries the scan chain outputs and is not checked.
  task automatic capture_mode_access();
    @(negedge core_clk);
    checking_output = 1'b0;
    test_mode = 1'b1;
    ring.on_test_clock = 1'b1;
    ring.gap = 256;
    check_reg(REG_ID, ID_BASE + lanes);
    write_reg(REG_LMS_STEP, 32'h2A);
    check_reg(REG_LMS_STEP, 32'h2A);
    write_tap(2, 1, 13, -1234);
    check_tap(2, 1, 13);
    wait_fresh();
    if (ring.not_done > 0)
      fail($sformatf("capture mode: %0d ring responses were not done", ring.not_done));
  endtask

  task automatic test_resets();
    int start_a;
    int start_b;
    int mark_a;
    int mark_b;
    logic [31:0] response_data;
    bit response_done;
    power_on(200.0, 1.0);

    // Output reset while a train is sent; the buffer goes out again in full
    single_train($realtime + 300.0, start_a, start_b);
    wait_output_started();
    monitor.allow_cut = 1'b1;
    write_reg(REG_SOFT_RESET, 32'h8);
    monitor.allow_cut = 1'b0;
    drain();
    if (monitor.abandoned != 1)
      fail($sformatf("output reset cut %0d trains, expected 1", monitor.abandoned));
    check_reg(REG_SOFT_RESET, 32'h0);

    // Core reset mid-train: the train is lost without output or status
    single_train($realtime + 300.0, start_a, start_b);
    write_reg(REG_SOFT_RESET, 32'h4);
    lose_train(1'b1);
    core_reset();
    #(30000.0);
    check_status(32'h0, STICKY_BITS | RUNNING | HELD);
    check_counters();
    idle_core_reset();

    // ADC A reset mid-train aborts it
    single_train($realtime + 300.0, start_a, start_b);
    expected[$].may_abort = 1'b1;
    expected[$].must_abort = 1'b1;
    write_reg(REG_SOFT_RESET, 32'h1);
    adc_reset(0);
    drain();
    check_status(ABORTED, STICKY_BITS);
    clear_status();
    check_status(32'h0, STICKY_BITS);
    single_train($realtime + 300.0, start_a, start_b);
    drain();

    // ADC B reset mid-train
    single_train($realtime + 300.0, start_a, start_b);
    expected[$].may_abort = 1'b1;
    expected[$].must_abort = 1'b1;
    write_reg(REG_SOFT_RESET, 32'h2);
    adc_reset(1);
    drain();
    check_status(ABORTED, STICKY_BITS);
    clear_status();
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    check_counters();

    // Pairing after each ADC reset, a start before the first new sample, and core resets during sends
    pair_after_reset(0);
    pair_after_reset(1);
    early_start_drop(1);
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    check_counters();
    core_reset_during_send();

    // ADC A reset with its clock stopped; a trigger at the first edge after release, starting one sample
    // before index 0 and then at index 0
    clear_status();
    clear_count(1);
    adc_a.stop();
    #(200.0);
    write_reg(REG_SOFT_RESET, 32'h1);
    adc_reset(0);
    first_edge_drop();
    clear_count(1);
    adc_a.stop();
    #(200.0);
    write_reg(REG_SOFT_RESET, 32'h1);
    adc_reset(0);
    first_edge_train(start_a, start_b);
    check_counters();

    // rst_n mid-train; a frame during reset is not taken and ring_out stays low
    single_train($realtime + 300.0, start_a, start_b);
    #(4000.0);
    monitor.allow_cut = 1'b1;
    adc_a.stop();
    adc_b.stop();
    rst_n = 1'b0;
    lose_train(1'b1);

    // This moment falls on a ring_clk edge, where the next frame would sample ring_out before the reset acts
    #(20.0);
    ring.forget();
    ring.write(REG_OFFSET, 32'h44);
    ring.forget();
    ring.access(1'b0, REG_ID, 32'h0, response_data, response_done);
    if (response_done !== 1'b0 || response_data !== 32'h0)
      fail("the ring answered during rst_n");
    release_reset();
    forget_registers();
    monitor.allow_cut = 1'b0;
    @(negedge ring_clk);
    write_reg(REG_OFFSET, 32'h3);
    check_reg(REG_OFFSET, 32'h3);
    check_counters();
    check_reset_values();
    configure(1'b0);
    wait_fresh();
    adc_b.running = 1'b1;
    first_edge_train(start_a, start_b);
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    check_counters();
  endtask

  task automatic test_reset_min();
    int start_a;
    int start_b;
    power_on(100.0, 1.0);

    // All four soft resets together, mid-train
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    single_train($realtime + 300.0, start_a, start_b);
    write_reg(REG_SOFT_RESET, 32'hF);
    lose_train(1'b1);
    adc_reset(0);
    adc_reset(1);
    #(30000.0);
    check_status(32'h0, STICKY_BITS | RUNNING | HELD);
    check_counters();

    // rst_n of minimum length while the soft pulses run
    ring.gap = 0;
    ring.write(REG_SOFT_RESET, 32'hF);
    ring.gap = 16;
    #(150.0);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    ring.forget();
    forget_registers();
    #(2000.0);
    check_reg(REG_SOFT_RESET, 32'h0);
    configure(1'b0);
    wait_fresh();

    // ADC resets at eight phases against the pointer crossing, moved by skewing the ring clock
    for (int i = 0; i < 8; i++) begin
      int adc = i % 2;
      ring.skew(2.5 * i + 0.7);
      single_train($realtime + 300.0, start_a, start_b);
      expected[$].may_abort = 1'b1;
      expected[$].must_abort = 1'b1;
      write_reg(REG_SOFT_RESET, adc == 0 ? 32'h1 : 32'h2);
      adc_reset(adc);
      #(1000.0);
    end
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    check_counters();
    clear_status();

    // rst_n in each cycle of a ring command's trip to the core and back
    for (int i = 0; i < 12; i++) begin
      real delay = i < 8 ? 5.0 * i : 100.0 * (i - 7);
      ring.gap = 0;
      ring.write(REG_OFFSET, 32'h10 + i);
      ring.gap = 16;
      #(delay);
      rst_n = 1'b0;
      #(100.0);
      release_reset();
      forget_registers();
      @(negedge ring_clk);
      write_reg(REG_OFFSET, 32'h20 + i);
      check_reg(REG_OFFSET, 32'h20 + i);
    end
  endtask

  task automatic test_trigger();
    int start_a;
    int start_b;
    int mark_a;
    int mark_b;
    realtime when;
    b_phase = 17.9;
    power_on(200.0, 1.0);
    write_reg(REG_OFFSET, 8);

    // Trigger edge swept across one ADC A period
    single_train($realtime + 300.0, start_a, start_b);
    for (int i = 0; i < 8; i++) begin
      int k = start_a + 1100 + 8;
      when = rise_time(0, k) + 1.25 + 2.5 * i;
      while (when < $realtime + 100.0) begin
        k += 10;
        when = rise_time(0, k) + 1.25 + 2.5 * i;
      end
      single_train(when, start_a, start_b);
    end
    drain();

    // Glitches: one seen by A alone is dropped and moves the alignment; one seen by neither is nothing
    glitch(0, mark_a, mark_b);
    if (mark_a < 0 || mark_b >= 0)
      fail("bench: an A-only glitch was not seen by A alone");
    lone_drop();
    begin
      int k = mark_for(0, $realtime + 300.0) - 3;
      realtime t = rise_time(0, k) + 8.0;
      for (int i = 0; i < 6; i++) begin
        int j = mark_for(1, t) - 3;
        if (rise_time(1, j) - t > 4.0 && t - rise_time(1, j - 1) > 2.0)
          break;
        t += 1.5;
      end
      pulse_trig(t, 2.0, mark_a, mark_b);
      if (mark_a >= 0 || mark_b >= 0)
        fail("bench: a short glitch between edges was seen");
    end
    #(1000.0);
    check_counters();
    single_train($realtime + 300.0, start_a, start_b);
    drain();

    // Back to back with B lagging A by most of a period
    write_reg(REG_OFFSET, 0);
    chain_start(start_a, start_b);
    contiguous_train(1'b1, 100.0, start_a, start_b);
    contiguous_train(1'b0, 100.0, start_a, start_b);

    // Spacing limit: one sample under is dropped, and a third trigger behind a held one too
    begin
      int target_a = last_start[0] + 4 * BUNCHES;
      int target_b = last_start[1] + 4 * BUNCHES;
      if (!plan_marks(target_a - 1, target_a - 1, target_b, target_b + 1, when))
        if (!plan_marks(target_a, target_a + 1, target_b - 1, target_b - 1, when))
          fail("bench: no trigger time one sample under the limit");
      fire(when, 100.0, mark_a, mark_b);
      if (!pairs())
        fail("bench: the under-limit trigger did not pair");
      drops += decision_drop_events;
    end
    drain();
    check_counters();
    chain_start(start_a, start_b);
    contiguous_train(1'b0, 100.0, start_a, start_b);
    #(300.0);
    fire(clear_time($realtime + 100.0), 100.0, mark_a, mark_b);
    if (!pairs())
      fail("bench: the third trigger did not pair");
    drops += decision_drop_events;
    drain();
    check_counters();

    // Offset 250 with the largest rounding, and a register value above 250
    for (int i = 0; i < 2; i++) begin
      realtime t = clear_time($realtime + 20000.0);
      int mark = mark_for(0, t);
      int rounding = i == 0 ? 3 : 0;
      int phase_a = (mark + delta[0] - MAX_OFFSET - rounding) & 3;
      int phase_b = (mark_for(1, t) + delta[1] - MAX_OFFSET) & 3;
      write_reg(REG_OFFSET, i == 0 ? MAX_OFFSET : 255);
      write_reg(REG_SLOT_PHASE, 4 * phase_b + phase_a);
      single_train(t, start_a, start_b);
      if (start_a != mark - MAX_OFFSET - rounding)
        fail($sformatf("bench: offset train starts at %0d, planned %0d", start_a, mark - MAX_OFFSET - rounding));
      drain();
    end
    check_counters();

    // Weight write just before a trigger at offset 250. The train must start at once with the new weight
    // and its c, and keep its oldest samples.
    ring.gap = 0;
    write_reg(REG_MF_WEIGHT + 2, 32'(unsigned'(shortint'(int'(weights_live[2]) * 7 / 8))));
    ring.gap = 16;
    fire(clear_time($realtime + 150.0), 100.0, mark_a, mark_b);
    if (!pairs())
      fail("bench: the trigger behind a weight write did not pair");
    start_a = start_for(0, mark_a);
    start_b = start_for(1, mark_b);
    expect_train(next_train(start_a, start_b, 1'b0));
    drain();
    check_counters();
    write_reg(REG_OFFSET, 0);
  endtask

  task automatic test_faults();
    int start_a;
    int start_b;
    power_on(200.0, 1.0);
    single_train($realtime + 300.0, start_a, start_b);
    drain();

    // Forced overrun: ADC A runs at 100 MHz until the reader is overtaken
    quick_train($realtime + 300.0, start_a, start_b);
    expected[$].may_abort = 1'b1;
    expected[$].must_abort = 1'b1;
    #(1000.0);
    adc_a.period = 10.0;
    drain();
    adc_a.period = 20.0;
    check_status(ABORTED | OVERRUN_A, STICKY_BITS);
    clear_status();
    check_status(32'h0, STICKY_BITS);
    single_train($realtime + 300.0, start_a, start_b);
    drain();

    // ADC B clock stopped mid-train: the watchdog aborts it
    quick_train($realtime + 300.0, start_a, start_b);
    expected[$].may_abort = 1'b1;
    expected[$].must_abort = 1'b1;
    #(5000.0);
    adc_b.stop();
    #(3000.0);
    adc_b.running = 1'b1;
    drain();
    check_status(ABORTED | WATCHDOG_B, STICKY_BITS);
    clear_status();
    single_train($realtime + 300.0, start_a, start_b);
    drain();

    // A held train is dropped when the running one aborts
    chain_start(start_a, start_b);
    expected[$].may_abort = 1'b1;
    expected[$].must_abort = 1'b1;
    contiguous_train(1'b0, 60.0, start_a, start_b);
    adc_a.stop();
    lose_train(1'b0);
    drops++;
    #(2000.0);
    adc_a.running = 1'b1;
    drain();
    check_status(ABORTED | WATCHDOG_A, STICKY_BITS);
    clear_status();
    check_counters();

    // ADC B reset mid-train
    quick_train($realtime + 300.0, start_a, start_b);
    expected[$].may_abort = 1'b1;
    expected[$].must_abort = 1'b1;
    #(3000.0);
    write_reg(REG_SOFT_RESET, 32'h2);
    adc_reset(1);
    drain();
    check_status(ABORTED, STICKY_BITS);
    clear_status();
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    check_counters();
  endtask

  task automatic test_config();
    int start_a;
    int start_b;
    shortint weights [WEIGHTS];
    real size [$];
    int slots [$];
    power_on(200.0, 1.0);
    load_taps(2, 0.0);
    write_reg(REG_POSITION_THRESHOLD, 3000);
    wait_fresh();

    // New weights between trains
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    channel.weights(weights);
    foreach (weights[i])
      weights[i] = shortint'((int'(weights[i]) * 3) / 4);
    write_weights(weights);
    wait_fresh();

    // Weights and tap set written during a train take effect at the next. An offset of 120 keeps the
    // engines busy through the train, so the tap read and the c job get only the spare cycle of a long slot.
    write_reg(REG_OFFSET, 120);
    quick_train($realtime + 300.0, start_a, start_b);
    check_tap(0, 0, 17);
    channel.weights(weights);
    write_weights(weights);
    write_control(1'b1, 1'b0, 2);
    drain();
    write_reg(REG_OFFSET, 0);
    wait_fresh();
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    write_control(1'b1, 1'b0, 0);

    // Position corner cases, bunch by bunch
    write_reg(REG_POSITION_THRESHOLD, 150);
    beam_noise = 0.5;
    for (int n = 0; n < BUNCHES; n++) begin
      case (n % 8)
        0: size = {size, 9000.0, 6000.0, 7000.0, 8000.0};
        1: continue;
        2: size = {size, 6000.0, -5000.0, -4000.0, 4500.0};
        3: size = {size, 4000.0, -4000.0, -3000.0, 3000.0};
        4: size = {size, 40000.0, 40000.0, 40000.0, 40000.0};
        5: size = {size, -45000.0, -45000.0, -45000.0, -45000.0};
        6: size = {size, 150.0, 60.0, 100.0, 70.0};
        7: size = {size, -3000.0, -2000.0, 2500.0, 3500.0};
      endcase
      slots.push_back(n);
    end
    pattern_train(slots, size, start_a, start_b);
    drain();
    pattern_window(0, 0, 0, 0);
    check_counters();

    // Back to back across a tap set change: the engines start the new set with a cleared line, and the
    // train after it, on the same set, carries the line again
    chain_start(start_a, start_b);
    write_control(1'b1, 1'b0, 2);
    contiguous_train(1'b0, 100.0, start_a, start_b);
    contiguous_train(1'b0, 100.0, start_a, start_b);
    drain();
    write_control(1'b1, 1'b0, 0);
    check_counters();

    weight_write_sweep();
    check_counters();
  endtask

  // Weight write swept across a train start
  // With ADC B at exactly 20 ns every clock repeats each 1600 ns, so a frame that ends a given time after
  // a trigger placed at a fixed phase of that period always reaches the register file in the same core
  // cycle relative to the train start. A TRIGGER_DROPS read in that place finds the cycle, because it
  // returns the old count of started trains up to the start cycle and the new count after it. A weight
  // write then applies to the train only if it comes at least one cycle before that start cycle.
  localparam real CLOCK_REPEAT = 1600.0;
  localparam int  RACE_WEIGHT = 1;

  realtime race_base = 0.0;
  real     race_phase = 0.0;

  // Moves the ring clock so that one of its falling edges comes at the given time
  task automatic align_ring(input realtime fall);
    real move;
    @(negedge ring_clk);
    move = fall - ($realtime + ring.period);
    move -= ring.period * $floor(move / ring.period);
    ring.skew(move);
  endtask

  // Trigger at the race phase of the next free period, with a ring frame taken a delay after it. The frame
  // reads TRIGGER_DROPS and returns its count of started trains, or writes the race weight, which the
  // expected train gets only where it applies.
  task automatic start_race(input real delay, input bit write, input logic [31:0] value, input bit applies,
                            output int started);
    realtime     when;
    realtime     frame_start;
    logic [31:0] data = '1;
    int          mark_a;
    int          mark_b;
    int          start_a;
    int          start_b;
    race_base += CLOCK_REPEAT * $ceil(22000.0 / CLOCK_REPEAT);
    when = race_base + race_phase;
    frame_start = when + delay - 48.5 * ring.period;
    wait_until(frame_start - 3.0 * ring.period);
    align_ring(frame_start);
    wait_until(frame_start - 1.0);
    fork
      if (write)
        ring.write(REG_MF_WEIGHT + RACE_WEIGHT, value);
      else
        read_reg(REG_TRIGGER_DROPS, data);
      begin
        fire(when, 100.0, mark_a, mark_b);
        if (!pairs())
          fail("bench: a race trigger did not pair");
        start_a = start_for(0, mark_a);
        start_b = start_for(1, mark_b);
        if (write && applies)
          apply_reg(REG_MF_WEIGHT + RACE_WEIGHT, value);
        expect_train(next_train(start_a, start_b, 1'b0));
        if (write && !applies)
          apply_reg(REG_MF_WEIGHT + RACE_WEIGHT, value);
      end
    join
    started = data[31:16];
  endtask

  task automatic weight_write_sweep();
    int      started;
    int      counted;
    real     first_new = -1.0;
    real     last_old = -1.0;
    real     delay;
    shortint original = weights_live[RACE_WEIGHT];

    // Clocks that repeat, and a trigger phase clear of both ADC edges
    adc_b.period = 20.0;
    #(1000.0);
    race_base = CLOCK_REPEAT * $ceil(($realtime + 2000.0) / CLOCK_REPEAT);
    race_phase = clear_time(race_base + 300.0) - race_base;

    // Frames are taken mid-way between rising core_clk edges, 4 cycles apart until the read sees the start,
    // then one cycle apart from the last read that did not
    for (int step = 0; step < 16 && first_new < 0.0; step++) begin
      delay = 6.4 * (4 * step + 1) - (race_phase - 6.4 * $floor(race_phase / 6.4));
      counted = starts;
      start_race(delay, 1'b0, 32'h0, 1'b0, started);
      if (started == counted + 1)
        first_new = delay;
      else if (started == counted)
        last_old = delay;
      else
        fail($sformatf("TRIGGER_DROPS read at a train start gives %0d started trains, expected %0d or %0d",
                       started, counted, counted + 1));
    end
    if (first_new < 0.0 || last_old < 0.0) begin
      fail("bench: no TRIGGER_DROPS read on either side of the train start");
      return;
    end
    for (delay = last_old + 6.4; delay < first_new - 1.0; delay += 6.4) begin
      counted = starts;
      start_race(delay, 1'b0, 32'h0, 1'b0, started);
      if (started == counted + 1) begin
        first_new = delay;
        break;
      end
    end
    note($sformatf("trains started read as new from a frame taken %0.1f ns after the trigger", first_new));

    // Writes from three cycles before the first new read to two after it. Only the first two are
    // earlier than the start cycle.
    for (int cycle = -3; cycle <= 2; cycle++) begin
      shortint weight = weights_live[RACE_WEIGHT] == original ? shortint'((int'(original) * 3) / 4) : original;
      start_race(first_new + 6.4 * cycle, 1'b1, 32'(unsigned'(weight)), cycle <= -2, started);
      note($sformatf("weight write %0d cycles from the first new read, expected in train %0d", cycle,
                     cycle <= -2 ? trains_expected - 1 : trains_expected));
    end
    drain();
  endtask

  // Directed cases for pairing, start latency and writes during trains

  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Waits for the falling ring edge at which a frame must start to be taken by a given time, at most
  // one ring period early
  task automatic wait_frame_slot(input realtime latest, output realtime taken);
    realtime frame_start = ring.frame_start_by(latest);
    if (frame_start < $realtime + 1.0) begin
      fail($sformatf("bench: no frame can be taken by %0.1f ns any more", latest));
      taken = ring.taken_time(ring.last_fall + ring.period);
      return;
    end
    wait_until(frame_start - 1.0);
    taken = ring.taken_time(frame_start);
  endtask

  // TRIGGER_DROPS against the bench's count, which then follows the chip so that one miss is reported once
  task automatic check_counters_after(input string what);
    logic [31:0] data;
    read_reg(REG_TRIGGER_DROPS, data);
    if (data !== {16'(starts), 16'(drops)}) begin
      fail($sformatf("%s: TRIGGER_DROPS 0x%08h (%0d starts, %0d drops), expected 0x%08h (%0d starts, %0d drops)",
                     what, data, data[31:16], data[15:0], {16'(starts), 16'(drops)}, starts, drops));
      starts = data[31:16];
      drops = data[15:0];
    end
  endtask

  // Sticky STATUS bits after a train that must not abort. They are cleared again, so that the next case starts clean.
  task automatic check_no_abort(input string what);
    logic [31:0] data;
    read_reg(REG_STATUS, data);
    if ((data & STICKY_BITS) != 0) begin
      fail($sformatf("%s: STATUS 0x%08h, sticky bits 0x%03h set (abort %b, overrun A %b, overrun B %b)",
                     what, data, data & STICKY_BITS, data[0], data[1], data[2]));
      clear_status();
    end
  endtask

  task automatic check_taps_fast(input int set, input int taps [$]);
    real saved = ring.period;
    ring.period = load_period;
    check_taps(set, taps);
    ring.period = saved;
  endtask

  // Train from an idle start that must pair at once, with TRIGGER_DROPS read before the train comes out
  task automatic paired_train(input string what);
    int start_a;
    int start_b;
    single_train($realtime + 300.0, start_a, start_b);
    check_counters_after(what);
    drain();
  endtask

  // Trigger seen by ADC A alone while ADC B has no clock
  task automatic trigger_without_b(input string what);
    int mark_a;
    int mark_b;
    pulse_trig($realtime + 300.0, 100.0, mark_a, mark_b);
    if (mark_a < 0 || mark_b >= 0)
      fail($sformatf("bench: %s, marks %0d/%0d, planned A alone", what, mark_a, mark_b));
    lone_drop();
    check_counters_after(what);
  endtask

  task automatic pairing_after_resets();
    // ADC A reset alone between triggers
    paired_train("first train");
    write_reg(REG_SOFT_RESET, 32'h1);
    adc_reset(0);
    note($sformatf("ADC A reset alone, event counts now %0d and %0d", count[0], count[1]));
    #(1000.0);
    for (int i = 0; i < 3; i++)
      paired_train($sformatf("trigger %0d after the ADC A reset", i + 1));

    // ADC B clock stopped across one trigger
    adc_b.stop();
    #(200.0);
    trigger_without_b("trigger with the ADC B clock stopped");
    adc_b.running = 1'b1;
    #(2000.0);
    for (int i = 0; i < 3; i++)
      paired_train($sformatf("trigger %0d after the ADC B clock restarted", i + 1));
    check_no_abort("ADC B clock stop between trains");

    // rst_n with ADC B held in reset by its stopped clock, and an event from ADC A alone before B leaves reset
    adc_b.stop();
    #(200.0);
    rst_n = 1'b0;
    #(200.0);
    release_reset();
    forget_registers();
    @(negedge ring_clk);
    configure(1'b0);
    wait_fresh();
    trigger_without_b("trigger before ADC B left rst_n");
    adc_b.running = 1'b1;
    #(2000.0);
    for (int i = 0; i < 3; i++)
      paired_train($sformatf("trigger %0d after ADC B left rst_n", i + 1));
    check_no_abort("rst_n with the ADC B release late");
  endtask

  function automatic real core_phase_of(input realtime when);
    real since = when - core_period / 2.0;
    return since - core_period * $floor(since / core_period);
  endfunction

  // Offset 250 with both starts rounded down by 3, and one side's mark nearly a sample behind the other's.
  // The early side's clock is moved so that its edge comes a small gap after the late side's edge, and trig
  // rises inside that gap. The late side's edge is moved to a given phase against core_clk first. A squeeze
  // shortens the early side's four periods after its mark, so that its sample T + 3 comes sooner.
  task automatic late_mark_train(input int late, input real gap, input real core_phase, input real squeeze,
                                 inout realtime previous_mark, output real room, output logic [31:0] status);
    int      early = 1 - late;
    string   early_name = early ? "B" : "A";
    string   late_name = late ? "B" : "A";
    realtime late_edge;
    realtime early_edge;
    realtime when;
    real     move;
    int      k;
    int      marks [2];
    int      seen [2];
    int      starts_planned [2];
    real     lag;

    // Clocks move only between trains
    wait_until(previous_mark + 21000.0);

    // Late side's edge moved to the planned core phase
    k = mark_for(late, $realtime + 9000.0) - 3;
    move = core_phase - core_phase_of(rise_time(late, k));
    if (move < 0.0)
      move += core_period;
    if (late == 0)
      adc_a.shift(move);
    else
      adc_b.shift(move);
    late_edge = rise_time(late, k);

    // Early side's next edge moved to the gap after it
    early_edge = rise_time(early, mark_for(early, late_edge) - 3);
    move = gap - (early_edge - late_edge);
    if (move < 0.0)
      move += early == 0 ? adc_a.period : adc_b.period;
    if (early == 0)
      adc_a.shift(move);
    else
      adc_b.shift(move);
    early_edge = rise_time(early, mark_for(early, late_edge) - 3);
    if (early_edge - late_edge - gap > 0.01 || early_edge - late_edge - gap < -0.01)
      fail($sformatf("bench: %s edge %0.2f ns after the %s edge, planned %0.2f", early_name, early_edge - late_edge,
                     late_name, gap));

    // Slot phase for a rounding of 3 on both sides
    when = late_edge + gap / 2.0;
    for (int adc = 0; adc < 2; adc++)
      marks[adc] = mark_for(adc, when);
    write_reg(REG_SLOT_PHASE, 4 * ((marks[1] + delta[1] - MAX_OFFSET - 3) & 3)
                              + ((marks[0] + delta[0] - MAX_OFFSET - 3) & 3));

    // Time from the later mark to the completion of sample T + 3 on the early side, which overwrites its S
    lag = rise_time(late, marks[late]) - rise_time(early, marks[early]);
    room = rise_time(early, marks[early] + 3) - rise_time(late, marks[late]) - 3.0 * squeeze;
    if (early == 0) begin
      adc_a.squeeze_from = marks[early];
      adc_a.squeeze = squeeze;
    end else begin
      adc_b.squeeze_from = marks[early];
      adc_b.squeeze = squeeze;
    end

    fire(when, 100.0, seen[0], seen[1]);
    if (!pairs())
      fail("bench: a late-mark trigger did not pair");
    for (int adc = 0; adc < 2; adc++) begin
      starts_planned[adc] = start_for(adc, seen[adc]);
      if (starts_planned[adc] != seen[adc] - MAX_OFFSET - 3)
        fail($sformatf("bench: %s starts %0d samples before its mark, planned 253", adc ? "B" : "A",
                       seen[adc] - starts_planned[adc]));
    end
    expect_train(next_train(starts_planned[0], starts_planned[1], 1'b0));
    expected[$].may_abort = squeeze > 0.0;
    note($sformatf("%s marks %0.2f ns after %s, trig taken by %s at core phase %0.1f ns, %0.2f ns (%0.2f core cycles) from the later mark to sample T + 3 on %s",
                   late_name, lag, early_name, late_name, core_phase_of(late_edge + 20.0), room, room / core_period,
                   early_name));
    previous_mark = rise_time(late, seen[late]);

    // Sticky STATUS bits once the train has ended
    wait_until(previous_mark + 21000.0);
    adc_a.squeeze = 0.0;
    adc_b.squeeze = 0.0;
    read_reg(REG_STATUS, status);
    if ((status & STICKY_BITS) != 0)
      clear_status();
  endtask

  task automatic late_mark_trains(input int trains);
    realtime     previous_mark = 0.0;
    real         least_room = 1.0e9;
    real         room;
    logic [31:0] status;
    write_reg(REG_OFFSET, MAX_OFFSET);
    clear_status();
    for (int i = 0; i < trains; i++) begin
      late_mark_train(i % 2, 0.8 + 0.5 * ((i / 2) % 4), 0.4 * ((5 * i) % 16), 0.0, previous_mark, room, status);
      if ((status & STICKY_BITS) != 0)
        fail($sformatf("offset 250 train with a late mark: STATUS 0x%08h, sticky bits 0x%03h set (abort %b, overrun A %b, overrun B %b)",
                       status, status & STICKY_BITS, status[0], status[1], status[2]));
      if (room < least_room)
        least_room = room;
    end
    drain();
    check_counters_after("offset 250 trains with late marks");
    note($sformatf("least time from the later mark to the overwrite of S: %0.2f ns", least_room));
  endtask

  // The early side's periods after its mark are shortened step by step until its first sample is overwritten
  // before it is read, which shows the margin beyond the specified case. These trains may abort and only report.
  task automatic start_margin_probe();
    realtime     previous_mark = $realtime - 20000.0;
    real         room;
    logic [31:0] status;
    write_reg(REG_OFFSET, MAX_OFFSET);
    for (int phase = 0; phase < 4; phase++)
      for (int step = 2; step <= 6; step++) begin
        string outcome = "no overrun";
        late_mark_train(0, 0.8, 1.6 * phase, 1.0 * step, previous_mark, room, status);
        if ((status & (OVERRUN_A | OVERRUN_B)) != 0)
          outcome = "overrun";
        note($sformatf("probe at core phase %0.1f ns: %0.1f ns from the later mark to sample T + 3, %s", 1.6 * phase,
                       room, outcome));
        if ((status & (OVERRUN_A | OVERRUN_B)) != 0)
          break;
      end
    drain();
    check_counters_after("start margin probe");
    write_reg(REG_OFFSET, 0);
  endtask

  task automatic test_pairing();
    power_on(200.0, 1.0);
    pairing_after_resets();
    late_mark_trains(16);
    start_margin_probe();
  endtask

  // Pilot bunches at the given slots only, then LMS_SKIPS and the updated taps against the model
  task automatic pilot_pair(input int first, input int second, input int skipped);
    int  start_a;
    int  start_b;
    real size [$];
    size = {9000.0, 8500.0, 9500.0, 8800.0, 8700.0, 9300.0, 9100.0, 8600.0};
    pattern_train('{first, second}, size, start_a, start_b);
    drain();
    note($sformatf("model: %0d LMS updates and %0d skips in all so far", engine[0].lms_updates + engine[1].lms_updates
                   + engine[2].lms_updates + engine[3].lms_updates, engine[0].lms_skips + engine[1].lms_skips
                   + engine[2].lms_skips + engine[3].lms_skips));
    check_skips_added(4 * skipped, $sformatf("pilot bunches at slots %0d and %0d", first, second));
    check_lms_skips();
    check_taps_fast(1, '{0, 3, 4, 7, 11, 12, 17, 23, 24, 30, taps - 1});
  endtask

  task automatic close_pilot_bunches();
    load_taps(1, 0.6);
    wait_fresh();
    write_control(1'b1, 1'b1, 1);
    pilot_pair(0, 21, 0);
    pilot_pair(0, 5, 1);
    write_control(1'b1, 1'b0, 0);
    pattern_window(0, 0, 0, 0);
  endtask

  // Offset 0 train with a ring write taken near bunch 100
  task automatic train_with_write_at_bunch(input int bunch, output int start_a, output int start_b,
                                           output realtime taken);
    quick_train($realtime + 300.0, start_a, start_b);
    wait_frame_slot(rise_time(0, start_a + 4 * bunch), taken);
    note($sformatf("write taken at bunch %0.1f", (taken - rise_time(0, start_a)) / (4.0 * adc_a.period)));
  endtask

  task automatic writes_mid_train();
    int      start_a;
    int      start_b;
    realtime taken;
    int      old_tap;
    int      new_tap;
    logic [31:0] data;
    write_reg(REG_OFFSET, 0);

    // Weight write during a train, which applies from the next train
    train_with_write_at_bunch(100, start_a, start_b, taken);
    write_reg(REG_MF_WEIGHT + 3, 32'(unsigned'(shortint'((int'(weights_live[3]) * 3) / 4))));
    drain();
    quick_train($realtime + 300.0, start_a, start_b);
    drain();
    check_no_abort("weight write during a train");

    // Tap write to the running set is refused and flagged in STATUS[12]
    old_tap = engine[1].get_tap(0, 20);
    new_tap = old_tap > 0 ? old_tap - 6000 : old_tap + 6000;
    train_with_write_at_bunch(100, start_a, start_b, taken);
    ring.write(tap_address(1, 0, 20), 32'(new_tap & 16'hffff));
    drain();
    read_reg(REG_STATUS, data);
    if ((data & TAP_REFUSED) == 0)
      fail($sformatf("tap write to the running set: STATUS 0x%08h, bit 12 clear", data));
    check_tap(1, 0, 20);
    clear_status();
    read_reg(REG_STATUS, data);
    if ((data & TAP_REFUSED) != 0)
      fail($sformatf("STATUS 0x%08h after a STATUS write, bit 12 still set", data));
    write_tap(1, 0, 20, old_tap);

    // Tap write to an idle set during a train, then a train on that set
    train_with_write_at_bunch(100, start_a, start_b, taken);
    write_tap(2, 3, 6, engine[2].get_tap(3, 6) + 1500);
    write_tap(2, 3, 25, engine[2].get_tap(3, 25) - 2500);
    drain();
    write_control(1'b1, 1'b0, 3);
    quick_train($realtime + 300.0, start_a, start_b);
    drain();
    check_tap(2, 3, 6);
    check_tap(2, 3, 25);
    write_control(1'b1, 1'b0, 0);
    check_no_abort("tap writes during trains");
    check_counters_after("writes during offset 0 trains");
  endtask

  // Tap read, posted tap write to an idle set and its read-back, at the minimum frame gap during a train
  task automatic busy_tap_sequence(input int e, input int value);
    logic [31:0] data;
    bit done;
    ring.access(1'b0, tap_address(e, 0, 3), 32'h0, data, done);
    ring.access(1'b1, tap_address(e, 4, 15), 32'(value & 16'hffff), data, done);
    if (!done || data !== 32'(unsigned'(engine[e].get_tap(0, 3))))
      fail($sformatf("busy train, engine %0d: tap read returns 0x%08h done %b, model 0x%04h", e, data, done,
                     engine[e].get_tap(0, 3)));
    engine[e].set_tap(4, 15, value);
    ring.access(1'b0, tap_address(e, 4, 15), 32'h0, data, done);
    if (!done || data !== 32'h0)
      fail($sformatf("busy train, engine %0d: tap write response 0x%08h done %b", e, data, done));
    ring.access(1'b0, REG_ID, 32'h0, data, done);
    if (!done || data !== 32'(value & 16'hffff))
      fail($sformatf("busy train, engine %0d: tap read after the write returns 0x%08h done %b, written 0x%04h", e,
                     data, done, value & 16'hffff));
  endtask

  task automatic tap_access_busy_trains();
    write_reg(REG_OFFSET, 100);
    for (int i = 0; i < 2; i++) begin
      int      e = 3 * i;
      realtime when = clear_time($realtime + 8000.0);
      realtime taken;
      int      start_a;
      int      start_b;
      wait_frame_slot(rise_time(0, mark_for(0, when)) + 1000.0, taken);
      fork
        busy_tap_sequence(e, 16'h1357 + 1111 * i);
        quick_train(when, start_a, start_b);
      join
      note($sformatf("tap accesses to engine %0d from %0.1f us after the mark", e,
                     (taken - rise_time(0, mark_for(0, when))) / 1000.0));
      drain();
    end
    check_no_abort("tap accesses during offset 100 trains");
    write_reg(REG_OFFSET, 0);
  endtask

  // Trigger time ahead of a moment, with SLOT_PHASE set so that both starts round down by 3 at offset 250
  task automatic plan_offset_limit(input realtime after, output realtime when, output int marks [2]);
    when = clear_time(after);
    for (int adc = 0; adc < 2; adc++)
      marks[adc] = mark_for(adc, when);
    write_reg(REG_SLOT_PHASE, 4 * ((marks[1] + delta[1] - MAX_OFFSET - 3) & 3)
                              + ((marks[0] + delta[0] - MAX_OFFSET - 3) & 3));
  endtask

  task automatic fire_offset_limit(input realtime when, input string what);
    int seen [2];
    int start_a;
    int start_b;
    fire(when, 100.0, seen[0], seen[1]);
    if (!pairs())
      fail($sformatf("bench: %s, the trigger did not pair", what));
    start_a = start_for(0, seen[0]);
    start_b = start_for(1, seen[1]);
    if (start_a != seen[0] - MAX_OFFSET - 3 || start_b != seen[1] - MAX_OFFSET - 3)
      fail($sformatf("bench: %s, starts %0d/%0d samples before the marks, planned 253", what, seen[0] - start_a,
                     seen[1] - start_b));
    expect_train(next_train(start_a, start_b, 1'b0));
  endtask

  // Plans a ring frame and an offset 250 trigger together, so that the earlier (or later) marked sample
  // completes within one ADC period after the moment the ring takes the frame plus a given distance
  task automatic plan_frame_and_trigger(input realtime after, input real distance, input bit later_mark,
                                        output realtime frame_start, output realtime taken, output realtime when,
                                        output realtime mark_time);
    int marks [2];
    frame_start = ring.frame_start_by(after);
    taken = ring.taken_time(frame_start);
    when = taken + distance - 100.0;
    for (int i = 0; i < 400; i++) begin
      realtime time_a;
      realtime time_b;
      when = clear_time(when);
      for (int adc = 0; adc < 2; adc++)
        marks[adc] = mark_for(adc, when);
      time_a = rise_time(0, marks[0]);
      time_b = rise_time(1, marks[1]);
      mark_time = (time_a < time_b) != later_mark ? time_a : time_b;
      if (mark_time >= taken + distance)
        break;
      when += 0.5;
    end
    write_reg(REG_SLOT_PHASE, 4 * ((marks[1] + delta[1] - MAX_OFFSET - 3) & 3)
                              + ((marks[0] + delta[0] - MAX_OFFSET - 3) & 3));
  endtask

  // Tap write to an idle set and weight write, each taken shortly before the marked sample at offset 250
  task automatic writes_before_trigger();
    real leads [4] = '{50.0, 150.0, 60.0, 120.0};
    write_reg(REG_OFFSET, MAX_OFFSET);
    for (int i = 0; i < 4; i++) begin
      bit      weight = i >= 2;
      string   what = "idle tap write";
      realtime frame_start;
      realtime taken;
      realtime when;
      realtime first_mark;
      // The weight cases run on set 3, which the table recomputes fourth, so that it is still stale when
      // the train starts and the train computes its own c.
      if (i == 2)
        write_control(1'b1, 1'b0, 3);
      if (weight)
        what = "weight write";
      plan_frame_and_trigger($realtime + 14000.0, leads[i], 1'b0, frame_start, taken, when, first_mark);
      what = $sformatf("%s taken %0.1f ns before the marked sample", what, first_mark - taken);
      wait_until(frame_start - 1.0);
      // The weight reaches the register file about three core cycles after the ring takes it, long before
      // the train starts, so the train expected here already has the new weight. Weights 1 and 2 meet
      // the pulse taps h(5) and h(6), which are large in every channel, so the train's own c changes too.
      fork
        if (weight) begin
          int          index = i - 1;
          logic [31:0] value = 32'(unsigned'(shortint'(int'(weights_live[index]) * (i == 2 ? 3 : 5) / 4)));
          fork
            ring.write(REG_MF_WEIGHT + index, value);
            begin
              wait_until(taken + 40.0);
              apply_reg(REG_MF_WEIGHT + index, value);
            end
          join
        end else begin
          write_tap(1, 4, 7 + i, 2000 + 700 * i);
        end
        fire_offset_limit(when, what);
      join
      note(what);
      drain();
      check_no_abort(what);
      check_counters_after(what);
    end
    write_control(1'b1, 1'b0, 0);
  endtask

  // STATUS[5] after a weight write early in a busy train, polled with one frame a read on the fast ring.
  // At offset 250 the engines never wait for samples, so the c jobs get only the spare cycle of one slot
  // in four. Forty table reads then take 160 slots, 12.5 us at 12.25 cycles a slot, and the train still
  // runs about 15 us after the write. The bound adds one poll of 1.6 us to the 12.5 us, and the train
  // must still show as running when the tables are current.
  localparam real FRESH_BOUND = 14100.0;

  task automatic fresh_during_train(input realtime taken);
    real         saved = ring.period;
    realtime     asked = 0.0;
    realtime     fresh_at = 0.0;
    bit          running = 1'b0;
    string       state = "running";
    logic [31:0] data;
    bit          done;
    ring.period = load_period;
    for (int i = 0; i < 24 && fresh_at == 0.0; i++) begin
      ring.access(1'b0, REG_STATUS, 32'h0, data, done);
      if (i > 0 && done && (data & STALE) == 0) begin
        fresh_at = asked;
        running = data[3];
      end
      asked = $realtime - ring.gap * ring.period;
    end
    ring.period = saved;
    if (!running)
      state = "ended";
    note($sformatf("c tables current %0.2f us after the weight write, train %s", (fresh_at - taken) / 1000.0, state));
    if (fresh_at == 0.0 || fresh_at - taken > FRESH_BOUND || !running)
      fail($sformatf("weight write early in a busy train: c tables current %0.2f us after it (bound %0.1f us), train %s",
                     (fresh_at - taken) / 1000.0, FRESH_BOUND / 1000.0, state));
  endtask

  // Weight write early in a train at offset 250, then a train with the new weights
  task automatic weight_write_offset_limit();
    real     delays [3] = '{100.0, 400.0, 1500.0};
    realtime when;
    int      marks [2];
    write_reg(REG_OFFSET, MAX_OFFSET);
    for (int i = 0; i < 3; i++) begin
      realtime frame_start;
      realtime taken;
      realtime last_mark;
      string   what;
      plan_frame_and_trigger($realtime + 14000.0, -delays[i] - 20.0, 1'b1, frame_start, taken, when, last_mark);
      what = $sformatf("weight write taken %0.1f ns after the later mark of an offset 250 train", taken - last_mark);
      wait_until(frame_start - 1.0);
      fork
        write_reg(REG_MF_WEIGHT + 1 + i, 32'(unsigned'(shortint'(int'(weights_live[1 + i]) * 7 / 8))));
        fire_offset_limit(when, what);
      join
      if (i == 0)
        fresh_during_train(taken);
      note(what);
      drain();
      check_no_abort(what);
      check_counters_after(what);
    end
    plan_offset_limit($realtime + 14000.0, when, marks);
    fire_offset_limit(when, "offset 250 train after the weight writes");
    drain();
    check_no_abort("offset 250 train after the weight writes");
    check_counters_after("offset 250 train after the weight writes");
    write_reg(REG_OFFSET, 0);
  endtask

  task automatic test_train_writes();
    int start_a;
    int start_b;
    power_on(200.0, 1.0);
    load_taps(3, 0.5);
    wait_fresh();
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    close_pilot_bunches();
    writes_mid_train();
    tap_access_busy_trains();
    writes_before_trigger();
    weight_write_offset_limit();
  endtask

  // Watchdog
  initial begin
    #(3.0e6);
    fail("watchdog: the test did not finish in 3 ms");
    finish();
  end

  task automatic finish();
    errors += ring.errors + monitor.errors;
    $display("%s: %0d trains checked, %0d words compared, %0d mismatched, %0d with abort markers, %0d ring frames, %0d errors",
             test_name, trains_checked, words_compared, word_mismatches, markers_seen, ring.frames, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    string name;
    channel = new(1, 0.0);
    foreach (engine[e])
      engine[e] = new(lanes);
    foreach (weights_live[i])
      weights_live[i] = 0;
    if ($value$plusargs("test=%s", name))
      test_name = name;

    case (test_name)
      "normal": test_normal();
      "workload": test_workload();
      "pilot": test_pilot();
      "ring": test_ring();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "trigger": test_trigger();
      "faults": test_faults();
      "config": test_config();
      "lms_edges": test_lms_edges();
      "pairing": test_pairing();
      "train_writes": test_train_writes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
