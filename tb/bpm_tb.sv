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

  // Marks of the latest event on each side, and the marks that STATUS[9:6] hold for the last paired event
  int event_mark [2] = '{-1, -1};
  int status_mark [2] = '{0, 0};
  bit status_mark_known [2] = '{1'b1, 1'b1};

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
    if (mark_a >= 0) begin
      count[0] = (count[0] + 1) & 3;
      event_mark[0] = mark_a;
    end
    if (mark_b >= 0) begin
      count[1] = (count[1] + 1) & 3;
      event_mark[1] = mark_b;
    end
  endtask

  // Fires a normal trigger and checks that the marks are the predicted ones
  task automatic fire(input realtime when, input real width, output int mark_a, output int mark_b);
    int predicted_a = mark_for(0, when);
    int predicted_b = mark_for(1, when);
    pulse_trig(when, width, mark_a, mark_b);
    if (mark_a != predicted_a || mark_b != predicted_b)
      fail($sformatf("bench: marks %0d/%0d, predicted %0d/%0d", mark_a, mark_b, predicted_a, predicted_b));
  endtask

  // STATUS takes the marks of every paired event, also of one that the decision drops. A side whose
  // mark offset is not yet known is learned at the next STATUS read.
  function automatic void take_marks();
    for (int adc = 0; adc < 2; adc++) begin
      status_mark[adc] = (event_mark[adc] + delta[adc]) & 3;
      status_mark_known[adc] = delta_known[adc];
    end
  endfunction

  // Whether a trigger seen by both sides pairs; a count mismatch drops both events
  // After a reset the first events of the two sides pair whatever their counts and set the alignment.
  function automatic bit pairs();
    if (!alignment_known) begin
      alignment = (count[0] - count[1]) & 3;
      alignment_known = 1'b1;
      take_marks();
      return 1'b1;
    end
    if (((count[0] - count[1]) & 3) == alignment) begin
      take_marks();
      return 1'b1;
    end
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
      status_mark[adc] = seen[adc];
      status_mark_known[adc] = 1'b1;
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
  // microseconds. We take the edge with the most room in the next 200, or further on if none of them
  // has 0.5 ns, and narrow the pulse to fit.
  task automatic glitch(input int adc, output int mark_a, output int mark_b);
    int k = mark_for(adc, $realtime + 200.0);
    realtime best = 0.0;
    real best_room = 0.0;
    real width;
    for (int i = 0; i < 4000 && best_room < 4.0 && (i < 200 || best_room < 0.5); i++, k++) begin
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

  // A lone event is dropped after 64 core cycles. It moves a set alignment and leaves an unset one unset.
  task automatic lone_drop();
    #(800.0);
    drops++;
    if (alignment_known)
      alignment = (count[0] - count[1]) & 3;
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

  // Received words and model differences of every checked train, by train number
  logic [WORDS*16-1:0] received [int];
  int                  differing_words [int];
  int                  first_difference [int];
  int                  last_difference [int];

  // Words of a train that differ from a model, and the first and last bunch they fall in
  function automatic int differences(input logic [WORDS*16-1:0] got, input logic [15:0] model [WORDS],
                                     output int first, output int last);
    int words = 0;
    first = -1;
    last = -1;
    for (int w = 0; w < WORDS; w++)
      if (got[16*w +: 16] !== model[w]) begin
        words++;
        if (first < 0)
          first = w / 3;
        last = w / 3;
      end
    return words;
  endfunction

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
      received[train.number] = got;
      differing_words[train.number] = differences(got, model, first_difference[train.number],
                                                  last_difference[train.number]);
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

  function automatic string expected_mark(input int adc);
    return status_mark_known[adc] ? $sformatf("%0d", status_mark[adc]) : "unknown";
  endfunction

  // STATUS after a reset, with the marks of the last paired event in bits 9:6
  task automatic check_status_marks(input logic [31:0] expected_bits, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_reg(REG_STATUS, data);
    if ((data & mask) !== (expected_bits & mask))
      fail($sformatf("STATUS 0x%08h after %s, expected 0x%08h (mask 0x%08h)", data, what, expected_bits, mask));
    if ((status_mark_known[0] && data[7:6] != status_mark[0]) || (status_mark_known[1] && data[9:8] != status_mark[1]))
      fail($sformatf("STATUS[9:6] after %s reads mark A %0d, mark B %0d, expected %s and %s from the last paired event",
                     what, data[7:6], data[9:8], expected_mark(0), expected_mark(1)));
  endtask

  // Train from an idle start whose marks read as given in STATUS, or at least both non-zero, so that
  // a reset that clears them shows
  task automatic marked_train(input int want_a, input int want_b, output int start_a, output int start_b);
    realtime when = $realtime + 300.0;
    realtime chosen = 0.0;
    realtime fallback = 0.0;
    if (!delta_known[0] || !delta_known[1])
      fail("bench: a marked train needs both marks modulo 4");
    for (int i = 0; i < 400 && chosen == 0.0; i++, when += 0.5) begin
      int mark_a = (mark_for(0, when) + delta[0]) & 3;
      int mark_b = (mark_for(1, when) + delta[1]) & 3;
      if (clear_time(when) != when)
        continue;
      if (mark_a == want_a && mark_b == want_b)
        chosen = when;
      else if (fallback == 0.0 && mark_a != 0 && mark_b != 0)
        fallback = when;
    end
    if (chosen == 0.0)
      chosen = fallback;
    if (chosen == 0.0)
      fail("bench: no trigger time gives non-zero marks in STATUS");
    single_train(chosen, start_a, start_b);
    note($sformatf("STATUS marks A %0d, B %0d", status_mark[0], status_mark[1]));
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
    status_mark = '{0, 0};
    status_mark_known = '{1'b1, 1'b1};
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
      check_status_marks(32'h0, RUNNING | HELD, "a core reset with the output idle");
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
    logic [31:0] data;
    bit done;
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

    // Pad reset in capture mode
    // The reset synchronizers are bypassed to rst_n, so both ADC domains leave reset at its release
    // and count their write indices alike. A trigger then marks the same index on both sides, and
    // STATUS[9:6] shows equal marks.
    @(negedge core_clk);
    rst_n = 1'b0;
    #(200.0);
    @(negedge core_clk);
    rst_n = 1'b1;
    ring.forget();
    forget_registers();
    #(3000.0);
    ring.access(1'b0, REG_STATUS, 32'h0, data, done);
    write_reg(REG_CONTROL, 32'h1);
    #(3000.0);
    @(negedge core_clk);
    trig = 1'b1;
    #(2000.0);
    trig = 1'b0;
    #(3000.0);
    read_reg(REG_TRIGGER_DROPS, data);
    if (data === 32'h0)
      fail("capture mode: the trigger after rst_n paired nothing, TRIGGER_DROPS reads 0");
    read_reg(REG_STATUS, data);
    if (data[7:6] !== data[9:8])
      fail($sformatf("capture mode: STATUS 0x%08h after rst_n and a trigger, marks A %0d and B %0d differ",
                     data, data[7:6], data[9:8]));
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
    check_status_marks(32'h0, STICKY_BITS | RUNNING | HELD, "the output reset (SOFT_RESET[3])");

    // Core reset mid-train: the train is lost without output or status, and STATUS keeps the marks
    marked_train(3, 1, start_a, start_b);
    write_reg(REG_SOFT_RESET, 32'h4);
    lose_train(1'b1);
    core_reset();
    #(30000.0);
    check_status_marks(32'h0, STICKY_BITS | RUNNING | HELD, "the core reset (SOFT_RESET[2])");
    check_counters();
    idle_core_reset();

    // ADC A reset mid-train aborts it. The reset clears the side's own mark, the one that the capture
    // keeps for its next event, while STATUS holds the last paired event until the next pairing.
    marked_train(1, 2, start_a, start_b);
    expected[$].may_abort = 1'b1;
    expected[$].must_abort = 1'b1;
    write_reg(REG_SOFT_RESET, 32'h1);
    adc_reset(0);
    drain();
    check_status_marks(ABORTED, STICKY_BITS, "the ADC A reset (SOFT_RESET[0])");
    clear_status();
    check_status(32'h0, STICKY_BITS);
    single_train($realtime + 300.0, start_a, start_b);
    drain();

    // ADC B reset mid-train
    marked_train(2, 3, start_a, start_b);
    expected[$].may_abort = 1'b1;
    expected[$].must_abort = 1'b1;
    write_reg(REG_SOFT_RESET, 32'h2);
    adc_reset(1);
    drain();
    check_status_marks(ABORTED, STICKY_BITS, "the ADC B reset (SOFT_RESET[1])");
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

    // All four soft resets together, mid-train; STATUS keeps the marks
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    marked_train(3, 1, start_a, start_b);
    write_reg(REG_SOFT_RESET, 32'hF);
    lose_train(1'b1);
    adc_reset(0);
    adc_reset(1);
    #(30000.0);
    check_status_marks(32'h0, STICKY_BITS | RUNNING | HELD, "all four soft resets (SOFT_RESET = 0xF)");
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
    check_status_marks(32'h0, STICKY_BITS | RUNNING | HELD, "a minimum rst_n");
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

    // Start one lap of the write index after the last
    lap_start_trains();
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

    // Back to back with thresholds apart: the middle train's threshold is above every plane sum, so all
    // its X and Y are 0x8000, while the trains on either side give positions. The next train starts a few
    // cycles before the position unit takes the last bunch of the one before, and that bunch must still be
    // judged against its own train's threshold.
    chain_start(start_a, start_b);
    write_reg(REG_POSITION_THRESHOLD, 32'h1_FFFF);
    contiguous_train(1'b0, 100.0, start_a, start_b);
    write_reg(REG_POSITION_THRESHOLD, 150);
    contiguous_train(1'b0, 100.0, start_a, start_b);
    drain();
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
    lone_after_core_reset();
  endtask

  // Core reset, then an event from ADC A alone. Its lone drop leaves the alignment unset, so the next
  // trigger must pair at once, although ADC B's count ran on through the core reset.
  task automatic lone_after_core_reset();
    int mark_a;
    int mark_b;

    // B's count away from 0, where the two readings of the rule would agree
    while (count[1] == 0) begin
      glitch(1, mark_a, mark_b);
      if (mark_a >= 0 || mark_b < 0)
        fail("bench: a B-only glitch was not seen by B alone");
      lone_drop();
    end

    write_reg(REG_SOFT_RESET, 32'h4);
    core_reset();
    #(2000.0);
    adc_b.stop();
    #(200.0);
    trigger_without_b("trigger from ADC A alone after a core reset");
    adc_b.running = 1'b1;
    #(2000.0);
    note($sformatf("event counts %0d and %0d after the lone event", count[0], count[1]));
    paired_train("trigger after a lone event that followed a core reset");
    check_no_abort("lone event after a core reset");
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

  // Train at offset 250 that starts 1024 samples after the last start, plus a number of whole laps of the
  // write index. Its trigger pairs once the last train has ended, so it starts at once. Only the train
  // without a lap continues the last one.
  task automatic following_train(input int laps, output int start_a, output int start_b);
    realtime when;
    int mark_a;
    int mark_b;
    int target_a = last_start[0] + 4 * BUNCHES + laps * (INDEX_MASK + 1);
    int target_b = last_start[1] + 4 * BUNCHES + laps * (INDEX_MASK + 1);
    if (!plan_marks(target_a + MAX_OFFSET, target_a + MAX_OFFSET + 3, target_b + MAX_OFFSET, target_b + MAX_OFFSET + 3,
                    when))
      fail("bench: no trigger time marks both planes 250 samples after the next start");
    fire(when, 100.0, mark_a, mark_b);
    if (!pairs())
      fail("bench: a following trigger did not pair");
    start_a = start_for(0, mark_a);
    start_b = start_for(1, mark_b);
    if (start_a != target_a || start_b != target_b)
      fail($sformatf("bench: following train starts at %0d/%0d, planned %0d/%0d", start_a, start_b, target_a, target_b));
    expect_train(next_train(start_a, start_b, laps == 0));
  endtask

  // Start 33792 samples (1024 + 2^15) after the last one, with the same offset and slot phase, so that the
  // start indices match a contiguous start. The index window of a contiguous start has long passed, so
  // the train must equal a fresh one. The trains around it continue the one before without a lap.
  task automatic lap_start_trains();
    int          start_a;
    int          start_b;
    int          lap;
    int          words;
    int          first;
    int          last;
    train_t      continued;
    engine_model carried [4];
    engine_model fresh [4];
    logic [15:0] model [WORDS];

    // Equal ADC clocks keep one trigger on both planes a lap later
    adc_b.period = 20.0;
    #(1000.0);
    write_reg(REG_OFFSET, MAX_OFFSET);
    single_train($realtime + 300.0, start_a, start_b);
    following_train(0, start_a, start_b);
    drain();
    foreach (engine[e])
      carried[e] = new engine[e];

    following_train(1, start_a, start_b);
    continued = expected[$];
    lap = continued.number;
    following_train(0, start_a, start_b);
    drain();
    check_no_abort("trains around a start one lap later");
    check_counters_after("trains around a start one lap later");

    // The lap train against a start that continues the old train, to name what went wrong
    if (!differing_words.exists(lap)) begin
      fail($sformatf("train %0d, one lap after the last start, was not checked", lap));
    end else if (differing_words[lap] > 0) begin
      continued.contiguous = 1'b1;
      continued.keeps_line = 1'b1;
      fresh = engine;
      engine = carried;
      predict(continued, model);
      engine = fresh;
      words = differences(received[lap], model, first, last);
      fail($sformatf("train %0d, started %0d samples after the last start: %0d words differ from a fresh start in bunches %0d to %0d, %s",
                     lap, 4 * BUNCHES + INDEX_MASK + 1, differing_words[lap], first_difference[lap], last_difference[lap],
                     words == 0 ? "and all match a start that continues the old train"
                                : $sformatf("and %0d differ from a start that continues the old train", words)));
    end
    write_reg(REG_OFFSET, 0);
  endtask

  // Runs over several laps of the write index
  // A lap takes 655 us, far beyond the sign-off budget, so these runs build with BENCH_PROBES and run outside
  // the sign-off list, although they drive and watch the pins alone.
`ifdef BENCH_PROBES

  localparam int LAP = INDEX_MASK + 1;

  // Bench sample number of write index 0 on each side since its last ADC reset
  int index_base [2] = '{0, 0};

  function automatic int write_index(input int adc, input int sample);
    return (sample - index_base[adc]) & INDEX_MASK;
  endfunction

  function automatic int lap_sample(input int adc, input int lap, input int index);
    return index_base[adc] + lap * LAP + index;
  endfunction

  // First trigger time whose marks fall in the given ranges, clear of every ADC edge
  function automatic bit mark_time(input int low [2], input int high [2], output realtime when);
    realtime last = rise_time(0, high[0] - 3);
    for (realtime t = rise_time(0, low[0] - 4) + 0.25; t < last; t += 0.25) begin
      bit fits = t > $realtime + 20.0 && clear_time(t) == t;
      for (int adc = 0; adc < 2; adc++) begin
        int mark = mark_for(adc, t);
        fits &= mark >= low[adc] && mark <= high[adc];
      end
      if (fits) begin
        when = t;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Trigger time that marks a given sample on one side. The other side takes the mark that the same moment
  // gives it.
  task automatic sample_time(input int side, input int sample, output realtime when);
    int low [2];
    int high [2];
    int near = mark_for(1 - side, rise_time(side, sample - 3));
    low[side] = sample;
    high[side] = sample;
    low[1 - side] = near - 2;
    high[1 - side] = near + 2;
    if (!mark_time(low, high, when))
      fail($sformatf("bench: no trigger time marks index %0d on %s", write_index(side, sample), side ? "B" : "A"));
  endtask

  task automatic indexed_time(input int side, input int lap, input int index, output realtime when);
    sample_time(side, lap_sample(side, lap, index), when);
  endtask

  // OFFSET, and slot phases that put each start the given number of samples under T - P
  task automatic set_start_rule(input realtime when, input int offset, input int rounding);
    int phases [2];
    if (offset_reg != offset)
      write_reg(REG_OFFSET, offset);
    for (int adc = 0; adc < 2; adc++)
      phases[adc] = (write_index(adc, mark_for(adc, when)) - offset - rounding) & 3;
    write_reg(REG_SLOT_PHASE, 4 * phases[1] + phases[0]);
  endtask

  function automatic string index_text(input int marks [2], input int starts [2]);
    return $sformatf("A marks index %0d and starts at %0d, B marks %0d and starts at %0d", write_index(0, marks[0]),
                     write_index(0, starts[0]), write_index(1, marks[1]), write_index(1, starts[1]));
  endfunction

  // Sides whose start lies in the last 256 samples of a lap and whose mark follows the wrap, and sides that
  // are far from a wrap, as the bench planned them
  function automatic void check_plan(input int marks [2], input int starts [2], input bit [1:0] wrapped, input string what);
    for (int adc = 0; adc < 2; adc++) begin
      int mark = write_index(adc, marks[adc]);
      int start = write_index(adc, starts[adc]);
      if (wrapped[adc] && (mark > MAX_OFFSET + 3 || start < LAP - 256))
        fail($sformatf("bench: %s, %s does not start before a wrap and mark after it (%s)", what, adc ? "B" : "A",
                       index_text(marks, starts)));
      if (!wrapped[adc] && (start < 512 || mark > LAP - 512))
        fail($sformatf("bench: %s, %s lies near a wrap (%s)", what, adc ? "B" : "A", index_text(marks, starts)));
    end
  endfunction

  // Trigger at a planned time that must start a train from its start indices and must not be counted
  task automatic indexed_train(input realtime when, input bit [1:0] wrapped, input string what);
    int marks [2];
    int starts [2];
    fire(when, 100.0, marks[0], marks[1]);
    if (!pairs())
      fail($sformatf("bench: %s did not pair", what));
    for (int adc = 0; adc < 2; adc++)
      starts[adc] = start_for(adc, marks[adc]);
    check_plan(marks, starts, wrapped, what);
    note($sformatf("%s at offset %0d: %s", what, offset_reg, index_text(marks, starts)));
    expect_train(next_train(starts[0], starts[1], 1'b0));
    check_marks(marks[0], marks[1]);
    drain();
    check_no_abort(what);
    check_counters_after(what);
  endtask

  // Two triggers soon after an ADC reset on one side or both (side 2), at offset 250 and slot phase 3. On the
  // planned side the first start lies 153 samples before write index 0 and the second one sample before it,
  // so both must be dropped and counted.
  task automatic early_drops(input int side, input string what);
    int          marks [2];
    int          starts [2];
    int          indices [2] = '{100, MAX_OFFSET - 1};
    longint      words = monitor.words_seen;
    logic [31:0] data;
    for (int i = 0; i < 2; i++) begin
      realtime when;
      indexed_time(side == 1, 0, indices[i], when);
      fire(when, 100.0, marks[0], marks[1]);
      if (!pairs())
        fail($sformatf("bench: trigger %0d after %s did not pair", i + 1, what));
      drops += decision_drop_events;
      for (int adc = 0; adc < 2; adc++) begin
        starts[adc] = start_for(adc, marks[adc]);
        if ((side == 2 || side == adc) && write_index(adc, starts[adc]) < LAP - 256)
          fail($sformatf("bench: trigger %0d after %s starts %s after index 0", i + 1, what, adc ? "B" : "A"));
      end
      note($sformatf("trigger %0d after %s: %s, which must be dropped", i + 1, what, index_text(marks, starts)));
    end
    read_reg(REG_STATUS, data);
    if ((data & (RUNNING | HELD | STICKY_BITS)) != 0)
      fail($sformatf("starts before index 0 after %s: STATUS 0x%08h, expected no train and no abort", what, data));
    check_marks(marks[0], marks[1]);
    check_counters_after($sformatf("starts before index 0 after %s", what));
    if (monitor.words_seen != words)
      fail($sformatf("starts before index 0 after %s: %0d output words, expected none", what, monitor.words_seen - words));
  endtask

  // Restarts a stopped ADC clock. The side leaves reset at its second edge and its third edge completes index 0.
  task automatic restart_adc(input int adc);
    index_base[adc] = (adc == 0 ? adc_a.edges : adc_b.edges) + 2;
    if (adc == 0)
      adc_a.running = 1'b1;
    else
      adc_b.running = 1'b1;
    delta[adc] = -index_base[adc] & 3;
    delta_known[adc] = 1'b1;
  endtask

  // Train held behind the running one at offset 0 and continuing it, with its start on the last sample of a
  // lap of A and its mark on the first sample of the next
  task automatic contiguous_across_wrap(input int lap);
    realtime when;
    int      low [2];
    int      high [2];
    int      marks [2];
    int      starts [2];
    int      targets [2];
    string   what = $sformatf("train continuing across wrap %0d of A", lap + 1);
    indexed_time(0, lap, LAP - 4 * BUNCHES, when);
    set_start_rule(when, 0, 1);
    fire(when, 100.0, marks[0], marks[1]);
    if (!pairs())
      fail("bench: the train before the wrap did not pair");
    for (int adc = 0; adc < 2; adc++)
      starts[adc] = start_for(adc, marks[adc]);
    note($sformatf("train before wrap %0d of A: %s", lap + 1, index_text(marks, starts)));
    expect_train(next_train(starts[0], starts[1], 1'b0));

    // Marks one sample into the next train, so that the trigger pairs while the first train still runs
    for (int adc = 0; adc < 2; adc++) begin
      targets[adc] = starts[adc] + 4 * BUNCHES;
      low[adc] = targets[adc] + 1;
      high[adc] = targets[adc] + (adc == 0 ? 1 : 2);
    end
    if (!mark_time(low, high, when))
      fail("bench: no trigger time marks both planes one sample into the next train");
    fire(when, 100.0, marks[0], marks[1]);
    if (!pairs())
      fail("bench: the trigger across the wrap did not pair");
    for (int adc = 0; adc < 2; adc++)
      starts[adc] = start_for(adc, marks[adc]);
    if (starts[0] != targets[0] || starts[1] != targets[1])
      fail($sformatf("bench: %s does not continue the last train (%s)", what, index_text(marks, starts)));
    check_plan(marks, starts, 2'b01, what);
    note($sformatf("%s at offset 0: %s", what, index_text(marks, starts)));
    expect_train(next_train(starts[0], starts[1], 1'b1));
    check_marks(marks[0], marks[1]);
    drain();
    check_no_abort(what);
    check_counters_after(what);
  endtask

  task automatic test_start_after_wrap();
    realtime when;
    realtime taken;
    int      marks [2];
    int      starts [2];
    longint  words;
    logic [31:0] data;
    power_on(200.0, 1.0);

    // Chip reset with both ADC clocks stopped, then both clocks restart
    adc_a.stop();
    adc_b.stop();
    #(200.0);
    rst_n = 1'b0;
    #(200.0);
    release_reset();
    forget_registers();
    @(negedge ring_clk);
    configure(1'b0);
    wait_fresh();
    write_reg(REG_OFFSET, MAX_OFFSET);
    write_reg(REG_SLOT_PHASE, 32'hF);
    check_counters();
    restart_adc(0);
    #(b_phase - adc_a.phase);
    restart_adc(1);
    #(100.0);
    early_drops(2, "the chip reset");

    // Both sides wrap within a few samples of each other
    sample_time(0, mark_for(0, $realtime + 3000.0), when);
    indexed_train(when, 2'b00, "train in the first lap");
    indexed_time(0, 1, 181, when);
    set_start_rule(when, MAX_OFFSET, 0);
    indexed_train(when, 2'b11, "both sides after wrap 1");

    // ADC B reset 3000 samples after that wrap, so that the two sides wrap apart from now on
    wait_until(rise_time(0, lap_sample(0, 1, 3000)));
    adc_b.stop();
    write_reg(REG_OFFSET, MAX_OFFSET);
    write_reg(REG_SLOT_PHASE, 32'hF);
    write_reg(REG_SOFT_RESET, 32'h2);
    adc_reset(1);
    #(1000.0);
    restart_adc(1);
    #(100.0);
    early_drops(1, "the ADC B reset");
    sample_time(1, mark_for(1, $realtime + 3000.0), when);
    indexed_train(when, 2'b00, "train after the ADC B reset");

    // Each side wraps alone, at offsets 250 and 100
    indexed_time(0, 2, MAX_OFFSET - 1, when);
    set_start_rule(when, MAX_OFFSET, 0);
    indexed_train(when, 2'b01, "A alone after wrap 2");
    indexed_time(1, 1, 40, when);
    set_start_rule(when, 100, 2);
    indexed_train(when, 2'b10, "B alone after wrap 1");

    // Held train across a wrap of A, then a core reset early in the next lap of B
    contiguous_across_wrap(2);
    indexed_time(1, 2, 150, when);
    set_start_rule(when, MAX_OFFSET, 1);
    wait_frame_slot(rise_time(1, lap_sample(1, 2, 20)), taken);
    write_reg(REG_SOFT_RESET, 32'h4);
    core_reset();
    note($sformatf("core reset taken at index %0d of B", write_index(1, mark_for(1, taken) - 3)));
    indexed_train(when, 2'b10, "B alone after wrap 2 and a core reset");

    // ADC A reset with its clock running, then a trigger about 100 samples later. Index 0 is placed from the
    // time the command is taken, give or take a sample, and STATUS settles it.
    write_reg(REG_OFFSET, MAX_OFFSET);
    words = monitor.words_seen;
    clear_status();
    wait_frame_slot($realtime + 6000.0, taken);
    write_reg(REG_SOFT_RESET, 32'h1);
    adc_reset(0);
    fire(clear_time($realtime + 400.0), 100.0, marks[0], marks[1]);
    if (!pairs())
      fail("bench: the trigger after the ADC A reset did not pair");
    drops += decision_drop_events;
    read_reg(REG_STATUS, data);
    if ((data & (RUNNING | HELD | STICKY_BITS)) != 0)
      fail($sformatf("start before index 0 after the ADC A reset: STATUS 0x%08h, expected no train and no abort", data));
    check_marks(marks[0], marks[1]);
    index_base[0] = mark_for(0, taken + 36.0 * core_period) - 1;
    index_base[0] += ((-index_base[0] - delta[0] + 1) & 3) - 1;
    starts[0] = start_for(0, marks[0]);
    starts[1] = start_for(1, marks[1]);
    if (write_index(0, starts[0]) < LAP - 256)
      fail($sformatf("bench: the trigger after the ADC A reset starts after index 0 (%s)", index_text(marks, starts)));
    note($sformatf("trigger after the ADC A reset: %s, which must be dropped", index_text(marks, starts)));
    check_counters_after("start before index 0 after the ADC A reset");
    if (monitor.words_seen != words)
      fail($sformatf("start before index 0 after the ADC A reset: %0d output words, expected none",
                     monitor.words_seen - words));
    single_train($realtime + 300.0, starts[0], starts[1]);
    drain();
    check_no_abort("train after the ADC A reset");
    check_counters_after("train after the ADC A reset");
  endtask

`endif

  // White-box runs
  // They watch nets inside dut, which a flat gate netlist does not keep, so they build only with
  // BENCH_PROBES defined and stay out of the sign-off run list.
`ifdef BENCH_PROBES

  // Cycles in which train control pairs and aborts, sampled mid-cycle. They only place and classify the
  // sweep points, while the checks are on the counters, STATUS and the output.
  bit     abort_watch = 1'b0;
  longint paired_cycle = -1;
  longint abort_cycle = -1;

  always @(negedge core_clk) begin
    if (abort_watch && paired_cycle < 0 && dut.u_train_control.paired === 1'b1)
      paired_cycle = core_cycle;
    if (abort_watch && abort_cycle < 0 && dut.u_train_control.abort_now === 1'b1)
      abort_cycle = core_cycle;
  end

  function automatic string cycles(input longint number);
    return $sformatf("%0d cycle%s", number, number == 1 ? "" : "s");
  endfunction

  // One point of the abort race. A trig pulse that ADC B alone sees, because ADC A's clock stands for it,
  // marks the sample 1024 after the running train's start. B's clock stops right after that sample, so the
  // train can not end and B's watchdog aborts it. ADC A's clock is moved so that its marked sample of a
  // second pulse reaches the core a given number of cycles after B's. At 62 cycles train control pairs
  // them in the abort cycle, since B's event, alone until then, would be dropped one cycle before it.
  task automatic abort_race(input int cycle, inout int hits);
    int      start_a;
    int      start_b;
    int      mark_a;
    int      mark_b;
    int      target_b = 0;
    int      k;
    longint  distance;
    real     room = -1.0;
    real     move;
    realtime first_edge;
    realtime edge_b;
    realtime core_edge;
    realtime edge_a;
    string   what;

    quick_train($realtime + 300.0, start_a, start_b);
    expected[$].may_abort = 1'b1;
    expected[$].must_abort = 1'b1;

    // B's mark on the train boundary, at the edge furthest from a core_clk edge
    for (int t = start_b + 4 * BUNCHES; t < start_b + TRAIN_SAMPLES; t++) begin
      real phase = core_phase_of(rise_time(1, t));
      real clear = phase < core_period - phase ? phase : core_period - phase;
      if (clear > room) begin
        room = clear;
        target_b = t;
      end
    end
    edge_b = rise_time(1, target_b);
    first_edge = rise_time(1, target_b - 3);

    // Pulse for B alone, then B stops after its marked sample
    paired_cycle = -1;
    abort_cycle = -1;
    abort_watch = 1'b1;
    wait_until(first_edge - 30.0);
    adc_a.stop();
    fork
      pulse_trig(first_edge - 5.0, 65.0, mark_a, mark_b);
      begin
        wait_until(edge_b + 2.0);
        adc_b.stop();
      end
      begin
        wait_until(first_edge + 70.0);
        adc_a.running = 1'b1;
      end
    join
    if (mark_a >= 0 || mark_b != target_b)
      fail($sformatf("bench: first pulse marks %0d/%0d, planned B alone at %0d", mark_a, mark_b, target_b));

    // A's marked sample mid-cycle before the planned core edge
    core_edge = edge_b + core_period - core_phase_of(edge_b);
    edge_a = core_edge + (62 + cycle) * core_period - core_period / 2.0;
    k = mark_for(0, edge_a) - 4;
    move = edge_a - rise_time(0, k);
    adc_a.shift(move);
    if (rise_time(0, k) - edge_a > 0.01 || edge_a - rise_time(0, k) > 0.01)
      fail($sformatf("bench: ADC A edge %0.2f ns from its planned time", rise_time(0, k) - edge_a));
    pulse_trig(rise_time(0, k - 3) - 10.0, 100.0, mark_a, mark_b);
    if (mark_a != k || mark_b >= 0)
      fail($sformatf("bench: second pulse marks %0d/%0d, planned A alone at %0d", mark_a, mark_b, k));

    wait_until(edge_b + 1000.0);
    adc_b.running = 1'b1;
    abort_watch = 1'b0;
    if (abort_cycle < 0) begin
      fail("bench: the stopped ADC B clock did not abort the train");
      abort_cycle = 0;
    end

    // Outcome that the specification gives for the pairing cycle found
    distance = paired_cycle - abort_cycle;
    if (paired_cycle < 0) begin
      what = "events too far apart to pair, each dropped alone";
      drops += 2;
    end else begin
      if (!pairs())
        fail("bench: the events of the abort race did not pair by count");
      if (distance < 0) begin
        what = $sformatf("trigger paired %s before the watchdog abort, held and dropped with it", cycles(-distance));
        drops++;
      end else if (distance == 0) begin
        what = "trigger paired in the cycle of the watchdog abort, dropped without a start";
        drops++;
        hits++;
      end else begin
        what = $sformatf("trigger paired %s after the watchdog abort, started", cycles(distance));
        expect_train(next_train(start_for(0, mark_a), start_for(1, mark_b), 1'b0));
        // The new train starts while B's write pointer still stands, so it may abort at once
        expected[$].may_abort = 1'b1;
      end
    end
    note($sformatf("A's event %0d cycles after B's: %s", 62 + cycle, what));
    drain();
    check_counters_after(what);
    check_status_marks(ABORTED | WATCHDOG_B, STICKY_BITS | RUNNING | HELD, what);
    clear_status();
  endtask

  task automatic test_abort_pairing();
    int start_a;
    int start_b;
    int hits = 0;
    int points = 0;
    power_on(200.0, 1.0);
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    for (int cycle = -4; cycle <= 4; cycle++) begin
      abort_race(cycle, hits);
      points++;
    end
    note($sformatf("%0d of %0d sweep points paired in the cycle of the abort", hits, points));
    if (hits == 0)
      fail("no sweep point paired in the cycle of the abort");
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    check_no_abort("train after the abort race");
    check_counters_after("train after the abort race");
  endtask

  // Release of the core reset and the last flip of ADC A's event toggle, to place and classify events
  realtime core_release = 0.0;
  realtime toggle_a_time = 0.0;

  always @(posedge dut.u_clock_reset.rst_core_n) core_release = $realtime;
  always @(dut.event_toggle_a) toggle_a_time = $realtime;

  // One point of the core reset sweep. ADC B's clock stops when the reset asserts, and ADC A's clock is
  // moved so that its event toggle flips mid-cycle before a given core edge, counted from the predicted
  // release (the 32-cycle pulse and two synchronizer edges). B restarts into the same trig pulse, so its
  // event follows A's by about 30 cycles and pairs with it if A's event is taken. Otherwise it is
  // dropped alone.
  task automatic reset_event(input int cycle, inout int taken, inout int lost, inout bit first_edge_seen);
    int      mark_a;
    int      mark_b;
    int      k;
    longint  position;
    real     move = 0.0;
    realtime edge_a;
    realtime sampled;
    string   where;
    string   what;

    fork
      write_reg(REG_SOFT_RESET, 32'h4);
      begin
        @(negedge dut.u_clock_reset.rst_core_n);
        adc_b.stop();
        edge_a = $realtime + (34 + cycle) * core_period - core_period / 2.0;
        k = mark_for(0, edge_a) - 4;
        move = edge_a - rise_time(0, k);
        adc_a.shift(move);
        if (rise_time(0, k) - edge_a > 0.01 || edge_a - rise_time(0, k) > 0.01)
          fail($sformatf("bench: ADC A edge %0.2f ns from its planned time", rise_time(0, k) - edge_a));
        fork
          pulse_trig(rise_time(0, k - 3) - 10.0, 260.0, mark_a, mark_b);
          begin
            wait_until(edge_a + 150.0);
            adc_b.running = 1'b1;
          end
        join
      end
    join
    core_reset();
    if (mark_a != k || mark_b < 0)
      fail($sformatf("bench: core reset sweep marks %0d/%0d, planned %0d and one on B", mark_a, mark_b, k));

    // Core edge that samples the toggle, counted from the release edge
    sampled = toggle_a_time + core_period - core_phase_of(toggle_a_time);
    position = longint'($floor((sampled - core_release) / core_period + 0.5));
    if (position == 0)
      where = "at the core reset release edge";
    else if (position > 0)
      where = $sformatf("at core edge %0d after the core reset release", position);
    else
      where = $sformatf("%0d core edge%s before the core reset release", -position, position == -1 ? "" : "s");
    if (position == 1)
      first_edge_seen = 1'b1;

    // Events in the last two cycles of the reset and after it are taken
    if (position >= -1) begin
      what = $sformatf("ADC A event %s, which must be taken", where);
      if (!pairs())
        fail("bench: the first events after a core reset did not pair");
      expect_train(next_train(start_for(0, mark_a), start_for(1, mark_b), 1'b0));
      taken++;
    end else begin
      what = $sformatf("ADC A event %s, which must be discarded", where);
      drops++;
      lost++;
    end
    note(what);
    #(2000.0);
    drain();
    check_counters_after(what);
    if (move > 0.0)
      adc_a.shift(adc_a.period - move);
  endtask

  task automatic test_core_reset_event();
    int start_a;
    int start_b;
    int taken = 0;
    int lost = 0;
    bit first_edge_seen = 1'b0;
    power_on(200.0, 1.0);
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    for (int cycle = -4; cycle <= 5; cycle++)
      reset_event(cycle, taken, lost, first_edge_seen);
    note($sformatf("%0d events taken and %0d discarded around the core reset release", taken, lost));
    if (!first_edge_seen)
      fail("bench: no sweep point at the first core edge after the release");
    check_no_abort("core reset sweep");

    // A train after one more core reset, since a lone drop leaves the alignment open
    write_reg(REG_SOFT_RESET, 32'h4);
    core_reset();
    single_train($realtime + 1000.0, start_a, start_b);
    drain();
    check_no_abort("train after the core reset sweep");
    check_counters_after("train after the core reset sweep");
  endtask

  // Pairings around an overrun abort and an ADC reset abort. Every point starts on a multiple of the clock
  // repeat with the ADC edges at the same phases, so that it repeats the cycles of the calibration point
  // before the sweep. The pairing and abort cycles found then classify each point.
  localparam int OVERRUN_LEAD = 700;
  localparam int RESET_LEAD = 30;

  realtime core_edge_time = 0.0;
  longint  event_a_cycle = -1;

  always @(posedge core_clk) core_edge_time = $realtime;

  always @(negedge core_clk)
    if (abort_watch && event_a_cycle < 0 && dut.u_train_control.new_event[0] === 1'b1)
      event_a_cycle = core_cycle;

  // Time of the rising core edge that starts a cycle, and the first cycle that starts after a moment
  function automatic realtime cycle_time(input longint number);
    return core_edge_time + real'(number - core_cycle) * core_period;
  endfunction

  function automatic longint cycle_after(input realtime when);
    return core_cycle + longint'($floor((when - core_edge_time) / core_period)) + 1;
  endfunction

  // Rising ADC edges moved to a phase of 20 ns
  task automatic align_adc(input int adc, input real phase);
    int  next = adc == 0 ? adc_a.edges : adc_b.edges;
    real move = phase - rise_time(adc, next);
    move -= 20.0 * $floor(move / 20.0);
    if (move > 0.01 && move < 19.99) begin
      if (adc == 0)
        adc_a.shift(move);
      else
        adc_b.shift(move);
    end
  endtask

  // Start of a sweep point, and a train from a trigger 300 ns later whose starts equal its marks. A rounding
  // that changed from point to point would move the readers, and the abort with them, by whole samples.
  task automatic repeat_train(output realtime base, output longint base_cycle, output int start_a, output int start_b);
    realtime when;
    int      phases [2];
    adc_a.period = 20.0;
    adc_b.period = 20.0;
    #(100.0);
    align_adc(0, 1.3);
    align_adc(1, 8.9);
    base = CLOCK_REPEAT * $ceil(($realtime + 12000.0) / CLOCK_REPEAT);
    when = clear_time(base + 300.0);
    for (int adc = 0; adc < 2; adc++)
      phases[adc] = (mark_for(adc, when) + delta[adc] - offset_reg) & 3;
    write_reg(REG_SLOT_PHASE, 4 * phases[1] + phases[0]);
    wait_until(base);
    base_cycle = core_cycle;
    quick_train(when, start_a, start_b);
    expected[$].may_abort = 1'b1;
    expected[$].must_abort = 1'b1;
  endtask

  function automatic string distance_text(input longint distance, input string cause);
    if (distance == 0)
      return $sformatf("in the cycle of the %s abort", cause);
    return $sformatf("%s %s the %s abort", cycles(distance < 0 ? -distance : distance), distance < 0 ? "before" : "after",
                     cause);
  endfunction

  // New starts of a race trigger, which must lie 1024 to 16383 samples after the running train's
  function automatic void race_starts(input int marks [2], input int start_a, input int start_b, output int starts [2]);
    for (int adc = 0; adc < 2; adc++) begin
      int spacing;
      starts[adc] = start_for(adc, marks[adc]);
      spacing = starts[adc] - (adc == 0 ? start_a : start_b);
      if (spacing < 4 * BUNCHES || spacing >= 16384)
        fail($sformatf("bench: the new start of %s lies %0d samples after the running one", adc ? "B" : "A", spacing));
    end
  endfunction

  // One point of the overrun race. Both ADCs run at 10 ns, A from 700 samples after its start and B 40
  // samples later, so that A's reader falls 256 samples behind first, with both write indices over 1024
  // samples past the start. One trig pulse marks both sides. B's clock is moved so that its marked edge
  // comes mid-cycle before a planned core edge, and the pulse rises where A's next edge comes before B's, so
  // B's event is the later one and places the pairing. The calibration point pairs long before the abort.
  longint overrun_offset = 0;
  longint overrun_pair_latency = 0;

  task automatic overrun_race(input int cycle, input bit calibrate, inout int hits, inout int started);
    int      start_a;
    int      start_b;
    int      marks [2];
    int      new_starts [2];
    int      k;
    longint  base_cycle;
    longint  sample_cycle;
    longint  distance;
    realtime base;
    realtime edge_b;
    realtime rise = 0.0;
    real     move;
    string   what;

    repeat_train(base, base_cycle, start_a, start_b);

    // Twice the rate, A first
    wait_until(rise_time(0, start_a + OVERRUN_LEAD) + 0.5);
    adc_a.period = 10.0;
    wait_until(rise_time(1, start_b + OVERRUN_LEAD + 40) + 0.5);
    adc_b.period = 10.0;
    #(30.0);
    paired_cycle = -1;
    abort_cycle = -1;
    abort_watch = 1'b1;

    // B's marked edge mid-cycle before the planned edge, moved by up to 1.6 ns where A's edges crowd it. Once
    // the train has aborted, pairing no longer waits a cycle for the hold test, so points after the abort
    // are placed a cycle later.
    if (calibrate)
      sample_cycle = cycle_after(rise_time(1, mark_for(1, $realtime) + 300));
    else
      sample_cycle = base_cycle + overrun_offset + cycle - overrun_pair_latency + (cycle > 0 ? 1 : 0);
    for (int i = 0; i < 5 && rise == 0.0; i++) begin
      realtime first;
      realtime last;
      edge_b = cycle_time(sample_cycle) - core_period / 2.0 + 0.8 * real'(i % 2 ? (i + 1) / 2 : -(i / 2));
      first = edge_b - 40.0 + 0.5;
      last = edge_b - 30.0 - 0.5;
      for (realtime t = last; t > first; t -= 0.1) begin
        int      next_a = mark_for(0, t) - 3;
        realtime edge_a = rise_time(0, next_a);
        if (edge_a - t >= 0.5 && t - rise_time(0, next_a - 1) >= 0.5 && edge_a < last) begin
          rise = t;
          break;
        end
      end
    end
    if (rise == 0.0) begin
      fail("bench: no trig time puts A's edge before B's");
      return;
    end
    k = mark_for(1, edge_b) - 4;
    move = edge_b - rise_time(1, k);
    adc_b.shift(move);
    if (rise_time(1, k) - edge_b > 0.01 || edge_b - rise_time(1, k) > 0.01)
      fail($sformatf("bench: ADC B edge %0.2f ns from its planned time", rise_time(1, k) - edge_b));
    pulse_trig(rise, 60.0, marks[0], marks[1]);
    if (marks[1] != k || marks[0] < 0 || rise_time(0, marks[0]) > edge_b)
      fail($sformatf("bench: the pulse marks %0d/%0d, planned B at %0d after A", marks[0], marks[1], k));

    // Normal rate again ten cycles after the abort
    fork
      wait (abort_cycle >= 0);
      #(40000.0);
    join_any
    disable fork;
    #(10.0 * core_period);
    adc_a.period = 20.0;
    adc_b.period = 20.0;
    #(2000.0);
    abort_watch = 1'b0;
    if (abort_cycle < 0) begin
      fail("bench: the overrun did not abort the train");
      abort_cycle = 0;
    end
    if (paired_cycle < 0) begin
      fail("bench: the trigger of the overrun race did not pair");
      return;
    end
    if (!pairs())
      fail("bench: the events of the overrun race did not pair by count");
    race_starts(marks, start_a, start_b, new_starts);
    distance = paired_cycle - abort_cycle;
    if (calibrate) begin
      overrun_offset = abort_cycle - base_cycle;
      overrun_pair_latency = paired_cycle - sample_cycle;
      note($sformatf("calibration: abort %0d cycles after the point start, pairing %0d cycles after B's event is sampled",
                     overrun_offset, overrun_pair_latency));
    end

    // Outcome that the specification gives for the pairing cycle found
    what = $sformatf("trigger paired %s", distance_text(distance, "overrun"));
    if (distance < 0) begin
      what = {what, ", held and dropped with it"};
      drops++;
    end else if (distance == 0) begin
      what = {what, ", dropped without a start"};
      drops++;
      hits++;
    end else begin
      what = {what, ", started"};
      expect_train(next_train(new_starts[0], new_starts[1], 1'b0));
      started++;
    end
    note(what);
    drain();
    check_counters_after(what);
    check_status_marks(ABORTED | OVERRUN_A, STICKY_BITS | RUNNING | HELD, what);
    clear_status();
  endtask

  task automatic test_abort_overrun();
    int start_a;
    int start_b;
    int hits = 0;
    int started = 0;
    power_on(200.0, 1.0);
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    overrun_race(0, 1'b1, hits, started);
    for (int cycle = -4; cycle <= 4; cycle++)
      overrun_race(cycle, 1'b0, hits, started);
    note($sformatf("%0d sweep points paired in the cycle of the overrun abort and %0d after it", hits, started));
    if (hits == 0)
      fail("no sweep point paired in the cycle of the overrun abort");
    if (started == 0)
      fail("no sweep point paired after the overrun abort");
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    check_no_abort("train after the overrun race");
    check_counters_after("train after the overrun race");
  endtask

  // One point of the reset race. A trig pulse that B alone sees marks B's sample 1024 after its start, and B's
  // clock stops after it, so that the train can not end. SOFT_RESET[1] is taken mid-cycle 30 cycles after
  // B's event is sampled, and its abort comes well before B's watchdog. A's clock is moved so that A's event,
  // from a second pulse that B can not see, would pair a given number of cycles from the abort. The
  // calibration point pairs before the abort.
  longint reset_latency = 0;
  longint reset_pair_latency = 0;
  longint reset_take_latency = 0;

  task automatic reset_race(input int cycle, input bit calibrate, inout int hits, inout int unpaired,
                            inout bit [1:0] covered);
    int      start_a;
    int      start_b;
    int      marks [2];
    int      new_starts [2];
    int      target_b;
    int      k;
    longint  base_cycle;
    longint  b_cycle;
    longint  taken_cycle;
    longint  a_cycle;
    longint  distance;
    realtime base;
    realtime edge_b;
    realtime first_edge;
    realtime frame_start;
    realtime edge_a;
    real     move;
    string   what;
    logic [31:0] data;

    // The ADC B reset of the last point left B's marks unknown
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    repeat_train(base, base_cycle, start_a, start_b);

    target_b = start_b + 4 * BUNCHES;
    edge_b = rise_time(1, target_b);
    first_edge = rise_time(1, target_b - 3);
    b_cycle = cycle_after(edge_b);
    taken_cycle = b_cycle + RESET_LEAD;
    frame_start = cycle_time(taken_cycle) + core_period / 2.0 - 48.5 * ring.period;
    paired_cycle = -1;
    abort_cycle = -1;
    event_a_cycle = -1;

    fork
      begin
        wait_until(frame_start - 3.0 * ring.period);
        align_ring(frame_start);
        wait_until(frame_start - 1.0);
        ring.write(REG_SOFT_RESET, 32'h2);
      end
      begin
        // Pulse for B alone, then B stops after its marked sample
        wait_until(first_edge - 30.0);
        abort_watch = 1'b1;
        adc_a.stop();
        fork
          pulse_trig(first_edge - 5.0, 65.0, marks[0], marks[1]);
          begin
            wait_until(edge_b + 2.0);
            adc_b.stop();
          end
          begin
            wait_until(first_edge + 70.0);
            adc_a.running = 1'b1;
          end
        join
        if (marks[0] >= 0 || marks[1] != target_b)
          fail($sformatf("bench: first pulse marks %0d/%0d, planned B alone at %0d", marks[0], marks[1], target_b));

        // A's marked sample mid-cycle before the planned core edge
        a_cycle = calibrate ? b_cycle + 26 : taken_cycle + reset_latency + cycle - reset_pair_latency;
        edge_a = cycle_time(a_cycle) - core_period / 2.0;
        k = mark_for(0, edge_a) - 4;
        move = edge_a - rise_time(0, k);
        adc_a.shift(move);
        if (rise_time(0, k) - edge_a > 0.01 || edge_a - rise_time(0, k) > 0.01)
          fail($sformatf("bench: ADC A edge %0.2f ns from its planned time", rise_time(0, k) - edge_a));
        pulse_trig(rise_time(0, k - 3) - 10.0, 60.0, marks[0], marks[1]);
        if (marks[0] != k || marks[1] >= 0)
          fail($sformatf("bench: second pulse marks %0d/%0d, planned A alone at %0d", marks[0], marks[1], k));
        marks[1] = target_b;
      end
    join
    #(1000.0);
    abort_watch = 1'b0;
    if (abort_cycle < 0) begin
      fail("bench: the ADC B reset did not abort the train");
      abort_cycle = 0;
    end
    if (calibrate) begin
      if (paired_cycle < 0 || event_a_cycle < 0) begin
        fail("bench: the calibration trigger did not pair");
        return;
      end
      reset_latency = abort_cycle - taken_cycle;
      reset_pair_latency = paired_cycle - a_cycle;
      reset_take_latency = event_a_cycle - a_cycle;
      note($sformatf("calibration: abort %0d cycles after SOFT_RESET is taken, pairing %0d cycles after A's event is sampled",
                     reset_latency, reset_pair_latency));
    end

    // Outcome that the specification gives, where it gives one
    if (paired_cycle >= 0) begin
      distance = paired_cycle - abort_cycle;
      if (!pairs())
        fail("bench: the events of the reset race did not pair by count");
      race_starts(marks, start_a, start_b, new_starts);
      what = $sformatf("trigger paired %s", distance_text(distance, "ADC B reset"));
      if (distance < 0)
        what = {what, ", held and dropped with it"};
      else if (distance == 0)
        what = {what, ", dropped without a start"};
      else
        what = {what, ", dropped because B's start lies before its reset"};
      if (distance == 0)
        hits++;
      drops++;
      note(what);
      drain();
      check_counters_after(what);
    end else begin
      distance = event_a_cycle + reset_pair_latency - reset_take_latency - abort_cycle;
      what = $sformatf("A's event taken where it would pair %s, not paired since B is in reset", distance_text(distance,
                       "ADC B reset"));
      unpaired++;
      note(what);
      drain();

      // A's event is dropped alone after 64 cycles. Whether B's reset also drops and counts B's pending event
      // is not specified, so the count may rise by one or by two.
      read_reg(REG_TRIGGER_DROPS, data);
      if (data[31:16] != 16'(starts))
        fail($sformatf("%s: %0d trains started, expected %0d", what, data[31:16], starts));
      if (data[15:0] < drops + 1 || data[15:0] > drops + 2)
        fail($sformatf("%s: %0d drops, expected %0d or %0d", what, data[15:0], drops + 1, drops + 2));
      note($sformatf("TRIGGER_DROPS rises by %0d for it", data[15:0] - drops));
      drops = data[15:0];
    end
    if (distance == -1)
      covered[0] = 1'b1;
    if (distance == 0)
      covered[1] = 1'b1;
    check_status_marks(ABORTED, STICKY_BITS | RUNNING | HELD, what);
    clear_status();

    // B leaves reset at its second edge
    adc_reset(1);
    adc_b.running = 1'b1;
    #(1000.0);
  endtask

  task automatic test_abort_adc_reset();
    int       start_a;
    int       start_b;
    int       hits = 0;
    int       unpaired = 0;
    bit [1:0] covered = 2'b00;
    power_on(200.0, 1.0);
    reset_race(0, 1'b1, hits, unpaired, covered);
    for (int cycle = -4; cycle <= 4; cycle++)
      reset_race(cycle, 1'b0, hits, unpaired, covered);
    note($sformatf("%0d sweep points paired in the cycle of the ADC B reset abort, and %0d did not pair", hits, unpaired));
    if (covered != 2'b11)
      fail("bench: the sweep missed the cycle of the ADC B reset abort or the one before it");
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    check_no_abort("train after the reset race");
    check_counters_after("train after the reset race");
  endtask

`endif

  // Output and ADC soft resets placed on exact core edges
  // The probes only place the resets and sort the sweep points. The checks are on the output bus, the
  // receiver, STATUS and the counters.
`ifdef BENCH_PROBES

  // Output bus timing
  bit      bus_timing_watch = 1'b0;
  realtime out_clk_rise = 0.0;
  longint  bus_changes = 0;

  always @(posedge out_clk) out_clk_rise = $realtime;

  always @(out_valid or out_data) begin
    real delay;
    delay = $realtime - out_clk_rise;
    if (bus_timing_watch) begin
      bus_changes++;
      if (delay < 1.0 || delay > 7.0)
        fail($sformatf("output bus: out_valid %b out_data 0x%04h changed %0.1f ns after the rising edge of out_clk, outside 1.0 to 7.0 ns",
                       out_valid, out_data, delay));
    end
  end

  // Sends as the receiver takes them: the launch of the last X(0), the words of the current send, and the
  // words and end of the last send
  realtime             send_launch = 0.0;
  bit                  sending = 1'b0;
  int                  send_words = 0;
  logic [WORDS*16-1:0] send_data;
  int                  ended_words = 0;
  logic [WORDS*16-1:0] ended_data;
  realtime             ended_at = 0.0;

  always @(posedge out_valid) send_launch = $realtime;

  always @(posedge out_clk) begin
    if (out_valid === 1'b1) begin
      send_words = sending && send_words < WORDS ? send_words + 1 : 1;
      send_data[16*(send_words-1) +: 16] = out_data;
      sending = 1'b1;
    end else if (sending) begin
      ended_words = send_words;
      ended_data = send_data;
      ended_at = $realtime;
      sending = 1'b0;
    end
  end

  // Sends that a reset cut, kept until their train has come out whole. Each must match it up to the cut, so
  // every send of a buffer starts from X(0).
  typedef struct {
    int                  number;
    int                  words;
    logic [WORDS*16-1:0] data;
  } cut_send_t;

  cut_send_t cut_sends [$];

  function automatic void keep_cut();
    cut_send_t cut;
    if (expected.size() == 0)
      return;
    cut.number = expected[0].number;
    cut.words = ended_words;
    cut.data = ended_data;
    cut_sends.push_back(cut);
  endfunction

  function automatic void check_cuts();
    foreach (cut_sends[i]) begin
      cut_send_t cut = cut_sends[i];
      if (!received.exists(cut.number))
        continue;
      for (int w = 0; w < cut.words; w++)
        if (cut.data[16*w +: 16] !== received[cut.number][16*w +: 16]) begin
          fail($sformatf("a send of train %0d cut after %0d words has 0x%04h at word %0d, the whole train 0x%04h",
                         cut.number, cut.words, cut.data[16*w +: 16], w, received[cut.number][16*w +: 16]));
          break;
        end
    end
    cut_sends.delete();
  endfunction

  // Rise of SOFT_RESET[3], the words the receiver had taken by then, and whether out_clk_int rose on the same
  // core edge
  realtime output_reset_rise = 0.0;
  int      output_reset_words = 0;
  bit      output_reset_on_edge = 1'b0;
  realtime out_clk_int_rise = 0.0;

  always @(posedge dut.u_clock_reset.out_clk_int) out_clk_int_rise = $realtime;

  always @(posedge dut.u_clock_reset.soft_reset[3]) begin
    output_reset_rise = $realtime;
    output_reset_words = sending ? send_words : 0;
    #(1.0);
    output_reset_on_edge = out_clk_int_rise == output_reset_rise;
  end

  // Waits up to a limit for the first output word of a send launched after a given moment
  task automatic wait_launch(input realtime after, input real limit, output bit seen);
    realtime since = $realtime;
    while (send_launch <= after && $realtime - since < limit)
      #(5.0);
    seen = send_launch > after;
  endtask

  function automatic string edge_text(input bit on_edge);
    return on_edge ? "with an out_clk_int edge" : "between out_clk_int edges";
  endfunction

  // Delay from the ring edge that takes SOFT_RESET to the rise of SOFT_RESET[3], for a ring edge mid-way
  // between core edges. The first point guesses it and measures it.
  real output_reset_latency = 0.0;
  int  output_cuts = 0;

  // Send to cut next: the one that sends a cut buffer again, or else the send of a new train
  task automatic send_to_cut(output realtime launch);
    int      start_a;
    int      start_b;
    realtime since;
    bit      seen;
    if (expected.size() > 0) begin
      wait_launch(output_reset_rise, 20000.0, seen);
      if (seen) begin
        launch = send_launch;
        return;
      end
      fail($sformatf("output reset after %0d words of a send: the cut buffer was not sent again within 20 us",
                     output_reset_words));
      lose_train(1'b1);
    end
    quick_train($realtime + 300.0, start_a, start_b);
    since = $realtime;
    wait_launch(since, 60000.0, seen);
    if (!seen)
      fail("bench: the send of a new train did not start");
    launch = send_launch;
  endtask

  // One output reset whose SOFT_RESET[3] is planned to rise on the launch edge of a given word of a send, or
  // one core edge later. The ring clock is moved so that the frame is taken mid-way between core edges. A
  // frame can be placed from two ring periods on, so in a send that has just begun the earliest reset lands
  // at about word 400.
  task automatic output_reset_point(input realtime launch, input int word, input bit between_edges, input bit calibrate,
                                    output int words_before, output bit on_edge, output int received);
    realtime target;
    realtime taken;
    realtime frame_start;
    realtime previous = output_reset_rise;
    words_before = -1;
    on_edge = 1'b0;
    received = -1;

    target = launch + real'(word) * 2.0 * core_period + (between_edges ? core_period : 0.0);
    taken = target - (calibrate ? 3.5 * core_period : output_reset_latency);
    taken += core_period / 2.0 - core_phase_of(taken);
    frame_start = taken - 48.5 * ring.period;
    if (frame_start < $realtime + 2.0 * ring.period + 1.0) begin
      fail($sformatf("bench: the send started too late to place a reset at word %0d", word));
      return;
    end
    wait_until(frame_start - 3.0 * ring.period);
    align_ring(frame_start);
    wait_until(frame_start - 1.0);
    monitor.allow_cut = 1'b1;
    write_reg(REG_SOFT_RESET, 32'h8);
    monitor.allow_cut = 1'b0;
    if (output_reset_rise == previous) begin
      fail("bench: SOFT_RESET[3] did not rise");
      return;
    end
    if (calibrate) begin
      output_reset_latency = output_reset_rise - taken;
      note($sformatf("calibration: SOFT_RESET[3] rises %0.1f ns after the ring edge that takes the write",
                     output_reset_latency));
    end
    words_before = output_reset_words;
    on_edge = output_reset_on_edge;
    if (ended_at > output_reset_rise)
      received = ended_words;
    else
      fail($sformatf("output reset after %0d words of a send, %s: the send did not end", words_before,
                     edge_text(on_edge)));

    if (received >= 0 && received < WORDS) begin
      output_cuts++;
      keep_cut();
      note($sformatf("SOFT_RESET[3] rose after %0d words, %s; the receiver took %0d words, so the buffer must be sent again",
                     words_before, edge_text(on_edge), received));
    end else if (received == WORDS) begin
      note($sformatf("SOFT_RESET[3] rose after %0d words, %s; the receiver took all %0d words, so the buffer must not be sent again",
                     words_before, edge_text(on_edge), received));
      wait_until(output_reset_rise + 5000.0);
      if (send_launch > output_reset_rise)
        fail($sformatf("output reset after %0d words, %s: all %0d words were taken, but the buffer was sent again",
                       words_before, edge_text(on_edge), WORDS));
    end
  endtask

  task automatic test_output_reset_window();
    int      start_a;
    int      start_b;
    int      words_before;
    bit      on_edge;
    int      received;
    bit      middle_hits [2] = '{1'b0, 1'b0};
    bit      end_hits [3][2];
    bit      received_hits [3] = '{1'b0, 1'b0, 1'b0};
    realtime launch;
    power_on(200.0, 1.0);
    bus_timing_watch = 1'b1;
    foreach (end_hits[i, j])
      end_hits[i][j] = 1'b0;
    single_train($realtime + 300.0, start_a, start_b);
    drain();

    // Halfway through the send of a new train, on both kinds of core edge. The first point measures the delay
    // of the reset, and the next one takes the other kind of edge.
    for (int attempt = 0; attempt < 3 && !(middle_hits[0] && middle_hits[1]); attempt++) begin
      send_to_cut(launch);
      output_reset_point(launch, 416, middle_hits[1], attempt == 0, words_before, on_edge, received);
      middle_hits[on_edge] = 1'b1;
      drain();
      check_cuts();
    end
    if (!middle_hits[0] || !middle_hits[1])
      fail($sformatf("bench: no output reset in the middle of a send rose %s", edge_text(!middle_hits[1])));

    // Around the last word, each core edge from the launch of word 762 to one edge after the send
    for (int word = 762; word <= WORDS; word++)
      for (int between_edges = 0; between_edges < 2; between_edges++) begin
        send_to_cut(launch);
        output_reset_point(launch, word, between_edges, 1'b0, words_before, on_edge, received);
        if (words_before >= WORDS - 3 && words_before < WORDS)
          end_hits[words_before - (WORDS - 3)][on_edge] = 1'b1;
        if (received >= WORDS - 3 && received < WORDS)
          received_hits[received - (WORDS - 3)] = 1'b1;
      end
    drain();
    for (int i = 0; i < 3; i++) begin
      for (int kind = 0; kind < 2; kind++)
        if (!end_hits[i][kind])
          fail($sformatf("bench: no output reset rose after %0d words %s", WORDS - 3 + i, edge_text(kind)));
      if (!received_hits[i])
        fail($sformatf("bench: no output reset left the receiver with %0d words", WORDS - 3 + i));
    end
    check_cuts();

    // A train after the sweep, and every train out exactly once
    quick_train($realtime + 300.0, start_a, start_b);
    drain();
    if (trains_checked != trains_expected)
      fail($sformatf("output resets: %0d trains came out whole, %0d were started", trains_checked, trains_expected));
    if (monitor.abandoned != output_cuts)
      fail($sformatf("output resets: the receiver abandoned %0d sends, the resets cut %0d", monitor.abandoned,
                     output_cuts));
    note($sformatf("%0d output resets cut a send, %0d bus changes timed", output_cuts, bus_changes));
    check_status_marks(32'h0, STICKY_BITS | RUNNING | HELD, "the output resets");
    check_counters_after("the output resets");
  endtask

  // Core and output reset in one write, at a given word of a send
  task automatic core_output_reset(input int word, input realtime send_delay);
    int      start_a;
    int      start_b;
    int      cuts = monitor.abandoned;
    int      checked = trains_checked;
    realtime taken;
    realtime previous = output_reset_rise;
    string   what = $sformatf("SOFT_RESET = 0xC planned at word %0d of a send", word);

    quick_train($realtime + 300.0, start_a, start_b);
    wait_frame_slot(train_end(start_a, start_b) + send_delay + real'(word) * 2.0 * core_period - 100.0, taken);
    monitor.allow_cut = 1'b1;
    write_reg(REG_SOFT_RESET, 32'hC);
    monitor.allow_cut = 1'b0;
    core_reset();
    if (output_reset_rise == previous || output_reset_words == 0 || output_reset_words >= WORDS)
      fail($sformatf("bench: %s did not come during the send", what));
    else
      note($sformatf("SOFT_RESET = 0xC rose after %0d words of the send", output_reset_words));
    if (ended_at > output_reset_rise && ended_words < WORDS)
      keep_cut();
    drain();
    check_cuts();
    if (monitor.abandoned != cuts + 1)
      fail($sformatf("%s: the receiver abandoned %0d sends, expected 1", what, monitor.abandoned - cuts));
    if (trains_checked != checked + 1)
      fail($sformatf("%s: %0d trains came out whole, expected 1", what, trains_checked - checked));
    check_status_marks(32'h0, STICKY_BITS | RUNNING | HELD, what);
    check_counters_after(what);
  endtask

  task automatic test_reset_core_output();
    int      start_a;
    int      start_b;
    int      words [3] = '{40, 384, 700};
    bit      seen;
    realtime send_delay;
    power_on(200.0, 1.0);
    bus_timing_watch = 1'b1;

    // Delay from a train's last sample to its first output word
    single_train($realtime + 300.0, start_a, start_b);
    wait_launch($realtime, 60000.0, seen);
    send_delay = send_launch - train_end(start_a, start_b);
    drain();

    foreach (words[i])
      core_output_reset(words[i], send_delay);
    quick_train($realtime + 300.0, start_a, start_b);
    drain();
    check_no_abort("the train after the core and output resets");
    check_counters_after("the train after the core and output resets");
  endtask

  // Rises of SOFT_RESET[0] and [1], and the releases of both ADC domains
  realtime adc_reset_rise [2] = '{0.0, 0.0};
  realtime adc_release [2] = '{0.0, 0.0};

  always @(posedge dut.u_clock_reset.soft_reset[0]) adc_reset_rise[0] = $realtime;
  always @(posedge dut.u_clock_reset.soft_reset[1]) adc_reset_rise[1] = $realtime;
  always @(posedge dut.u_clock_reset.rst_adca_n) adc_release[0] = $realtime;
  always @(posedge dut.u_clock_reset.rst_adcb_n) adc_release[1] = $realtime;

  // trig rises about 150 ns into the reset pulse of one side and stays high for 2 us. The side in reset must
  // make no event, so the other side's event is dropped alone and nothing starts.
  task automatic trigger_during_reset(input int adc);
    string       side = adc ? "B" : "A";
    string       what = $sformatf("trig rising during the ADC %s reset", side);
    realtime     since = $realtime;
    realtime     rise;
    longint      words = monitor.words_seen;
    int          marks [2];
    fork
      write_reg(REG_SOFT_RESET, adc == 0 ? 32'h1 : 32'h2);
      begin
        wait (adc_reset_rise[adc] > since);
        rise = clear_time($realtime + 150.0);
        wait_until(rise);
        adc_a.forget_marks();
        adc_b.forget_marks();
        trig = 1'b1;
        #(2000.0);
        trig = 1'b0;
        #(25.0);
      end
    join
    adc_reset(adc);
    if (adc_release[adc] < rise)
      fail($sformatf("bench: ADC %s left its reset before trig rose", side));
    marks[0] = adc_a.marks.size() > 0 ? int'(adc_a.marks[0]) : -1;
    marks[1] = adc_b.marks.size() > 0 ? int'(adc_b.marks[0]) : -1;
    if (marks[1 - adc] < 0)
      fail($sformatf("bench: trig was not seen by ADC %s", adc ? "A" : "B"));
    count[1 - adc] = (count[1 - adc] + 1) & 3;
    event_mark[1 - adc] = marks[1 - adc];
    note($sformatf("trig rose %0.1f ns into the ADC %s reset pulse, %0.1f ns before the side left reset", rise -
                   adc_reset_rise[adc], side, adc_release[adc] - rise));
    lone_drop();
    check_status_marks(32'h0, STICKY_BITS | RUNNING | HELD, what);
    check_counters_after(what);
    wait_until(rise + 100000.0);
    if (monitor.words_seen != words)
      fail($sformatf("%s: %0d output words in the 100 us after it, expected none", what, monitor.words_seen - words));
  endtask

  // trig rises between the release of one side and that side's first edge after it, so both sides must take it
  task automatic trigger_after_release(input int adc);
    string   side = adc ? "B" : "A";
    string   what = $sformatf("trig at the first edge after the ADC %s release", side);
    realtime since = $realtime;
    realtime when = 0.0;
    int      first;
    int      marks [2];
    int      mark;
    fork
      write_reg(REG_SOFT_RESET, adc == 0 ? 32'h1 : 32'h2);
      begin
        wait (adc_release[adc] > since);
        adc_reset(adc);
        first = mark_for(adc, $realtime + 0.5) - 3;
        for (realtime t = rise_time(adc, first) - 2.0; t > adc_release[adc] + 2.0 && when == 0.0; t -= 0.5)
          if (clear_time(t) == t)
            when = t;
        if (when == 0.0) begin
          fail($sformatf("bench: no trig time before the first ADC %s edge after its release is clear of ADC %s",
                         side, adc ? "A" : "B"));
        end else begin
          note($sformatf("trig rises %0.1f ns after the ADC %s release, %0.1f ns before its next edge",
                         when - adc_release[adc], side, rise_time(adc, first) - when));
          fire(when, 100.0, marks[0], marks[1]);
        end
      end
    join
    if (when == 0.0)
      return;
    mark = marks[adc];
    if (mark != first + 3)
      fail($sformatf("bench: %s marks sample %0d, planned %0d", what, mark, first + 3));
    if (!pairs())
      fail($sformatf("bench: %s did not pair", what));
    check_marks(marks[0], marks[1]);
    if (((mark + delta[adc]) & 3) != 3)
      fail($sformatf("%s: ADC %s marks index %0d mod 4, expected 3", what, side, (mark + delta[adc]) & 3));
    expect_train(next_train(start_for(0, marks[0]), start_for(1, marks[1]), 1'b0));
    drain();
    check_no_abort(what);
    check_counters_after(what);
  endtask

  task automatic test_trigger_in_reset();
    int start_a;
    int start_b;
    power_on(200.0, 1.0);
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    for (int adc = 0; adc < 2; adc++) begin
      trigger_during_reset(adc);
      trigger_after_release(adc);
    end
    single_train($realtime + 300.0, start_a, start_b);
    drain();
    check_no_abort("the train after the ADC resets");
    check_counters_after("the train after the ADC resets");
  endtask

`endif

  // Watchdog
  // The run over several laps of the write index gets 4 ms.
  realtime watchdog_time = 3.0e6;

  initial begin
`ifdef BENCH_PROBES
    if ($test$plusargs("test=start_after_wrap"))
      watchdog_time = 4.0e6;
`endif
    #(watchdog_time);
    fail($sformatf("watchdog: the test did not finish in %0.0f ms", watchdog_time / 1.0e6));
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
`ifdef BENCH_PROBES
      "abort_pairing": test_abort_pairing();
      "core_reset_event": test_core_reset_event();
      "start_after_wrap": test_start_after_wrap();
      "abort_overrun": test_abort_overrun();
      "abort_adc_reset": test_abort_adc_reset();
      "output_reset_window": test_output_reset_window();
      "reset_core_output": test_reset_core_output();
      "trigger_in_reset": test_trigger_in_reset();
`else
      "abort_pairing", "core_reset_event", "abort_overrun", "abort_adc_reset", "output_reset_window",
      "reset_core_output", "trigger_in_reset":
        fail($sformatf("test %s needs the dut probes, which this build leaves out (define BENCH_PROBES)", test_name));
      "start_after_wrap":
        fail($sformatf("test %s runs outside the sign-off list and builds only with BENCH_PROBES", test_name));
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
