// I/O supply pad wrapper.

module pad_io_vdd;

  (* keep *)
  sg13g2_IOPadIOVdd u_io ();

  // The bond pad joins the supply net in the layout, which the RTL does not carry.
  (* keep *)
  bondpad_70x70 u_bond ();

endmodule
