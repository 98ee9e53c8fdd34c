// Rotation feed of one replica, majority of the three rotation taps with the injected inversion.

(* keep_hierarchy *)
module rotation_vote (
  input  wire [3:0] rot_a,
  input  wire [3:0] rot_b,
  input  wire [3:0] rot_c,
  input  wire [3:0] invert,
  output wire [3:0] feed
);

  assign feed = ((rot_a & rot_b) | (rot_a & rot_c) | (rot_b & rot_c)) ^ invert;

endmodule
