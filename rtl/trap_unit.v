// Machine-mode CSRs, trap entry, MRET and the interrupt request decision.
module trap_unit #(
  parameter NUM_REGS = 16,
  localparam STATE_BITS = 104
) (
  input                    clk,
  input                    rst_n,
  input                    test_mode,
  input                    shift,
  input  [STATE_BITS-1:0]  chain_next,
  output [STATE_BITS-1:0]  chain_state,
  input  [3:0]             irq,
  // CSR instructions
  input  [3:0]             csr_index,
  input  [1:0]             csr_op,           // 1 write, 2 set, 3 clear
  input                    csr_write_enable,
  input  [31:0]            csr_source,
  output reg [31:0]        csr_read_data,
  // traps
  input                    trap,
  input                    trap_interrupt,
  input  [4:0]             trap_code,
  input  [31:2]            trap_pc,
  input                    trap_return,
  output [31:2]            trap_vector,
  output [31:2]            return_pc,
  output                   interrupt_pending,
  output [1:0]             interrupt_number
);

  localparam [31:0] MISA = (NUM_REGS < 32) ? 32'h4000_0010 : 32'h4000_0100;

  reg        interrupt_enable_q;   // mstatus.MIE
  reg        previous_enable_q;    // mstatus.MPIE
  reg [3:0]  irq_enable_q;         // mie[19:16]
  reg [31:2] vector_q;             // mtvec, direct mode only
  reg [31:0] scratch_q;            // mscratch
  reg [31:2] epc_q;                // mepc
  reg        cause_interrupt_q;    // mcause[31]
  reg [4:0]  cause_code_q;         // mcause[4:0]

  // INTERRUPTS
  wire [3:0] pending = irq & irq_enable_q;

  assign interrupt_pending = interrupt_enable_q && (pending != 4'd0);
  assign interrupt_number  = pending[0] ? 2'd0 :
                             pending[1] ? 2'd1 :
                             pending[2] ? 2'd2 :
                                          2'd3;

  // READ
  always @* begin
    case (csr_index)
      4'd0:    csr_read_data = {19'd0, 2'b11, 3'd0, previous_enable_q, 3'd0, interrupt_enable_q, 3'd0};
      4'd1:    csr_read_data = MISA;
      4'd2:    csr_read_data = {12'd0, irq_enable_q, 16'd0};
      4'd3:    csr_read_data = {vector_q, 2'b00};
      4'd4:    csr_read_data = scratch_q;
      4'd5:    csr_read_data = {epc_q, 2'b00};
      4'd6:    csr_read_data = {cause_interrupt_q, 26'd0, cause_code_q};
      4'd8:    csr_read_data = {12'd0, irq, 16'd0};
      default: csr_read_data = 32'd0;
    endcase
  end

  // WRITE VALUE
  reg [31:0] write_value;

  always @* begin
    case (csr_op)
      2'b10:   write_value = csr_read_data | csr_source;
      2'b11:   write_value = csr_read_data & ~csr_source;
      default: write_value = csr_source;
    endcase
  end

  // CHAIN FIELDS
  wire        interrupt_enable_chain;
  wire        previous_enable_chain;
  wire [3:0]  irq_enable_chain;
  wire [31:2] vector_chain;
  wire [31:0] scratch_chain;
  wire [31:2] epc_chain;
  wire        cause_interrupt_chain;
  wire [4:0]  cause_code_chain;

  assign {interrupt_enable_chain, previous_enable_chain, irq_enable_chain, vector_chain, scratch_chain, epc_chain,
          cause_interrupt_chain, cause_code_chain} = chain_next;

  // CSR WRITES
  // A trap or an MRET in the same cycle takes precedence over a CSR instruction.
  wire csr_write     = csr_write_enable & ~trap & ~trap_return;
  wire status_write  = csr_write & (csr_index == 4'd0);
  wire enables_write = csr_write & (csr_index == 4'd2);
  wire vector_write  = csr_write & (csr_index == 4'd3);
  wire scratch_write = csr_write & (csr_index == 4'd4);
  wire epc_write     = csr_write & (csr_index == 4'd5);
  wire cause_write   = csr_write & (csr_index == 4'd6);

  // CLOCK GATES
  wire status_clk;
  wire vector_clk;
  wire scratch_clk;
  wire epc_clk;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (shift | trap | trap_return | status_write | enables_write | cause_write),
    .test_enable (test_mode),
    .gated_clk   (status_clk)
  );

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (shift | vector_write),
    .test_enable (test_mode),
    .gated_clk   (vector_clk)
  );

  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (shift | scratch_write),
    .test_enable (test_mode),
    .gated_clk   (scratch_clk)
  );

  clock_gate u_epc_gate (
    .clk         (clk),
    .enable      (shift | trap | epc_write),
    .test_enable (test_mode),
    .gated_clk   (epc_clk)
  );

  // MSTATUS, MIE AND MCAUSE
  // These share one gate, so each field still holds while another one of the group is written.
  always @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      interrupt_enable_q <= 1'b0;
      previous_enable_q  <= 1'b0;
      irq_enable_q       <= 4'd0;
      cause_interrupt_q  <= 1'b0;
      cause_code_q       <= 5'd0;
    end else if (shift) begin
      interrupt_enable_q <= interrupt_enable_chain;
      previous_enable_q  <= previous_enable_chain;
      irq_enable_q       <= irq_enable_chain;
      cause_interrupt_q  <= cause_interrupt_chain;
      cause_code_q       <= cause_code_chain;
    end else if (trap) begin
      cause_interrupt_q  <= trap_interrupt;
      cause_code_q       <= trap_code;
      previous_enable_q  <= interrupt_enable_q;
      interrupt_enable_q <= 1'b0;
    end else if (trap_return) begin
      interrupt_enable_q <= previous_enable_q;
      previous_enable_q  <= 1'b1;
    end else begin
      if (status_write) begin
        interrupt_enable_q <= write_value[3];
        previous_enable_q  <= write_value[7];
      end
      if (enables_write)
        irq_enable_q <= write_value[19:16];
      if (cause_write) begin
        cause_interrupt_q <= write_value[31];
        cause_code_q      <= write_value[4:0];
      end
    end
  end

  // MTVEC
  always @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n)
      vector_q <= 30'd0;
    else
      vector_q <= shift ? vector_chain : write_value[31:2];
  end

  // MSCRATCH
  always @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n)
      scratch_q <= 32'd0;
    else
      scratch_q <= shift ? scratch_chain : write_value;
  end

  // MEPC
  always @(posedge epc_clk or negedge rst_n) begin
    if (!rst_n)
      epc_q <= 30'd0;
    else
      epc_q <= shift ? epc_chain : trap ? trap_pc : write_value[31:2];
  end

  assign chain_state = {interrupt_enable_q, previous_enable_q, irq_enable_q, vector_q, scratch_q, epc_q,
                        cause_interrupt_q, cause_code_q};
  assign trap_vector = vector_q;
  assign return_pc   = epc_q;

endmodule
