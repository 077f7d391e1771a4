// Output pad with the 16 mA driver
module pad_output (
  input  logic core,
  output wire  pad
);

  sg13g2_IOPadOut16mA u_cell (
    .c2p (core),
    .pad (pad)
  );

endmodule
