// Behavioural stand-ins for the two kit cells that the scrub's units instantiate, for the proofs only.

// SCAN FLOP WITH RESET
module sg13g2_sdfrbpq_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B,
  input      SCD,
  input      SCE
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= SCE ? SCD : D;
  end

endmodule

// LATCH-BASED CLOCK GATE
// The enable is latched while the clock is low, so the gated clock carries whole high phases only.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @(*)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

// MULTIPLEXER
module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule
