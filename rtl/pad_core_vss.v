// Core ground pad wrapper.

module pad_core_vss;

  (* keep *)
  sg13g2_IOPadVss u_io ();

endmodule
