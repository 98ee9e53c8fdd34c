// Two-flop reset synchronizer, on the scan chain.

module reset_sync_cell (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q,
  input  wire scan_shift,
  input  wire scan_in
);

  reg stage1_q;
  reg stage2_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else if (scan_shift) begin
      stage1_q <= scan_in;
      stage2_q <= stage1_q;
    end else begin
      stage1_q <= d;
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule
