// Bond pad of the pad ring for netlist simulation: a metal stack with no logic.
module bondpad_70x70 (
  inout pad
);
endmodule
