// Reset synchronizer with scan bypass
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_pad_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic reset_stage1;
  logic reset_stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // During scan shift the stages hold shifted data, so the pad reset drives the domain directly.
  (* dont_touch = "true" *)
  sg13g2_mux2_1 u_mux (
    .A0 (reset_stage2),
    .A1 (rst_pad_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
