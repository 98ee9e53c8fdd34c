// Register of the err pin, the last flop of shared chain 5.

module error_register (
  input  wire clk,
  input  wire rst_n,
  input  wire sequencer_next,  // next value of the sequencer's hold
  input  wire capped_next,     // next value of STATUS bit 13
  input  wire scan_shift,
  input  wire scan_in,
  output reg  err
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      err <= 1'b0;
    else if (scan_shift)
      err <= scan_in;
    else
      err <= sequencer_next | capped_next;
  end

endmodule
