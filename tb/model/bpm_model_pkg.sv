// Bit-exact reference model of the Fatsia-BPM data path

package bpm_model_pkg;

  localparam int BUNCHES = 256;
  localparam int TRAIN_SAMPLES = 4 * BUNCHES + 4;
  localparam int TAP_SETS = 5;
  localparam int MAX_TAPS = 96;
  localparam int WEIGHTS = 8;
  localparam int INDEX_MASK = 32'h7fff;
  localparam int MAX_OFFSET = 250;
  localparam bit [15:0] NO_POSITION = 16'h8000;
  localparam bit [47:0] MARKER_WORD = {3{16'h8000}};

  // Engine arrays are indexed by train sample number plus STORE_BASE, so the
  // prediction of a bunch carried over a contiguous start can reach back four samples.
  localparam int STORE_BASE = 16;
  localparam int STORE_SIZE = STORE_BASE + TRAIN_SAMPLES + MAX_TAPS + 16;

  // Fixed-point arithmetic

  function automatic int wrap24(longint value);
    bit signed [23:0] low;
    low = value[23:0];
    return int'(low);
  endfunction

  function automatic shortint sat16(longint value);
    if (value > 32767)
      return shortint'(32767);
    if (value < -32768)
      return shortint'(-32768);
    return shortint'(value);
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  // Cancellation engine

  class engine_model;
    int lanes;
    int tap_count;
    shortint taps[TAP_SETS][MAX_TAPS];
    shortint weight_live[WEIGHTS];

    // Train configuration, taken at train start
    shortint weight[WEIGHTS];
    int tap_set;
    bit pilot;
    int step;
    int threshold;
    longint c_value;

    // Train state
    int sample_store[STORE_SIZE];
    int line[STORE_SIZE];
    int residual[STORE_SIZE];
    int received;
    int next_bunch;
    int last_line_amplitude;
    bit pending_valid;
    int pending_bunch;
    int pending_q[MAX_TAPS];
    bit train_active;
    bit train_complete;

    // LMS update in flight
    bit update_pending;
    int update_bunch;
    int update_amplitude;
    shortint update_taps[MAX_TAPS];

    // Results and counts
    shortint amplitudes[$];
    int lms_skips;
    int lms_updates;

    // Create an engine with 12 * lanes taps; taps and weights start at zero
    function new(int lane_count = 7);
      lanes = lane_count;
      tap_count = 12 * lanes;
      foreach (taps[set, t])
        taps[set][t] = 0;
      foreach (weight_live[i])
        weight_live[i] = 0;
      clear_state();
    endfunction

    // Tap register write; taps at or beyond 12 * lanes are ignored
    function void set_tap(int set, int t, int value);
      if (set < TAP_SETS && t < tap_count)
        taps[set][t] = shortint'(value);
    endfunction

    // Tap register read; taps at or beyond 12 * lanes read 0
    function shortint get_tap(int set, int t);
      if (set >= TAP_SETS || t >= tap_count)
        return 0;
      return taps[set][t];
    endfunction

    // Live matched-filter weight register write
    function void set_weight(int index, int value);
      weight_live[index] = shortint'(value);
    endfunction

    // Loop correction constant of a set from the live weights, as in the c table
    function longint c_of(int set);
      return correction_constant(weight_live, set);
    endfunction

    // Start a train with the shadow configuration. A contiguous start keeps the line and the last
    // amplitude if the tap set stays, and otherwise only the last four samples.
    function void start_train(bit contiguous, shortint weights[WEIGHTS], int set, bit pilot_train,
                              int lms_step, int lms_threshold);
      int previous_set = tap_set;

      if (train_active)
        $error("engine_model: train started while one is running");
      if (contiguous && !train_complete)
        $error("engine_model: contiguous start without a complete previous train");

      weight = weights;
      tap_set = (set > TAP_SETS - 1) ? TAP_SETS - 1 : set;
      pilot = pilot_train;
      step = lms_step & 63;
      threshold = lms_threshold & 32'hffff;
      c_value = correction_constant(weight, tap_set);
      update_pending = 0;

      if (contiguous)
        shift_state();
      else
        clear_state();
      if (contiguous && tap_set != previous_set)
        clear_line();

      received = contiguous ? 4 : 0;
      next_bunch = 0;
      train_active = 1;
      train_complete = 0;
    endfunction

    // Feed the next train sample; completes a slot and queues a(n) every fourth sample after the first eight
    function void push_sample(shortint x);
      if (!train_active || received >= TRAIN_SAMPLES) begin
        $error("engine_model: sample outside a train");
        return;
      end

      sample_store[STORE_BASE + received] = int'(x);
      received++;
      if (received >= 8 && received % 4 == 0)
        process_slot();
    endfunction

    // First slot of a cleared start: samples 0 to 7, returns a(0)
    function shortint first_slot(shortint x8[8]);
      foreach (x8[i])
        push_sample(x8[i]);
      return amplitudes.pop_back();
    endfunction

    // Any later slot: the four newest samples, returns a(n)
    function shortint slot(shortint x4[4]);
      foreach (x4[i])
        push_sample(x4[i]);
      return amplitudes.pop_back();
    endfunction

    // End or abort of a train. A complete train has already settled its update at bunch 255, so
    // one still pending here was cut off by an abort and is dropped without a count.
    function void end_train();
      update_pending = 0;
      train_active = 0;
    endfunction

    // Bunches processed in the running or last train
    function int bunches_done();
      return next_bunch;
    endfunction

    // Slot processing

    local function longint correction_constant(shortint weights[WEIGHTS], int set);
      longint sum = 0;
      for (int i = 0; i < WEIGHTS; i++)
        sum += longint'(weights[i]) * get_tap(set, 4 + i);
      return sum;
    endfunction

    local function void process_slot();
      int n = next_bunch;
      longint filtered = 0;
      longint correction;
      shortint amplitude;
      int amplitude_line;
      bit lms_bunch;

      // Matched filter. The line holds bunches up to n-2 here, because bunch n-1
      // reaches this window only through the correction term.
      for (int i = 0; i < WEIGHTS; i++) begin
        int k = STORE_BASE + 4 * n + i;
        filtered += longint'(weight[i]) * wrap24(16 * longint'(sample_store[k]) - longint'(line[k]));
      end
      correction = round_shift(c_value * last_line_amplitude, 13);
      amplitude = sat16(round_shift(filtered - correction, 14));

      lms_bunch = pilot && magnitude(longint'(amplitude)) >= longint'(threshold);
      amplitude_line = (pilot && !lms_bunch) ? 0 : int'(amplitude);

      // Previous bunch into the line
      if (pending_valid)
        add_pending();

      // LMS start or skip
      if (lms_bunch) begin
        if (update_pending || n + 3 * lanes > BUNCHES - 1) begin
          lms_skips++;
        end else begin
          update_pending = 1;
          update_bunch = n;
          update_amplitude = int'(amplitude);
          for (int t = 0; t < tap_count; t++)
            update_taps[t] = taps[tap_set][t];
        end
      end

      // LMS write-back in an empty slot
      if (update_pending && n >= update_bunch + 3 * lanes && amplitude_line == 0)
        write_back();

      // No slot left for the write-back
      if (update_pending && n == BUNCHES - 1) begin
        update_pending = 0;
        lms_skips++;
      end

      // Prediction of this bunch, added after the next window is filtered
      for (int t = 0; t < tap_count; t++)
        pending_q[t] = int'(round_shift(longint'(amplitude_line) * taps[tap_set][t], 13));
      pending_valid = 1;
      pending_bunch = n;
      last_line_amplitude = amplitude_line;

      amplitudes.push_back(amplitude);
      next_bunch++;
      if (next_bunch == BUNCHES)
        train_complete = 1;
    endfunction

    local function void add_pending();
      int first = STORE_BASE + 4 * pending_bunch;

      for (int t = 0; t < tap_count; t++)
        line[first + t] = wrap24(longint'(line[first + t]) + longint'(pending_q[t]));

      // No later bunch reaches these four samples
      for (int t = 0; t < 4; t++)
        if (first + t >= STORE_BASE)
          residual[first + t] = wrap24(16 * longint'(sample_store[first + t]) - longint'(line[first + t]));
    endfunction

    local function void write_back();
      int first = STORE_BASE + 4 * update_bunch;
      longint rounding = (step == 0) ? 0 : longint'(1) <<< (step - 1);

      for (int t = 0; t < tap_count; t++)
        taps[tap_set][t] = sat16(longint'(update_taps[t]) +
                                 ((longint'(residual[first + t]) * update_amplitude + rounding) >>> step));
      c_value = correction_constant(weight, tap_set);
      update_pending = 0;
      lms_updates++;
    endfunction

    // Move the carried line, samples and pending bunch down by one train
    local function void shift_state();
      for (int k = 0; k < STORE_SIZE; k++) begin
        bit kept = k + 4 * BUNCHES < STORE_SIZE;
        sample_store[k] = kept ? sample_store[k + 4 * BUNCHES] : 0;
        line[k] = kept ? line[k + 4 * BUNCHES] : 0;
        residual[k] = 0;
      end
      pending_bunch -= BUNCHES;
    endfunction

    local function void clear_state();
      foreach (sample_store[k])
        sample_store[k] = 0;
      clear_line();
    endfunction

    local function void clear_line();
      foreach (line[k]) begin
        line[k] = 0;
        residual[k] = 0;
      end
      pending_valid = 0;
      last_line_amplitude = 0;
    endfunction
  endclass

  // Position unit

  // X or Y of one plane, 0x8000 when the plane sum is at or below the threshold
  function automatic bit [15:0] plane_position(int plus, int minus, int threshold);
    int sum = plus + minus;
    longint quotient;

    if (sum <= threshold)
      return NO_POSITION;
    quotient = ((longint'(plus) - longint'(minus)) * 32768) / longint'(sum);
    if (quotient > 32767)
      quotient = 32767;
    if (quotient < -32767)
      quotient = -32767;
    return quotient[15:0];
  endfunction

  // Intensity, floor of the mean of the four amplitudes
  function automatic bit [15:0] intensity(shortint amplitude[4]);
    int mean = (int'(amplitude[0]) + int'(amplitude[1]) + int'(amplitude[2]) + int'(amplitude[3])) >>> 2;
    if (mean < -32767)
      mean = -32767;
    return mean[15:0];
  endfunction

  // Result word {I, Y, X} of one bunch
  function automatic bit [47:0] position_word(shortint amplitude[4], int threshold);
    return {intensity(amplitude),
            plane_position(int'(amplitude[2]), int'(amplitude[3]), threshold),
            plane_position(int'(amplitude[0]), int'(amplitude[1]), threshold)};
  endfunction

  // X, Y and I of one bunch as signed values
  function automatic void position(shortint amplitude[4], int threshold,
                                   output shortint x, output shortint y, output shortint i);
    bit [47:0] word = position_word(amplitude, threshold);
    x = word[15:0];
    y = word[31:16];
    i = word[47:32];
  endfunction

  // Output word number index (0 to 767) of a train: X, Y, I of bunch 0, then bunch 1, and so on
  function automatic bit [15:0] output_word(bit [47:0] results[BUNCHES], int index);
    bit [47:0] word = results[index / 3];
    return word[16 * (index % 3) +: 16];
  endfunction

  // Train start arithmetic, modulo 2^15

  // Start index S from trigger index T, pre-trigger offset P and slot phase
  function automatic int start_index(int trigger_index, int offset, int phase);
    int limited = (offset > MAX_OFFSET) ? MAX_OFFSET : offset;
    int start = (trigger_index - limited) & INDEX_MASK;
    return (start - ((start - phase) & 3)) & INDEX_MASK;
  endfunction

  // A new train may be held behind the running one
  function automatic bit hold_allowed(int start_new, int start_running);
    int distance = (start_new - start_running) & INDEX_MASK;
    return distance >= 4 * BUNCHES && distance < 16384;
  endfunction

  // A held train may start, its first sample still being in the FIFO
  function automatic bit held_start_allowed(int write_index, int start_new);
    return ((write_index - start_new) & INDEX_MASK) <= 254;
  endfunction

  // The new train continues the running one without a gap
  function automatic bit contiguous_start(int start_new, int start_running);
    return start_new == ((start_running + 4 * BUNCHES) & INDEX_MASK);
  endfunction

endpackage
