// LMS tap update of one pilot bunch
// The set's taps are captured while the bunch's lanes read them. Each slot four residuals leave
// the bottom of the line final, and their taps are updated over the next four cycles. In slot
// n+3 the new c is summed from the new taps 4 to 11, and the whole set waits here until the
// write-back slot takes it one column per cycle.
module lms_update #(
  parameter int LANES = 7
) (
  input  logic                   clk,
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
      amplitude <= '0;
    end else if (discard || write_back_done) begin
      pending   <= 1'b0;
    end else if (begin_update) begin
      pending   <= 1'b1;
      collected <= '0;
      amplitude <= update_amplitude;
    end else if (collect && pending && collected != 5'(SLOTS)) begin
      collected <= collected + 5'd1;
    end
  end

  assign ready = pending && collected == 5'(SLOTS);

  // Final residuals
  logic [3:0][23:0] residual;
  logic [2:0]       issue_count;
  logic [6:0]       residual_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= '0;
    end else if (collect && pending && !discard && collected != 5'(SLOTS)) begin
      issue_count   <= 3'd4;
      residual_base <= 7'(4 * collected);
      for (int i = 0; i < 4; i++)
        residual[i] <= {{8{settled_samples[i][11]}}, settled_samples[i], 4'd0} - settled[i];
    end else if (issue_count != 3'd0) begin
      issue_count <= issue_count - 3'd1;
    end
  end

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

  // New c
  always_ff @(posedge clk) begin
    if (sum_stage_valid[1])
      new_correction <= (sum_first ? 35'sd0 : new_correction) + 35'(product);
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

  // Tap store
  for (genvar index = 0; index < TAPS; index++) begin : g_tap
    always_ff @(posedge clk) begin
      if (delta_valid && delta_index == 7'(index))
        tap[index] <= new_tap;
      else if (capture_valid && capture_column == 4'(index % 12))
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
