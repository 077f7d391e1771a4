// Matched filter of one window with the loop correction
// The eight residuals are read two per cycle in slot cycles 1 to 4, before the line shifts, and
// go through two multipliers. The sum starts from the rounding constant minus c times the line
// amplitude of the previous bunch, so the amplitude register holds a(n) from cycle 9 on.
module matched_filter (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               engine_enable,
  input  logic               scan_en,
  input  logic [3:0]         cycle,
  input  logic [7:0][23:0]   window,
  input  logic [15:0][11:0]  samples,
  input  logic [1:0]         window_quad,
  input  logic [127:0]       weight,
  input  logic signed [34:0] correction_constant,
  input  logic signed [15:0] previous_amplitude,
  output logic signed [15:0] amplitude
);

  // Loop correction
  logic signed [50:0] correction_product;
  logic signed [37:0] correction;

  pipelined_multiplier #(
    .A_WIDTH   (35),
    .B_WIDTH   (16),
    .LOW_WIDTH (8),
    .P_WIDTH   (51)
  ) u_correction (
    .clk     (clk),
    .a       (correction_constant),
    .b       (previous_amplitude),
    .addend  (51'sd4096),
    .product (correction_product)
  );

  assign correction = correction_product[50:13];

  // Term pairs, later half first because it is complete first
  logic [2:0] first_term;

  always_comb begin
    case (cycle)
      4'd1:    first_term = 3'd4;
      4'd2:    first_term = 3'd6;
      4'd3:    first_term = 3'd0;
      default: first_term = 3'd2;
    endcase
  end

  logic [1:0][39:0] term_product;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [2:0]         term;
    logic [3:0]         store_index;
    logic [11:0]        sample;
    logic [23:0]        residual;
    logic signed [23:0] residual_stage;
    logic signed [15:0] weight_stage;
    logic signed [39:0] product;

    assign term        = first_term + 3'(side);
    assign store_index = {window_quad + 2'(term[2]), term[1:0]};
    assign sample      = samples[store_index];
    assign residual    = {{8{sample[11]}}, sample, 4'd0} - window[term];

    always_ff @(posedge clk) begin
      residual_stage <= residual;
      weight_stage   <= weight[16 * term +: 16];
    end

    pipelined_multiplier #(
      .A_WIDTH   (24),
      .B_WIDTH   (16),
      .LOW_WIDTH (8),
      .P_WIDTH   (40)
    ) u_multiplier (
      .clk     (clk),
      .a       (residual_stage),
      .b       (weight_stage),
      .addend  (40'sd0),
      .product (product)
    );

    assign term_product[side] = product;
  end

  // Sum and rounding, on three gates
  logic signed [45:0] sum;
  logic signed [45:0] next_sum;

  assign next_sum = (cycle == 4'd3) ? 46'sd8192 - 46'(correction)
                    : sum + 46'($signed(term_product[0])) + 46'($signed(term_product[1]));

  for (genvar cluster = 0; cluster < 3; cluster++) begin : g_sum_cluster
    localparam int LOW  = 46 * cluster / 3;
    localparam int HIGH = 46 * (cluster + 1) / 3 - 1;

    logic cluster_clk;

    clock_gate u_gate_sum (
      .clk         (free_clk),
      .enable      (engine_enable && cycle >= 4'd3 && cycle <= 4'd7),
      .test_enable (scan_en),
      .gated_clk   (cluster_clk)
    );

    always_ff @(posedge cluster_clk)
      sum[HIGH:LOW] <= next_sum[HIGH:LOW];
  end

  logic signed [31:0] scaled;
  logic               amplitude_clk;

  assign scaled = 32'(sum >>> 14);

  clock_gate u_gate_amplitude (
    .clk         (free_clk),
    .enable      (engine_enable && cycle == 4'd8),
    .test_enable (scan_en),
    .gated_clk   (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk) begin
    if (scaled > 32'sd32767)
      amplitude <= 16'sd32767;
    else if (scaled < -32'sd32768)
      amplitude <= -16'sd32768;
    else
      amplitude <= 16'(scaled);
  end

endmodule
