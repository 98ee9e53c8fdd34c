// Output pad cell wrapper, 16 mA drive.

module pad_output (
  output wire pad,
  input  wire data_out
);

  sg13g2_IOPadOut16mA u_io (
    .pad  (pad),
    .c2p  (data_out)
  );

  bondpad_70x70 u_bond (
    .pad(pad)
  );

endmodule
