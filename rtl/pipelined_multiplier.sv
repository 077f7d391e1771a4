// Signed multiply and add over two register stages
module pipelined_multiplier #(
  parameter int A_WIDTH   = 16,
  parameter int B_WIDTH   = 16,
  parameter int LOW_WIDTH = 8,
  parameter int P_WIDTH   = A_WIDTH + B_WIDTH
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic signed [P_WIDTH-1:0] addend,
  output logic signed [P_WIDTH-1:0] product
);

  // We split b so that each stage holds one short sum. The low part is unsigned.
  logic signed [A_WIDTH+LOW_WIDTH:0]           low_product;
  logic signed [A_WIDTH+B_WIDTH-LOW_WIDTH-1:0] high_product;
  logic signed [P_WIDTH-1:0]                   addend_stage;

  always_ff @(posedge clk) begin
    low_product  <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    high_product <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
    addend_stage <= addend;
  end

  always_ff @(posedge clk)
    product <= (P_WIDTH'(high_product) <<< LOW_WIDTH) + P_WIDTH'(low_product) + addend_stage;

endmodule
