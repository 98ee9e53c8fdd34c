// I/O ground pad wrapper.

module pad_io_vss;

  (* keep *)
  sg13g2_IOPadIOVss u_io ();

endmodule
