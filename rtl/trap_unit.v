// Machine-mode CSRs, trap entry, MRET and the interrupt request decision.
module trap_unit #(
  parameter NUM_REGS = 16,
  localparam STATE_BITS = 104
) (
  input                    clk,
  input                    rst_n,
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

  // STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interrupt_enable_q <= 1'b0;
      previous_enable_q  <= 1'b0;
      irq_enable_q       <= 4'd0;
      vector_q           <= 30'd0;
      scratch_q          <= 32'd0;
      epc_q              <= 30'd0;
      cause_interrupt_q  <= 1'b0;
      cause_code_q       <= 5'd0;
    end else if (shift) begin
      {interrupt_enable_q, previous_enable_q, irq_enable_q, vector_q, scratch_q, epc_q,
       cause_interrupt_q, cause_code_q} <= chain_next;
    end else if (trap) begin
      epc_q              <= trap_pc;
      cause_interrupt_q  <= trap_interrupt;
      cause_code_q       <= trap_code;
      previous_enable_q  <= interrupt_enable_q;
      interrupt_enable_q <= 1'b0;
    end else if (trap_return) begin
      interrupt_enable_q <= previous_enable_q;
      previous_enable_q  <= 1'b1;
    end else if (csr_write_enable) begin
      case (csr_index)
        4'd0: begin
          interrupt_enable_q <= write_value[3];
          previous_enable_q  <= write_value[7];
        end
        4'd2: irq_enable_q <= write_value[19:16];
        4'd3: vector_q     <= write_value[31:2];
        4'd4: scratch_q    <= write_value;
        4'd5: epc_q        <= write_value[31:2];
        4'd6: begin
          cause_interrupt_q <= write_value[31];
          cause_code_q      <= write_value[4:0];
        end
        default: ;
      endcase
    end
  end

  assign chain_state = {interrupt_enable_q, previous_enable_q, irq_enable_q, vector_q, scratch_q, epc_q,
                        cause_interrupt_q, cause_code_q};
  assign trap_vector = vector_q;
  assign return_pc   = epc_q;

endmodule
