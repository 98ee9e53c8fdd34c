// Integer register file with two read ports and one write port.
module register_file #(
  parameter NUM_REGS = 16,
  localparam STATE_BITS = 32 * (NUM_REGS - 1)
) (
  input                    clk,
  input                    rst_n,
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
  // x0 has no storage, so register n sits at word n-1 of the chain state.
  genvar number;

  generate
    for (number = 1; number < NUM_REGS; number = number + 1) begin : word
      localparam [INDEX_BITS-1:0] INDEX = number;

      reg [31:0] value_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          value_q <= 32'd0;
        else if (shift)
          value_q <= chain_next[32*(number-1) +: 32];
        else if (write_enable && (index_w == INDEX))
          value_q <= write_data;
      end

      assign chain_state[32*(number-1) +: 32] = value_q;
    end
  endgenerate

  // READ PORTS
  wire [32*NUM_REGS-1:0] words = {chain_state, 32'd0};

  assign read_data_a = words[32*index_a +: 32];
  assign read_data_b = words[32*index_b +: 32];

endmodule
