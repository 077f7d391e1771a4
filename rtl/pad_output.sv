// Output pad, 16 mA or 4 mA driver
module pad_output #(
  parameter int DRIVE_MA = 16
) (
  input  logic core,
  output wire  pad
);

  if (DRIVE_MA == 4) begin : g_drive4
    sg13g2_IOPadOut4mA u_cell (
      .c2p (core),
      .pad (pad)
    );
  end else begin : g_drive16
    sg13g2_IOPadOut16mA u_cell (
      .c2p (core),
      .pad (pad)
    );
  end

endmodule
