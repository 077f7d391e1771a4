// Clock inverter for falling-edge registers
module clock_inverter (
  input  logic clk,
  output logic clk_n
);

  (* dont_touch = "true" *)
  sg13g2_inv_4 u_inv (
    .A (clk),
    .Y (clk_n)
  );

endmodule
