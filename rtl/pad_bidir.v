// Bidirectional pad cell wrapper, 16 mA drive.

module pad_bidir (
  inout  wire pad,
  input  wire data_out,
  input  wire output_enable,
  output wire data_in
);

  sg13g2_IOPadInOut16mA u_io (
    .pad   (pad),
    .c2p   (data_out),
    .c2p_en(output_enable),
    .p2c   (data_in)
  );

  bondpad_70x70 u_bond (
    .pad(pad)
  );

endmodule
