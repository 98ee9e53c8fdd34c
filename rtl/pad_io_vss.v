// I/O ground pad wrapper.

module pad_io_vss;

  (* keep *)
  sg13g2_IOPadIOVss u_io ();

  // The bond pad joins the supply net in the layout, which the RTL does not carry.
  (* keep *)
  bondpad_70x70 u_bond ();

endmodule
