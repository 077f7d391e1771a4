// Two-flop synchronizer
module sync_cell #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_stage1 <= '0;
        sync_stage2 <= '0;
      end else begin
        sync_stage1 <= async_in;
        sync_stage2 <= sync_stage1;
      end
    end
  end else begin : g_free
    // Without RESET the stages follow async_in at all times and rst_n is not read.
    always_ff @(posedge clk) begin
      sync_stage1 <= async_in;
      sync_stage2 <= sync_stage1;
    end
  end

  assign sync_out = sync_stage2;

endmodule
