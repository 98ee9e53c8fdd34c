// Bitwise majority of three replica outputs, with the outvoted replicas flagged.

module voter #(
  parameter WIDTH = 1
) (
  input  wire [WIDTH-1:0] in_a,
  input  wire [WIDTH-1:0] in_b,
  input  wire [WIDTH-1:0] in_c,
  output wire [WIDTH-1:0] voted,
  output wire             outvoted_a,
  output wire             outvoted_b,
  output wire             outvoted_c
);

  assign voted = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);

  assign outvoted_a = |(in_a ^ voted);
  assign outvoted_b = |(in_b ^ voted);
  assign outvoted_c = |(in_c ^ voted);

endmodule
