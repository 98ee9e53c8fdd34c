// Decode stage D: instruction hold, register read, jump and branch prediction, and the execute registers.
module decode_stage #(
  parameter NUM_REGS = 16,
  localparam STATE_BITS = 259
) (
  input                    clk,
  input                    rst_n,
  input                    test_mode,
  input                    shift,
  input  [STATE_BITS-1:0]  chain_next,
  output [STATE_BITS-1:0]  chain_state,
  // fetch
  input  [31:0]            instruction_f2,
  input  [31:2]            pc_f2,
  // pipeline control
  input                    stall_memory,
  input                    redirect_execute,
  output                   stall_decode,
  output                   redirect_decode,
  output [31:2]            target_decode,
  // register file
  output [4:0]             rs1_index,
  output [4:0]             rs2_index,
  input  [31:0]            rs1_data,
  input  [31:0]            rs2_data,
  // destinations further down
  input                    write_m,
  input  [4:0]             rd_m,
  input                    write_w,
  input  [4:0]             rd_w,
  input  [31:0]            value_w,
  // execute registers
  output                   valid_e,
  output [31:2]            pc_e,
  output [31:0]            rs1_value_e,
  output [31:0]            rs2_value_e,
  output [31:0]            immediate_e,
  output [31:2]            target_e,
  output [4:0]             rd_e,
  output                   write_e,
  output [3:0]             alu_op_e,
  output                   alu_immediate_e,
  output [1:0]             result_select_e,
  output [2:0]             funct3_e,
  output                   branch_e,
  output                   predicted_e,
  output                   jal_e,
  output                   jalr_e,
  output                   load_e,
  output                   store_e,
  output                   csr_e,
  output                   csr_write_e,
  output [3:0]             csr_index_e,
  output                   mret_e,
  output                   exception_e,
  output [3:0]             cause_e,
  output [1:0]             forward_a_e,      // bit 1 from M, bit 0 from W
  output [1:0]             forward_b_e
);

  // DECODE REGISTERS
  reg [31:2] pc_d_q;
  reg        valid_d_q;
  reg [31:0] hold_q;         // instruction kept while the stage stalls
  reg        use_hold_q;

  // EXECUTE REGISTERS
  reg        valid_e_q;
  reg [31:2] pc_e_q;
  reg [31:0] rs1_value_e_q;
  reg [31:0] rs2_value_e_q;
  reg [31:0] immediate_e_q;
  reg [31:2] target_e_q;
  reg [4:0]  rd_e_q;
  reg        write_e_q;
  reg [3:0]  alu_op_e_q;
  reg        alu_immediate_e_q;
  reg [1:0]  result_select_e_q;
  reg [2:0]  funct3_e_q;
  reg        branch_e_q;
  reg        predicted_e_q;
  reg        jal_e_q;
  reg        jalr_e_q;
  reg        load_e_q;
  reg        store_e_q;
  reg        csr_e_q;
  reg        csr_write_e_q;
  reg [3:0]  csr_index_e_q;
  reg        mret_e_q;
  reg        exception_e_q;
  reg [3:0]  cause_e_q;
  reg [1:0]  forward_a_e_q;
  reg [1:0]  forward_b_e_q;

  // DECODE
  wire [31:0] instruction = use_hold_q ? hold_q : instruction_f2;

  wire [4:0]  rs1;
  wire [4:0]  rs2;
  wire [4:0]  rd;
  wire        write_rd;
  wire [31:0] immediate;
  wire [3:0]  alu_op;
  wire        alu_immediate;
  wire [1:0]  result_select;
  wire        is_branch;
  wire        is_jal;
  wire        is_jalr;
  wire        is_load;
  wire        is_store;
  wire        is_csr;
  wire        csr_write;
  wire [3:0]  csr_index;
  wire        is_mret;
  wire        is_ecall;
  wire        is_ebreak;
  wire        illegal;

  decoder #(
    .NUM_REGS (NUM_REGS)
  ) u_decoder (
    .instruction   (instruction),
    .rs1           (rs1),
    .rs2           (rs2),
    .rd            (rd),
    .write_rd      (write_rd),
    .immediate     (immediate),
    .alu_op        (alu_op),
    .alu_immediate (alu_immediate),
    .result_select (result_select),
    .is_branch     (is_branch),
    .is_jal        (is_jal),
    .is_jalr       (is_jalr),
    .is_load       (is_load),
    .is_store      (is_store),
    .is_csr        (is_csr),
    .csr_write     (csr_write),
    .csr_index     (csr_index),
    .is_mret       (is_mret),
    .is_ecall      (is_ecall),
    .is_ebreak     (is_ebreak),
    .illegal       (illegal)
  );

  // EXCEPTIONS RAISED HERE
  wire       fetch_fault = (pc_d_q[31:12] != 20'd0);
  wire       exception   = fetch_fault || illegal || is_ecall || is_ebreak;
  wire [3:0] cause       = fetch_fault ? 4'd1 :
                           illegal     ? 4'd2 :
                           is_ebreak   ? 4'd3 :
                                         4'd11;

  // LOAD-USE HAZARD
  wire hazard = valid_d_q && valid_e_q && load_e_q && write_e_q &&
                ((rs1 == rd_e_q) || (rs2 == rd_e_q));

  assign stall_decode = stall_memory || hazard;

  // JUMPS AND BACKWARD BRANCHES
  // JAL and backward branches are taken here; a target with bit 1 set is left to the execute stage to trap.
  wire predict_taken = is_branch && immediate[31];

  assign target_decode   = pc_d_q + immediate[31:2];
  assign redirect_decode = valid_d_q && !exception && (is_jal || predict_taken) && !immediate[1] &&
                           !stall_decode && !redirect_execute;

  // OPERANDS
  // The register written back in this cycle is passed around the file.
  wire [31:0] rs1_value = (write_w && (rd_w == rs1)) ? value_w : rs1_data;
  wire [31:0] rs2_value = (write_w && (rd_w == rs2)) ? value_w : rs2_data;

  wire write_e_live = valid_e_q && write_e_q;

  wire [1:0] forward_a = {write_e_live && (rd_e_q == rs1), write_m && (rd_m == rs1)};
  wire [1:0] forward_b = {write_e_live && (rd_e_q == rs2), write_m && (rd_m == rs2)};

  assign rs1_index = rs1;
  assign rs2_index = rs2;

  // INSTRUCTION HOLD
  // hold_q sits below pc_d_q and valid_d_q in the chain and has a gate of its own.
  localparam HOLD_AT = STATE_BITS - 63;

  wire hold_clk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (shift | (stall_decode & ~redirect_execute)),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n)
      hold_q <= 32'd0;
    else
      hold_q <= shift ? chain_next[HOLD_AT +: 32] : instruction;
  end

  // STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_d_q            <= 30'd0;
      valid_d_q         <= 1'b0;
      use_hold_q        <= 1'b0;
      valid_e_q         <= 1'b0;
      pc_e_q            <= 30'd0;
      rs1_value_e_q     <= 32'd0;
      rs2_value_e_q     <= 32'd0;
      immediate_e_q     <= 32'd0;
      target_e_q        <= 30'd0;
      rd_e_q            <= 5'd0;
      write_e_q         <= 1'b0;
      alu_op_e_q        <= 4'd0;
      alu_immediate_e_q <= 1'b0;
      result_select_e_q <= 2'd0;
      funct3_e_q        <= 3'd0;
      branch_e_q        <= 1'b0;
      predicted_e_q     <= 1'b0;
      jal_e_q           <= 1'b0;
      jalr_e_q          <= 1'b0;
      load_e_q          <= 1'b0;
      store_e_q         <= 1'b0;
      csr_e_q           <= 1'b0;
      csr_write_e_q     <= 1'b0;
      csr_index_e_q     <= 4'd0;
      mret_e_q          <= 1'b0;
      exception_e_q     <= 1'b0;
      cause_e_q         <= 4'd0;
      forward_a_e_q     <= 2'd0;
      forward_b_e_q     <= 2'd0;
    end else if (shift) begin
      {pc_d_q, valid_d_q} <= chain_next[STATE_BITS-1:HOLD_AT+32];
      {use_hold_q,
       valid_e_q, pc_e_q, rs1_value_e_q, rs2_value_e_q, immediate_e_q, target_e_q, rd_e_q, write_e_q,
       alu_op_e_q, alu_immediate_e_q, result_select_e_q, funct3_e_q, branch_e_q, predicted_e_q,
       jal_e_q, jalr_e_q, load_e_q, store_e_q, csr_e_q, csr_write_e_q, csr_index_e_q, mret_e_q,
       exception_e_q, cause_e_q, forward_a_e_q, forward_b_e_q} <= chain_next[HOLD_AT-1:0];
    end else begin
      // decode registers
      if (redirect_execute) begin
        valid_d_q  <= 1'b0;
        use_hold_q <= 1'b0;
      end else if (stall_decode) begin
        use_hold_q <= 1'b1;
      end else begin
        pc_d_q     <= pc_f2;
        valid_d_q  <= !redirect_decode;
        use_hold_q <= 1'b0;
      end

      // execute registers, frozen while the memory stage waits for the bus
      if (!stall_memory) begin
        valid_e_q         <= valid_d_q && !hazard && !redirect_execute;
        pc_e_q            <= pc_d_q;
        rs1_value_e_q     <= rs1_value;
        rs2_value_e_q     <= rs2_value;
        immediate_e_q     <= immediate;
        target_e_q        <= target_decode;
        rd_e_q            <= rd;
        write_e_q         <= write_rd;
        alu_op_e_q        <= alu_op;
        alu_immediate_e_q <= alu_immediate;
        result_select_e_q <= result_select;
        funct3_e_q        <= instruction[14:12];
        branch_e_q        <= is_branch;
        predicted_e_q     <= predict_taken && !immediate[1];
        jal_e_q           <= is_jal;
        jalr_e_q          <= is_jalr;
        load_e_q          <= is_load;
        store_e_q         <= is_store;
        csr_e_q           <= is_csr;
        csr_write_e_q     <= csr_write;
        csr_index_e_q     <= csr_index;
        mret_e_q          <= is_mret;
        exception_e_q     <= exception;
        cause_e_q         <= cause;
        forward_a_e_q     <= forward_a;
        forward_b_e_q     <= forward_b;
      end
    end
  end

  assign chain_state = {pc_d_q, valid_d_q, hold_q, use_hold_q,
                        valid_e_q, pc_e_q, rs1_value_e_q, rs2_value_e_q, immediate_e_q, target_e_q, rd_e_q,
                        write_e_q, alu_op_e_q, alu_immediate_e_q, result_select_e_q, funct3_e_q, branch_e_q,
                        predicted_e_q, jal_e_q, jalr_e_q, load_e_q, store_e_q, csr_e_q, csr_write_e_q,
                        csr_index_e_q, mret_e_q, exception_e_q, cause_e_q, forward_a_e_q, forward_b_e_q};

  assign valid_e         = valid_e_q;
  assign pc_e            = pc_e_q;
  assign rs1_value_e     = rs1_value_e_q;
  assign rs2_value_e     = rs2_value_e_q;
  assign immediate_e     = immediate_e_q;
  assign target_e        = target_e_q;
  assign rd_e            = rd_e_q;
  assign write_e         = write_e_q;
  assign alu_op_e        = alu_op_e_q;
  assign alu_immediate_e = alu_immediate_e_q;
  assign result_select_e = result_select_e_q;
  assign funct3_e        = funct3_e_q;
  assign branch_e        = branch_e_q;
  assign predicted_e     = predicted_e_q;
  assign jal_e           = jal_e_q;
  assign jalr_e          = jalr_e_q;
  assign load_e          = load_e_q;
  assign store_e         = store_e_q;
  assign csr_e           = csr_e_q;
  assign csr_write_e     = csr_write_e_q;
  assign csr_index_e     = csr_index_e_q;
  assign mret_e          = mret_e_q;
  assign exception_e     = exception_e_q;
  assign cause_e         = cause_e_q;
  assign forward_a_e     = forward_a_e_q;
  assign forward_b_e     = forward_b_e_q;

endmodule
