// BIST read register that takes A_DOUT at every memory edge.
module bist_read_register (
  input         clk,
  input         rst_n,
  input         shift,
  input  [31:0] chain_next,
  output [31:0] chain_state,
  input  [31:0] dout
);

  reg [31:0] data_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_q <= 32'd0;
    else if (shift)
      data_q <= chain_next;
    else
      data_q <= dout;
  end

  assign chain_state = data_q;

endmodule
