// Integer register file with two read ports and one write port.
module register_file #(
  parameter NUM_REGS = 16,
  localparam STATE_BITS = 32 * (NUM_REGS - 1)
) (
  input                    clk,
  input                    rst_n,
  input                    test_mode,
  input                    shift,
  input  [STATE_BITS-1:0]  chain_next,
  output [STATE_BITS-1:0]  chain_state,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 4 of an index is not read with 16 registers, because the decoder traps on x16 to x31.
  input  [4:0]             read_index_a,
  input  [4:0]             read_index_b,
  input  [4:0]             write_index,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0]            read_data_a,
  output [31:0]            read_data_b,
  input                    write_enable,
  input  [31:0]            write_data
);

  localparam INDEX_BITS = (NUM_REGS > 16) ? 5 : 4;

  wire [INDEX_BITS-1:0] index_a = read_index_a[INDEX_BITS-1:0];
  wire [INDEX_BITS-1:0] index_b = read_index_b[INDEX_BITS-1:0];
  wire [INDEX_BITS-1:0] index_w = write_index[INDEX_BITS-1:0];

  // REGISTERS
  // x0 has no storage, so register n sits at word n-1 of the chain state. Each word has its own gate, which
  // opens only for a shift or a write of that word, so the flops need no hold path.
  genvar number;

  generate
    for (number = 1; number < NUM_REGS; number = number + 1) begin : word
      localparam [INDEX_BITS-1:0] INDEX = number;

      wire       load = shift | (write_enable & (index_w == INDEX));
      wire       word_clk;
      reg [31:0] value_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n)
          value_q <= 32'd0;
        else
          value_q <= shift ? chain_next[32*(number-1) +: 32] : write_data;
      end

      assign chain_state[32*(number-1) +: 32] = value_q;
    end
  endgenerate

  // READ PORTS
  wire [32*NUM_REGS-1:0] words = {chain_state, 32'd0};

  assign read_data_a = words[32*index_a +: 32];
  assign read_data_b = words[32*index_b +: 32];

endmodule
