// Data SRAM macro with its tie-offs and the A_BIST_EN access rule check.
module sram_512x32 (
  input         clk,
  input         rst_n,
  input         men,
  input         wen,
  input         ren,
  input  [8:0]  addr,
  input  [31:0] din,
  input  [31:0] bit_mask,
  output [31:0] dout,
  input         bist_en,
  input         bist_men,
  input         bist_wen,
  input         bist_ren,
  input  [8:0]  bist_addr,
  input  [31:0] bist_din
);

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

`ifndef SYNTHESIS
  // A_BIST_EN RULE
  // The macro allows no read or write at the edge before or after A_BIST_EN changes, and its model does not check it.
  // The check starts at the first reset, since a random start state before it holds no real access.
  reg  reset_seen = 1'b0;
  reg  history_valid;
  reg  previous_bist_en;
  reg  previous_access;
  wire access = (men & (wen | ren)) | (bist_men & (bist_wen | bist_ren));

  always @(negedge rst_n)
    reset_seen <= 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid    <= 1'b0;
      previous_bist_en <= 1'b0;
      previous_access  <= 1'b0;
    end else begin
      if (reset_seen && history_valid && (bist_en !== previous_bist_en) && (access || previous_access))
        $error("%m: access at a memory edge next to an A_BIST_EN change");
      history_valid    <= 1'b1;
      previous_bist_en <= bist_en;
      previous_access  <= access;
    end
  end
`endif

endmodule
