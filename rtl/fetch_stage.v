// Fetch stages F1 and F2: next fetch address and the instruction register at the ISRAM.
module fetch_stage #(
  localparam STATE_BITS = 62
) (
  input                    clk,
  input                    rst_n,
  input                    shift,
  input  [STATE_BITS-1:0]  chain_next,
  output [STATE_BITS-1:0]  chain_state,
  input                    redirect_execute,
  input  [31:2]            target_execute,
  input                    redirect_decode,
  input  [31:2]            target_decode,
  input                    stall_decode,
  output [9:0]             isram_addr,
  input  [31:0]            isram_dout,
  output [31:2]            pc_f2,
  output [31:0]            instruction
);

  reg [31:2] pc_f2_q;        // address of the read in flight, also the replay address
  reg [31:0] instruction_q;  // loads A_DOUT at every edge, nothing ahead of it

  // NEXT FETCH ADDRESS
  // A stalled decode stage re-reads the same word so that A_DOUT keeps the next instruction.
  reg [31:2] pc_f1;

  always @* begin
    if (redirect_execute)
      pc_f1 = target_execute;
    else if (stall_decode)
      pc_f1 = pc_f2_q;
    else if (redirect_decode)
      pc_f1 = target_decode;
    else
      pc_f1 = pc_f2_q + 30'd1;
  end

  assign isram_addr = pc_f1[11:2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_f2_q       <= 30'd0;
      instruction_q <= 32'd0;
    end else if (shift) begin
      {pc_f2_q, instruction_q} <= chain_next;
    end else begin
      pc_f2_q       <= pc_f1;
      instruction_q <= isram_dout;
    end
  end

  assign chain_state = {pc_f2_q, instruction_q};
  assign pc_f2       = pc_f2_q;
  assign instruction = instruction_q;

endmodule
