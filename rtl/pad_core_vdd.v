// Core supply pad wrapper.

module pad_core_vdd;

  (* keep *)
  sg13g2_IOPadVdd u_io ();

endmodule
