// LMS tap update of one pilot bunch
// The set's taps are captured while the bunch's lanes read them. Each slot four residuals leave
// the bottom of the line final, and their taps are updated over the next four cycles. In slot
// n+3 the new c is summed from the new taps 4 to 11, and the whole set waits here until the
// write-back slot takes it one column per cycle.
module lms_update #(
  parameter int LANES = 7
) (
  input  logic                   clk,
  input  logic                   free_clk,
  input  logic                   engine_enable,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic                   in_slot,
  input  logic [3:0]             cycle,
  input  logic                   begin_update,
  input  logic signed [15:0]     update_amplitude,
  input  logic                   capture_valid,
  input  logic [3:0]             capture_column,
  input  logic [LANES-1:0][15:0] capture_taps,
  input  logic                   collect,
  input  logic [3:0][23:0]       settled,
  input  logic [3:0][11:0]       settled_samples,
  input  logic [5:0]             step,
  input  logic [127:0]           weight,
  input  logic                   discard,
  input  logic                   write_back_done,
  input  logic [3:0]             write_column,
  output logic [63:0]            write_word0,
  output logic [63:0]            write_word1,
  output logic                   pending,
  output logic                   ready,
  output logic signed [34:0]     new_correction
);

  localparam int TAPS = 12 * LANES;
  localparam int SLOTS = 3 * LANES;

  logic [TAPS-1:0][15:0] tap;

  // Update state
  logic [4:0]           collected;
  logic signed [15:0]   amplitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      collected <= '0;
    end else if (discard || write_back_done) begin
      pending   <= 1'b0;
    end else if (begin_update) begin
      pending   <= 1'b1;
      collected <= '0;
    end else if (collect && pending && collected != 5'(SLOTS)) begin
      collected <= collected + 5'd1;
    end
  end

  logic amplitude_clk;

  clock_gate u_gate_amplitude (
    .clk         (free_clk),
    .enable      (engine_enable && !(discard || write_back_done) && begin_update),
    .test_enable (scan_en),
    .gated_clk   (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk or negedge rst_n) begin
    if (!rst_n)
      amplitude <= '0;
    else
      amplitude <= update_amplitude;
  end

  assign ready = pending && collected == 5'(SLOTS);

  // Final residuals
  logic [3:0][23:0] residual;
  logic [3:0][23:0] next_residual;
  logic [2:0]       issue_count;
  logic [6:0]       residual_base;
  logic             residual_load;

  assign residual_load = collect && pending && !discard && collected != 5'(SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issue_count <= '0;
    else if (residual_load)
      issue_count <= 3'd4;
    else if (issue_count != 3'd0)
      issue_count <= issue_count - 3'd1;
  end

  for (genvar i = 0; i < 4; i++) begin : g_next_residual
    assign next_residual[i] = {{8{settled_samples[i][11]}}, settled_samples[i], 4'd0} - settled[i];
  end

  // Six gates: the 96 residual bits in runs of 20 across the words, and the base on its own
  logic [5:0] residual_clk;

  for (genvar cluster = 0; cluster < 6; cluster++) begin : g_residual_cluster
    clock_gate u_gate_residual (
      .clk         (free_clk),
      .enable      (engine_enable && residual_load),
      .test_enable (scan_en),
      .gated_clk   (residual_clk[cluster])
    );
  end

  for (genvar position = 0; position < 96; position++) begin : g_residual_bit
    always_ff @(posedge residual_clk[position / 20])
      residual[position / 24][position % 24] <= next_residual[position / 24][position % 24];
  end

  always_ff @(posedge residual_clk[5])
    residual_base <= 7'(4 * collected);

  // Residual times amplitude, or new tap times weight for c
  logic               correction_issue;
  logic [2:0]         correction_term;
  logic [1:0]         residual_index;
  logic signed [23:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [41:0] rounding;
  logic signed [41:0] product;

  assign correction_issue = pending && in_slot && collected == 5'd3 && cycle >= 4'd1 && cycle <= 4'd8;
  assign correction_term  = 3'(cycle - 4'd1);
  assign residual_index   = 2'(3'd4 - issue_count);

  always_comb begin
    if (issue_count != 3'd0) begin
      operand_a = residual[residual_index];
      operand_b = amplitude;
      rounding  = (step == 6'd0 || step > 6'd40) ? 42'sd0 : (42'sd1 <<< (step - 6'd1));
    end else begin
      operand_a = 24'($signed(tap[4 + int'(correction_term)]));
      operand_b = weight[16 * correction_term +: 16];
      rounding  = 42'sd0;
    end
  end

  pipelined_multiplier #(
    .A_WIDTH   (24),
    .B_WIDTH   (16),
    .LOW_WIDTH (8),
    .P_WIDTH   (42)
  ) u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .addend  (rounding),
    .product (product)
  );

  // Operation tags alongside the multiplier
  logic [1:0]       tap_stage_valid;
  logic [1:0]       sum_stage_valid;
  logic [1:0][6:0]  tap_stage_index;
  logic             sum_first;
  logic [1:0]       first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_stage_valid <= '0;
      sum_stage_valid <= '0;
    end else begin
      tap_stage_valid <= {tap_stage_valid[0], issue_count != 3'd0};
      sum_stage_valid <= {sum_stage_valid[0], issue_count == 3'd0 && correction_issue};
    end
  end

  always_ff @(posedge clk) begin
    tap_stage_index <= {tap_stage_index[0], residual_base + 7'(residual_index)};
    first_stage     <= {first_stage[0], correction_term == 3'd0};
  end

  assign sum_first = first_stage[1];

  // New c, on two gates
  logic signed [34:0] next_correction;

  assign next_correction = (sum_first ? 35'sd0 : new_correction) + 35'(product);

  for (genvar cluster = 0; cluster < 2; cluster++) begin : g_correction_cluster
    localparam int LOW  = 35 * cluster / 2;
    localparam int HIGH = 35 * (cluster + 1) / 2 - 1;

    logic cluster_clk;

    clock_gate u_gate_new_correction (
      .clk         (free_clk),
      .enable      (engine_enable && sum_stage_valid[1]),
      .test_enable (scan_en),
      .gated_clk   (cluster_clk)
    );

    always_ff @(posedge cluster_clk)
      new_correction[HIGH:LOW] <= next_correction[HIGH:LOW];
  end

  // Step, then add and saturate
  logic               delta_valid;
  logic [6:0]         delta_index;
  logic signed [17:0] delta;
  logic signed [15:0] old_tap;
  logic signed [41:0] shifted;

  assign shifted = product >>> step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delta_valid <= 1'b0;
    else
      delta_valid <= tap_stage_valid[1];
  end

  always_ff @(posedge clk) begin
    delta_index <= tap_stage_index[1];
    old_tap     <= tap[tap_stage_index[1]];
    if (step > 6'd40)
      delta <= '0;
    else if (shifted > 42'sd131071)
      delta <= 18'sd131071;
    else if (shifted < -42'sd131072)
      delta <= -18'sd131072;
    else
      delta <= 18'(shifted);
  end

  logic signed [18:0] updated;
  logic [15:0]        new_tap;

  assign updated = 19'(old_tap) + 19'(delta);
  assign new_tap = (updated > 19'sd32767) ? 16'h7fff : (updated < -19'sd32768) ? 16'h8000 : updated[15:0];

  // Tap store, a gate per tap
  for (genvar index = 0; index < TAPS; index++) begin : g_row
    logic updating;
    logic capturing;
    logic row_clk;

    assign updating  = delta_valid && delta_index == 7'(index);
    assign capturing = capture_valid && capture_column == 4'(index % 12);

    clock_gate u_gate_tap (
      .clk         (free_clk),
      .enable      (engine_enable && (updating || capturing)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (updating)
        tap[index] <= new_tap;
      else
        tap[index] <= capture_taps[index / 12];
    end
  end

  // Write-back words, one column per cycle
  // The first half of the groups go to SRAM 0 and the rest to SRAM 1. Fields without a group
  // are written as 0, since no read ever returns them.
  localparam int FIRST_HALF = (LANES + 1) / 2;

  for (genvar field = 0; field < 8; field++) begin : g_word
    localparam int GROUP = (field < 4) ? field : FIRST_HALF + field - 4;
    localparam bit USED = (field >= 4 || field < FIRST_HALF) && GROUP < LANES;

    logic [15:0] value;

    if (USED) begin : g_used
      assign value = tap[12 * GROUP + int'(write_column)];
    end else begin : g_unused
      assign value = '0;
    end

    if (field < 4) begin : g_first
      assign write_word0[16 * field +: 16] = value;
    end else begin : g_second
      assign write_word1[16 * (field - 4) +: 16] = value;
    end
  end

endmodule
