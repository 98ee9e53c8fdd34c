// Spare scan flop on a chain, held for a metal-only change that gives its data pin new logic.

module spare_flop (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_shift,
  input  wire scan_in,
  output wire q
);

  wire data_tie;

  // DATA TIE
  sg13g2_tielo u_tie (
    .L_LO(data_tie)
  );

  sg13g2_sdfrbpq_1 u_flop (
    .CLK    (clk),
    .RESET_B(rst_n),
    .D      (data_tie),
    .SCD    (scan_in),
    .SCE    (scan_shift),
    .Q      (q)
  );

endmodule
