// Two-flop synchronizer for one asynchronous level, on the scan chain.

module sync_cell (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q,
  input  wire scan_shift,
  input  wire scan_in
);

  wire stage1_q;
  reg  stage2_q;

  // The first stage is a kit scan flop, so the asynchronous input reaches its data pin with no chain mux ahead of it.
  sg13g2_sdfrbpq_1 u_stage1 (
    .CLK    (clk),
    .RESET_B(rst_n),
    .D      (d),
    .SCD    (scan_in),
    .SCE    (scan_shift),
    .Q      (stage1_q)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage2_q <= 1'b0;
    else
      stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
