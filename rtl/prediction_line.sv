// Prediction line and its multiply lanes
// Each lane multiplies the slot's line amplitude by one of its twelve taps per cycle and adds
// the rounded product into the entry of that tap. The line moves down by four entries at the
// edge where column 0 lands, so every product of a slot lands in that slot's frame and each
// lane only ever adds into its own twelve entries.
module prediction_line #(
  parameter int LANES = 7
) (
  input  logic                          clk,
  input  logic                          free_clk,
  input  logic                          engine_enable,
  input  logic                          scan_en,
  input  logic                          rst_n,
  input  logic                          clear,
  input  logic                          flush,
  input  logic                          shift,
  input  logic                          tap_valid,
  input  logic [3:0]                    tap_column,
  input  logic signed [15:0]            tap_amplitude,
  input  logic [LANES-1:0][15:0]        taps,
  output logic [7:0][23:0]              window,
  output logic [3:0][23:0]              settled
);

  localparam int TAPS = 12 * LANES;

  logic [TAPS-1:0][23:0] entry;

  // Products in flight
  logic       product_valid;
  logic       land_valid;
  logic [3:0] product_column;
  logic [3:0] land_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      land_valid    <= 1'b0;
    end else begin
      product_valid <= tap_valid && !flush;
      land_valid    <= product_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    product_column <= tap_column;
    land_column    <= product_column;
  end

  // Lanes
  logic [LANES-1:0][23:0] sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [31:0] product;
    logic [3:0]         offset;
    logic [23:0]        operand;

    pipelined_multiplier #(
      .A_WIDTH   (16),
      .B_WIDTH   (16),
      .LOW_WIDTH (8),
      .P_WIDTH   (32)
    ) u_multiplier (
      .clk     (clk),
      .a       (tap_amplitude),
      .b       (taps[lane]),
      .addend  (32'sd4096),
      .product (product)
    );

    // Column 0 lands together with the shift, so its entry is read four places up
    assign offset  = (land_column == 4'd0) ? 4'd4 : land_column;
    assign operand = entry[12 * lane + int'(offset)];
    assign sum[lane] = operand + 24'($signed(product[31:13]));
  end

  // Entries, two clock gates of 12 flops each
  for (genvar index = 0; index < TAPS; index++) begin : g_row
    logic        landing;
    logic [23:0] shifted;
    logic [23:0] next_entry;

    if (index + 4 < TAPS) begin : g_inner
      assign shifted = entry[index + 4];
    end else begin : g_top
      assign shifted = '0;
    end

    assign landing = land_valid && land_column == 4'(index % 12);

    always_comb begin
      if (clear)
        next_entry = '0;
      else if (landing)
        next_entry = sum[index / 12];
      else
        next_entry = shifted;
    end

    for (genvar cluster = 0; cluster < 2; cluster++) begin : g_cluster
      logic cluster_clk;

      clock_gate u_gate_line (
        .clk         (free_clk),
        .enable      (engine_enable && (clear || landing || shift)),
        .test_enable (scan_en),
        .gated_clk   (cluster_clk)
      );

      always_ff @(posedge cluster_clk)
        entry[index][12 * cluster +: 12] <= next_entry[12 * cluster +: 12];
    end
  end

  assign window  = entry[15:8];
  assign settled = entry[3:0];

  landing_with_shift : assert property (@(posedge clk) disable iff (!rst_n) land_valid && land_column == 4'd0 |-> shift);

endmodule
