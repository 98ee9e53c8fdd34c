// I/O supply pad wrapper.

module pad_io_vdd;

  (* keep *)
  sg13g2_IOPadIOVdd u_io ();

endmodule
