// Bond pad of the pad ring for simulation: a metal stack with no logic.
module bondpad_70x70 (
  input pad  // never drives its net, so it may sit on an input port too
);
endmodule
