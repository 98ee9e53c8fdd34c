// Metal revision number, from one tie-high and one tie-low cell per bit.

module metal_revision #(
  parameter [7:0] REVISION = 8'h00
) (
  output wire [7:0] revision
);

  wire [7:0] high;
  wire [7:0] low;

  // TIE PAIRS
  // Both cells of a pair are placed, so a metal change moves a bit to the other cell.
  sg13g2_tiehi u_high_0 (.L_HI(high[0]));
  sg13g2_tielo u_low_0  (.L_LO(low[0]));
  sg13g2_tiehi u_high_1 (.L_HI(high[1]));
  sg13g2_tielo u_low_1  (.L_LO(low[1]));
  sg13g2_tiehi u_high_2 (.L_HI(high[2]));
  sg13g2_tielo u_low_2  (.L_LO(low[2]));
  sg13g2_tiehi u_high_3 (.L_HI(high[3]));
  sg13g2_tielo u_low_3  (.L_LO(low[3]));
  sg13g2_tiehi u_high_4 (.L_HI(high[4]));
  sg13g2_tielo u_low_4  (.L_LO(low[4]));
  sg13g2_tiehi u_high_5 (.L_HI(high[5]));
  sg13g2_tielo u_low_5  (.L_LO(low[5]));
  sg13g2_tiehi u_high_6 (.L_HI(high[6]));
  sg13g2_tielo u_low_6  (.L_LO(low[6]));
  sg13g2_tiehi u_high_7 (.L_HI(high[7]));
  sg13g2_tielo u_low_7  (.L_LO(low[7]));

  // SELECTION
  genvar index;

  generate
    for (index = 0; index < 8; index = index + 1) begin : select
      if (REVISION[index]) begin : from_high
        assign revision[index] = high[index];
      end else begin : from_low
        assign revision[index] = low[index];
      end
    end
  endgenerate

endmodule
