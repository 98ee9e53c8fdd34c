// RV32I and RV32E instruction decoder.
module decoder #(
  parameter NUM_REGS = 16
) (
  input  [31:0]     instruction,
  output [4:0]      rs1,
  output [4:0]      rs2,
  output [4:0]      rd,
  output            write_rd,
  output reg [31:0] immediate,
  output reg [3:0]  alu_op,            // {funct7[5], funct3} of the matching OP instruction
  output reg        alu_immediate,
  output reg [1:0]  result_select,     // 0 ALU, 1 link, 2 target, 3 CSR
  output reg        is_branch,
  output reg        is_jal,
  output reg        is_jalr,
  output reg        is_load,
  output reg        is_store,
  output reg        is_csr,
  output            csr_write,
  output reg [3:0]  csr_index,
  output reg        is_mret,
  output reg        is_ecall,
  output reg        is_ebreak,
  output            illegal
);

  wire [6:0]  opcode      = instruction[6:0];
  wire [2:0]  funct3      = instruction[14:12];
  wire [6:0]  funct7      = instruction[31:25];
  wire [11:0] csr_address = instruction[31:20];

  // IMMEDIATES
  wire [31:0] immediate_i = {{20{instruction[31]}}, instruction[31:20]};
  wire [31:0] immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
  wire [31:0] immediate_b = {{20{instruction[31]}}, instruction[7], instruction[30:25], instruction[11:8], 1'b0};
  wire [31:0] immediate_u = {instruction[31:12], 12'b0};
  wire [31:0] immediate_j = {{12{instruction[31]}}, instruction[19:12], instruction[20], instruction[30:21], 1'b0};
  wire [31:0] immediate_z = {27'b0, instruction[19:15]};

  // CSR ADDRESSES
  reg csr_known;

  always @* begin
    csr_known = 1'b1;
    csr_index = 4'd0;
    case (csr_address)
      12'h300: csr_index = 4'd0;   // mstatus
      12'h301: csr_index = 4'd1;   // misa
      12'h304: csr_index = 4'd2;   // mie
      12'h305: csr_index = 4'd3;   // mtvec
      12'h340: csr_index = 4'd4;   // mscratch
      12'h341: csr_index = 4'd5;   // mepc
      12'h342: csr_index = 4'd6;   // mcause
      12'h343: csr_index = 4'd7;   // mtval
      12'h344: csr_index = 4'd8;   // mip
      12'hF14: csr_index = 4'd9;   // mhartid
      default: csr_known = 1'b0;
    endcase
  end

  // OPCODES
  reg valid;
  reg uses_rs1;
  reg uses_rs2;
  reg uses_rd;

  always @* begin
    valid         = 1'b0;
    uses_rs1      = 1'b0;
    uses_rs2      = 1'b0;
    uses_rd       = 1'b0;
    immediate     = immediate_i;
    alu_op        = 4'b0000;
    alu_immediate = 1'b0;
    result_select = 2'd0;
    is_branch     = 1'b0;
    is_jal        = 1'b0;
    is_jalr       = 1'b0;
    is_load       = 1'b0;
    is_store      = 1'b0;
    is_csr        = 1'b0;
    is_mret       = 1'b0;
    is_ecall      = 1'b0;
    is_ebreak     = 1'b0;
    case (opcode)
      7'b0110111: begin   // LUI, added to x0
        valid         = 1'b1;
        uses_rd       = 1'b1;
        immediate     = immediate_u;
        alu_immediate = 1'b1;
      end
      7'b0010111: begin   // AUIPC
        valid         = 1'b1;
        uses_rd       = 1'b1;
        immediate     = immediate_u;
        result_select = 2'd2;
      end
      7'b1101111: begin   // JAL
        valid         = 1'b1;
        uses_rd       = 1'b1;
        immediate     = immediate_j;
        result_select = 2'd1;
        is_jal        = 1'b1;
      end
      7'b1100111: begin   // JALR
        valid         = (funct3 == 3'b000);
        uses_rs1      = 1'b1;
        uses_rd       = 1'b1;
        alu_immediate = 1'b1;
        result_select = 2'd1;
        is_jalr       = 1'b1;
      end
      7'b1100011: begin   // branches compare through the subtractor
        valid     = (funct3[2:1] != 2'b01);
        uses_rs1  = 1'b1;
        uses_rs2  = 1'b1;
        immediate = immediate_b;
        alu_op    = 4'b1000;
        is_branch = 1'b1;
      end
      7'b0000011: begin   // loads
        valid         = (funct3 == 3'b000) || (funct3 == 3'b001) || (funct3 == 3'b010) ||
                        (funct3 == 3'b100) || (funct3 == 3'b101);
        uses_rs1      = 1'b1;
        uses_rd       = 1'b1;
        alu_immediate = 1'b1;
        is_load       = 1'b1;
      end
      7'b0100011: begin   // stores
        valid         = (funct3[2] == 1'b0) && (funct3[1:0] != 2'b11);
        uses_rs1      = 1'b1;
        uses_rs2      = 1'b1;
        immediate     = immediate_s;
        alu_immediate = 1'b1;
        is_store      = 1'b1;
      end
      7'b0010011: begin   // OP-IMM
        case (funct3)
          3'b001:  valid = (funct7 == 7'b0000000);
          3'b101:  valid = (funct7 == 7'b0000000) || (funct7 == 7'b0100000);
          default: valid = 1'b1;
        endcase
        uses_rs1      = 1'b1;
        uses_rd       = 1'b1;
        alu_op        = {(funct3 == 3'b101) & instruction[30], funct3};
        alu_immediate = 1'b1;
      end
      7'b0110011: begin   // OP
        valid    = (funct7 == 7'b0000000) ||
                   ((funct7 == 7'b0100000) && ((funct3 == 3'b000) || (funct3 == 3'b101)));
        uses_rs1 = 1'b1;
        uses_rs2 = 1'b1;
        uses_rd  = 1'b1;
        alu_op   = {instruction[30], funct3};
      end
      7'b0001111: begin   // FENCE and FENCE.I run as no-operations
        valid = (funct3[2:1] == 2'b00);
      end
      7'b1110011: begin
        if (funct3 == 3'b000) begin
          case (instruction[31:7])
            25'h0000000: begin valid = 1'b1; is_ecall  = 1'b1; end
            25'h0002000: begin valid = 1'b1; is_ebreak = 1'b1; end
            25'h0604000: begin valid = 1'b1; is_mret   = 1'b1; end
            25'h020A000: valid = 1'b1;   // WFI runs as a no-operation
            default:     valid = 1'b0;
          endcase
        end else if (funct3 != 3'b100) begin
          valid         = csr_known && !(csr_write && (csr_address[11:10] == 2'b11));
          uses_rs1      = !funct3[2];
          uses_rd       = 1'b1;
          immediate     = immediate_z;
          result_select = 2'd3;
          is_csr        = 1'b1;
        end
      end
      default: valid = 1'b0;
    endcase
  end

  // REGISTER FIELDS
  // Unused fields read as x0, so they never match a destination in the hazard and bypass checks.
  assign rs1 = uses_rs1 ? instruction[19:15] : 5'd0;
  assign rs2 = uses_rs2 ? instruction[24:20] : 5'd0;
  assign rd  = uses_rd  ? instruction[11:7]  : 5'd0;

  assign write_rd  = uses_rd && (rd != 5'd0);
  assign csr_write = (funct3[1:0] == 2'b01) || (instruction[19:15] != 5'd0);

  wire register_out_of_range = (NUM_REGS < 32) && (rs1[4] || rs2[4] || rd[4]);

  assign illegal = !valid || register_out_of_range;

endmodule
