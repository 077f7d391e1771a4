// Scan-out mux ahead of an output pad
module scan_out_mux (
  input  logic functional_in,
  input  logic test_mode,
  output logic pad_out
);

  logic scan_in;

  // The stitching step replaces this tie by the last flop of the chain.
  (* dont_touch = "true" *)
  sg13g2_tielo u_tie (
    .L_LO (scan_in)
  );

  (* dont_touch = "true" *)
  sg13g2_mux2_1 u_mux (
    .A0 (functional_in),
    .A1 (scan_in),
    .S  (test_mode),
    .X  (pad_out)
  );

endmodule
