// Four-state check that no output of bpm_top is unknown after rst_n
`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_PERIOD = 6.4;
  localparam real ADC_PERIOD = 20.0;
  localparam real RING_PERIOD = 100.0;

  // Shortest legal rst_n pulse
  localparam real RESET_LENGTH = 100.0;

  // Every synchronizer leaves reset within three edges of its own clock after rst_n rises.
  // The ring domain is the slowest at 3 x 100 ns. The output domain waits for the divider
  // (3 x 6.4 ns) and then for three out_clk_int edges (3 x 12.8 ns), 57.6 ns in all.
  localparam real RELEASE_TIME = 3 * RING_PERIOD;

  // The window holds 50 ring_clk and 781 core_clk cycles, several times the c table
  // recomputation that follows a reset (five sets in about 80 core cycles).
  localparam real CHECK_TIME = 5000.0;

  localparam int REPORT_LIMIT = 10;

  logic        core_clk = 1'b0;
  logic        adca_clk = 1'b0;
  logic        adcb_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [11:0] adca_data = '0;
  logic [11:0] adcb_data = '0;
  logic        trig = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_frame = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         out_clk;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         ring_out;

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

  // Clocks
  // The ADC and ring clocks start at odd offsets so that no edge of theirs meets a core edge.
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(3.1);
    forever #(ADC_PERIOD / 2.0) adca_clk = ~adca_clk;
  end

  initial begin
    #(11.7);
    forever #(ADC_PERIOD / 2.0) adcb_clk = ~adcb_clk;
  end

  initial begin
    #(13.7);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Output check on both core_clk edges
  bit      checking = 1'b0;
  longint  samples = 0;
  longint  unknown_samples = 0;
  realtime first_unknown = 0.0;

  always @(core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({out_valid, out_clk, ring_out, out_data})) begin
        if (unknown_samples == 0)
          first_unknown = $realtime;
        if (unknown_samples < REPORT_LIMIT)
          $error("unknown output at %0.1f ns: out_valid %b out_clk %b ring_out %b out_data %b",
                 $realtime, out_valid, out_clk, ring_out, out_data);
        unknown_samples++;
      end
    end
  end

  // Reset and check window
  // With +no_reset the pulse is left out, so every flop keeps its unknown start value.
  // An output must be unknown before the reset, or the run did not start from x.
  bit      skip_reset;
  bit      start_unknown;

  initial begin
    skip_reset = $test$plusargs("no_reset");

    #(200.0);
    start_unknown = $isunknown({out_valid, out_clk, ring_out, out_data});
    $display("before reset: out_valid %b out_clk %b ring_out %b out_data %h",
             out_valid, out_clk, ring_out, out_data);

    if (skip_reset) begin
      $display("rst_n held high, no reset pulse");
      #(RESET_LENGTH);
    end else begin
      rst_n = 1'b0;
      #(RESET_LENGTH);
      rst_n = 1'b1;
      $display("rst_n low for %0.1f ns, released at %0.1f ns", RESET_LENGTH, $realtime);
    end

    #(RELEASE_TIME);
    checking = 1'b1;
    $display("checking from %0.1f ns to %0.1f ns", $realtime, $realtime + CHECK_TIME);
    #(CHECK_TIME);
    checking = 1'b0;

    // Verdict
    $display("%0d samples on both core_clk edges, %0d with an unknown output", samples, unknown_samples);
    if (!start_unknown)
      $error("every output was known before the reset, so the start state was not unknown");
    if (unknown_samples > 0)
      $error("first unknown output at %0.1f ns", first_unknown);
    if (start_unknown && unknown_samples == 0 && samples > 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL");
    $finish;
  end

endmodule
