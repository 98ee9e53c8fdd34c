// Input pad cell wrapper.

module pad_input (
  input  wire pad,
  output wire data_in
);

  // The cell declares its pad pin inout, so an input port reaches it through a plain net
  wire pad_net;

  assign pad_net = pad;

  sg13g2_IOPadIn u_io (
    .pad  (pad_net),
    .p2c  (data_in)
  );

  bondpad_70x70 u_bond (
    .pad(pad_net)
  );

endmodule
