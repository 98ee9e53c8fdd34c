// Simulation models of the kit's pad cells that the chip instantiates, without supply pins or timing.
module sg13g2_IOPadIn (
  input  pad,
  output p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  output pad,
  input  c2p
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadInOut16mA (
  inout  pad,
  input  c2p,
  input  c2p_en,
  output p2c
);
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule
