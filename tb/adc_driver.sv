// One dual-channel ADC with its forwarded clock and DDR data pins
`timescale 1ns/1ps

module adc_driver (
  output logic        adc_clk,
  output logic [11:0] adc_data,
  input  logic        trig
);

  localparam int HISTORY = 32768;

  // Clock settings
  real period = 20.0;
  real phase = 1.0;
  real data_delay = 2.5;
  real stretch = 0.0;
  bit  running = 1'b0;

  // The four periods after sample squeeze_from are shortened by squeeze each. It must stay below the
  // 7.5 ns that the low phase has left after the data change.
  int unsigned squeeze_from = 0;
  real         squeeze = 0.0;

  // Sample k completes at rising edge k, counted from the first edge
  int unsigned edges = 0;
  realtime     last_rise = 0.0;
  bit [23:0]   sent [HISTORY];
  bit [23:0]   queued [$];

  // Trigger events as the sample number they mark
  bit          trig_at_last_rise = 1'b0;
  int unsigned marks [$];

  initial begin
    adc_clk = 1'b0;
    adc_data = '0;
    foreach (sent[k]) sent[k] = '0;
  end

  always begin
    bit [23:0] word;
    real       low_extra;
    wait (running);

    // Rising edge completes a sample
    adc_clk = 1'b1;
    last_rise = $realtime;
    if (trig && !trig_at_last_rise)
      marks.push_back(edges + 3);
    trig_at_last_rise = trig;
    edges++;

    // Next sample goes out in two halves
    word = queued.size() > 0 ? queued.pop_front() : '0;
    sent[edges % HISTORY] = word;
    #(data_delay) adc_data = {word[17:12], word[5:0]};
    #(period / 2.0 - data_delay) adc_clk = 1'b0;
    #(data_delay) adc_data = {word[23:18], word[11:6]};
    low_extra = stretch;
    stretch = 0.0;
    if (squeeze > 0.0 && edges - 1 >= squeeze_from && edges - 1 < squeeze_from + 4)
      low_extra -= squeeze;
    #(period / 2.0 - data_delay + low_extra);
  end

  task automatic start();
    #(phase) running = 1'b1;
  endtask

  // Moves every later rising edge by a delay, with one long low phase. It returns once the edge count
  // and time of the moved edge are recorded.
  task automatic shift(input real delay);
    stretch = delay;
    @(posedge adc_clk);
    @(posedge adc_clk);
    #(1.0);
  endtask

  // Stops after the current cycle, with the clock low
  task automatic stop();
    running = 1'b0;
  endtask

  task automatic push(input bit [23:0] word);
    queued.push_back(word);
  endtask

  // Channel value of sample k as a signed number
  function automatic int channel(input int unsigned k, input int ch);
    bit [23:0] word = sent[k % HISTORY];
    return ch == 0 ? int'(signed'(word[11:0])) : int'(signed'(word[23:12]));
  endfunction

  // Expected time of the rising edge that completes sample k
  function automatic realtime rise_time(input int unsigned k);
    return last_rise + (real'(k) - real'(edges - 1)) * period;
  endfunction

  function automatic void forget_marks();
    marks.delete();
  endfunction

endmodule
