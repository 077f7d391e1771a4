// Beam and pickup signal generator for the Fatsia-BPM testbench

package signal_gen_pkg;

  localparam int ELECTRODES = 4;
  localparam int CHANNEL_TAPS = 84;
  localparam int PULSE_TAPS = 8;
  localparam int FILTER_TAPS = 8;

  // A tap value of 2^17 is one ADC count per amplitude unit. The pulse peak of
  // 1/16 count per unit puts the main tap at 8192, so a full-scale ADC pulse is
  // an amplitude of about 32767.
  localparam real TAP_SCALE = 131072.0;
  localparam real PULSE_PEAK = 0.0625;

  // Matched filter gain that makes a(n) equal the bunch amplitude
  localparam real UNIT_GAIN = 134217728.0;

  localparam real SQRT3 = 1.7320508075688772;

  typedef longint unsigned word64;

  class signal_gen;
    real pulse[PULSE_TAPS];
    real response[ELECTRODES][CHANNEL_TAPS];
    real amplitude[ELECTRODES][longint];
    real noise_rms;
    word64 seed;

    // Generator with the default channel of every electrode; noise in ADC counts rms
    function new(word64 random_seed = 1, real noise = 0.0);
      seed = random_seed;
      noise_rms = noise;
      pulse = '{0.25, 0.75, 1.0, 0.55, -0.05, -0.45, -0.45, -0.15};
      foreach (pulse[t])
        pulse[t] = pulse[t] * PULSE_PEAK;
      default_channel();
    endfunction

    // Channel

    // Pulse with three cable echoes per electrode, each on its own cable lengths; a shorter
    // length moves the echoes closer so that they end inside it
    function void default_channel(int length = CHANNEL_TAPS);
      int delays[ELECTRODES][3] = '{'{17, 38, 61}, '{19, 41, 66}, '{16, 36, 58}, '{20, 43, 69}};
      real gains[ELECTRODES][3] = '{'{-0.30, 0.12, -0.050}, '{-0.28, 0.11, -0.045},
                                   '{-0.32, 0.13, -0.055}, '{-0.27, 0.10, -0.040}};

      for (int e = 0; e < ELECTRODES; e++) begin
        reset_channel(e);
        for (int echo = 0; echo < 3; echo++)
          add_echo(e, delays[e][echo] * (length - PULSE_TAPS - 1) / (CHANNEL_TAPS - PULSE_TAPS - 1),
                   gains[e][echo]);
      end
    endfunction

    // Bare pulse over the first eight taps, no echoes
    function void reset_channel(int electrode);
      for (int t = 0; t < CHANNEL_TAPS; t++)
        response[electrode][t] = (t < PULSE_TAPS) ? pulse[t] : 0.0;
    endfunction

    // Echo of the pulse at a delay in samples, spread over one extra tap by the cable
    function void add_echo(int electrode, int delay, real gain);
      for (int t = 0; t <= PULSE_TAPS; t++) begin
        real shape = 0.0;
        if (t < PULSE_TAPS)
          shape += 0.6 * pulse[t];
        if (t > 0)
          shape += 0.4 * pulse[t - 1];
        if (delay + t < CHANNEL_TAPS)
          response[electrode][delay + t] += gain * shape;
      end
    endfunction

    // Quantized tap h(t) of an electrode's channel, 0 beyond the channel
    function shortint tap(int electrode, int t);
      if (t >= CHANNEL_TAPS)
        return 0;
      return saturate(round_real(response[electrode][t] * TAP_SCALE), -32768, 32767);
    endfunction

    // Matched-filter weights m(0..7) for the pulse of electrode 0, shared by all engines.
    // They give unit gain on the bunch and no response to the next bunch's first four samples.
    function void weights(output shortint m[FILTER_TAPS]);
      real own[FILTER_TAPS];
      real next[FILTER_TAPS];
      real own_own = 0.0;
      real own_next = 0.0;
      real next_next = 0.0;
      real determinant;
      real lambda_own;
      real lambda_next;

      foreach (own[i]) begin
        own[i] = tap(0, i);
        next[i] = (i >= 4) ? tap(0, i - 4) : 0.0;
      end
      foreach (own[i]) begin
        own_own += own[i] * own[i];
        own_next += own[i] * next[i];
        next_next += next[i] * next[i];
      end

      determinant = own_own * next_next - own_next * own_next;
      lambda_own = UNIT_GAIN * next_next / determinant;
      lambda_next = -UNIT_GAIN * own_next / determinant;
      foreach (m[i])
        m[i] = saturate(round_real(lambda_own * own[i] + lambda_next * next[i]), -32768, 32767);
    endfunction

    // Beam

    // One bunch whose pulse starts at an absolute sample index; x and y as fractions of full scale
    function void add_bunch(longint start, real intensity, real x, real y);
      amplitude[0][start] = intensity * (1.0 + x);
      amplitude[1][start] = intensity * (1.0 - x);
      amplitude[2][start] = intensity * (1.0 + y);
      amplitude[3][start] = intensity * (1.0 - y);
    endfunction

    // Bunches every spacing slots; spread varies intensity (relative) and position (absolute) at random
    function void add_train(longint start, int count, int spacing, real intensity, real x, real y,
                            real spread = 0.0);
      for (int n = 0; n < count; n += spacing) begin
        longint first = start + 4 * n;
        add_bunch(first,
                  intensity * (1.0 + spread * (2.0 * uniform(4, first) - 1.0)),
                  x + spread * (2.0 * uniform(5, first) - 1.0),
                  y + spread * (2.0 * uniform(6, first) - 1.0));
      end
    endfunction

    // Remove every bunch
    function void clear_beam();
      foreach (amplitude[e])
        amplitude[e].delete();
    endfunction

    // Amplitude of an electrode for the bunch starting at a sample, 0 if there is none
    function real bunch_amplitude(int electrode, longint start);
      return amplitude[electrode].exists(start) ? amplitude[electrode][start] : 0.0;
    endfunction

    // Samples

    // Noise-free electrode signal in ADC counts
    function real analog(int electrode, longint k);
      real sum = 0.0;
      for (int t = 0; t < CHANNEL_TAPS; t++)
        if (amplitude[electrode].exists(k - longint'(t)))
          sum += amplitude[electrode][k - longint'(t)] * response[electrode][t];
      return sum;
    endfunction

    // 12-bit ADC sample of an electrode at an absolute sample index; the same call gives the same value
    function shortint sample(int electrode, longint k);
      real value = analog(electrode, k) + noise_rms * gaussian(electrode, k);
      return saturate(round_real(value), -2048, 2047);
    endfunction

    // Numbers

    local function int round_real(real value);
      if (value >= 0.0)
        return $rtoi(value + 0.5);
      return -$rtoi(0.5 - value);
    endfunction

    local function shortint saturate(int value, int low, int high);
      if (value < low)
        return shortint'(low);
      if (value > high)
        return shortint'(high);
      return shortint'(value);
    endfunction

    // Counter-based generator, so a value depends only on seed, stream and index
    local function word64 mix(word64 value);
      value += 64'h9e37_79b9_7f4a_7c15;
      value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
      return value ^ (value >> 31);
    endfunction

    local function word64 random_bits(int stream, longint index);
      return mix(seed ^ mix((word64'(stream) << 56) ^ word64'(index)));
    endfunction

    local function real uniform(int stream, longint index);
      return (real'(random_bits(stream, index) >> 11) + 0.5) / 9007199254740992.0;
    endfunction

    // Sum of four uniforms scaled to unit variance, bounded at 3.46 sigma
    local function real gaussian(int stream, longint index);
      word64 bits = random_bits(stream, index);
      real sum = 0.0;
      for (int part = 0; part < 4; part++)
        sum += (real'((bits >> (16 * part)) & 64'hffff) + 0.5) / 65536.0;
      return (sum - 2.0) * SQRT3;
    endfunction
  endclass

endpackage
