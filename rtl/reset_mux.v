// Test-mode reset bypass kept as one kit mux cell.

module reset_mux (
  input  wire synchronized_rst_n,
  input  wire pad_rst_n,
  input  wire select_pad,
  output wire rst_n
);

  // Synthesis would rebuild a plain mux with a consensus term that passes the pad's reset around the select, so the
  // crossing check would see the raw pin at every register even with test mode held low.
  sg13g2_mux2_2 u_mux (
    .A0(synchronized_rst_n),
    .A1(pad_rst_n),
    .S (select_pad),
    .X (rst_n)
  );

endmodule
