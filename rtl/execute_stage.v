// Execute stage E: bypass, ALU, branch resolution, trap decision, DSRAM access and the memory registers.
module execute_stage #(
  localparam STATE_BITS = 80
) (
  input                    clk,
  input                    rst_n,
  input                    shift,
  input  [STATE_BITS-1:0]  chain_next,
  output [STATE_BITS-1:0]  chain_state,
  input                    run,
  input                    stall_memory,
  // execute registers
  input                    valid_e,
  input  [31:2]            pc_e,
  input  [31:0]            rs1_value_e,
  input  [31:0]            rs2_value_e,
  input  [31:0]            immediate_e,
  input  [31:2]            target_e,
  input  [4:0]             rd_e,
  input                    write_e,
  input  [3:0]             alu_op_e,
  input                    alu_immediate_e,
  input  [1:0]             result_select_e,
  input  [2:0]             funct3_e,
  input                    branch_e,
  input                    predicted_e,
  input                    jal_e,
  input                    jalr_e,
  input                    load_e,
  input                    store_e,
  input                    csr_e,
  input                    csr_write_e,
  input                    mret_e,
  input                    exception_e,
  input  [3:0]             cause_e,
  input  [1:0]             forward_a_e,
  input  [1:0]             forward_b_e,
  // write-back value for the bypass
  input  [31:0]            value_w,
  // redirect to fetch
  output                   redirect_execute,
  output reg [31:2]        target_execute,
  // trap unit
  input                    interrupt_pending,
  input  [1:0]             interrupt_number,
  input  [31:2]            trap_vector,
  input  [31:2]            return_pc,
  input  [31:0]            csr_read_data,
  output                   csr_write_enable,
  output [31:0]            csr_source,
  output                   trap,
  output                   trap_interrupt,
  output [4:0]             trap_code,
  output                   trap_return,
  // DSRAM
  output                   dsram_men,
  output                   dsram_wen,
  output                   dsram_ren,
  output [8:0]             dsram_addr,
  output reg [31:0]        dsram_din,
  output [31:0]            dsram_bit_mask,
  output                   dsram_read_request,
  // memory registers
  output                   valid_m,
  output [31:0]            result_m,
  output [4:0]             rd_m,
  output                   write_m,
  output                   load_m,
  output                   store_m,
  output                   dsram_m,
  output                   io_m,
  output                   bus_m,
  output                   bus_select_m,
  output [2:0]             funct3_m,
  output [31:0]            store_data_m
);

  reg        valid_m_q;
  reg [31:0] result_m_q;
  reg [4:0]  rd_m_q;
  reg        write_m_q;
  reg        load_m_q;
  reg        store_m_q;
  reg        dsram_m_q;
  reg        io_m_q;
  reg        bus_m_q;
  reg        bus_select_m_q;
  reg [2:0]  funct3_m_q;
  reg [31:0] store_data_m_q;

  // BYPASS
  wire [31:0] operand_a = forward_a_e[1] ? result_m_q : forward_a_e[0] ? value_w : rs1_value_e;
  wire [31:0] operand_b = forward_b_e[1] ? result_m_q : forward_b_e[0] ? value_w : rs2_value_e;

  // ALU
  wire [31:0] alu_result;
  wire [31:0] sum;
  wire        equal;
  wire        less;
  wire        less_unsigned;

  alu u_alu (
    .a             (operand_a),
    .b             (alu_immediate_e ? immediate_e : operand_b),
    .op            (alu_op_e),
    .result        (alu_result),
    .sum           (sum),
    .equal         (equal),
    .less          (less),
    .less_unsigned (less_unsigned)
  );

  // BRANCH
  reg condition;

  always @* begin
    case (funct3_e[2:1])
      2'b00:   condition = equal;
      2'b10:   condition = less;
      default: condition = less_unsigned;
    endcase
  end

  wire        taken       = branch_e && (condition ^ funct3_e[0]);
  wire        mispredict  = branch_e && (taken != predicted_e);
  wire [31:2] pc_next     = pc_e + 30'd1;

  // ADDRESS CHECKS
  wire in_dsram   = (sum[31:11] == 21'h000020);
  wire in_io      = (sum[31:4] == 28'h0002000);
  wire in_bus     = (sum[31:28] == 4'h1) || (sum[31:28] == 4'h2);
  wire word       = (funct3_e[1:0] == 2'b10);
  wire misaligned = ((funct3_e[1:0] == 2'b01) && sum[0]) || (word && (sum[1:0] != 2'b00));
  // Byte and halfword stores reach only the DSRAM.
  wire access_ok  = in_dsram || ((in_io || in_bus) && (load_e || word));

  // EXCEPTIONS
  wire target_misaligned = ((jal_e || taken) && immediate_e[1]) || (jalr_e && sum[1]);
  wire memory_op         = load_e || store_e;

  reg  [3:0] cause;

  always @* begin
    if (exception_e)
      cause = cause_e;
    else if (target_misaligned)
      cause = 4'd0;
    else if (misaligned)
      cause = store_e ? 4'd6 : 4'd4;
    else
      cause = store_e ? 4'd7 : 4'd5;
  end

  wire exception = exception_e || target_misaligned || (memory_op && (misaligned || !access_ok));
  wire advance   = valid_e && !stall_memory;
  wire complete  = advance && !interrupt_pending && !exception;

  assign trap           = advance && (interrupt_pending || exception);
  assign trap_interrupt = interrupt_pending;
  assign trap_code      = interrupt_pending ? {3'b100, interrupt_number} : {1'b0, cause};
  assign trap_return    = complete && mret_e;

  // REDIRECT
  assign redirect_execute = trap || (complete && (mret_e || jalr_e || mispredict));

  always @* begin
    if (trap)
      target_execute = trap_vector;
    else if (mret_e)
      target_execute = return_pc;
    else if (jalr_e)
      target_execute = sum[31:2];
    else if (taken)
      target_execute = target_e;
    else
      target_execute = pc_next;
  end

  // CSR ACCESS
  assign csr_write_enable = complete && csr_e && csr_write_e;
  assign csr_source       = funct3_e[2] ? immediate_e : operand_a;

  // DSRAM ACCESS
  wire dsram_request = complete && memory_op && in_dsram;

  assign dsram_men        = dsram_request && run;
  assign dsram_wen        = store_e;
  assign dsram_ren        = load_e;
  assign dsram_addr       = sum[10:2];
  assign dsram_read_request = dsram_request && load_e;

  reg [3:0] byte_mask;

  always @* begin
    case (funct3_e[1:0])
      2'b00: begin
        dsram_din = {4{operand_b[7:0]}};
        byte_mask = 4'b0001 << sum[1:0];
      end
      2'b01: begin
        dsram_din = {2{operand_b[15:0]}};
        byte_mask = sum[1] ? 4'b1100 : 4'b0011;
      end
      default: begin
        dsram_din = operand_b;
        byte_mask = 4'b1111;
      end
    endcase
  end

  assign dsram_bit_mask = {{8{byte_mask[3]}}, {8{byte_mask[2]}}, {8{byte_mask[1]}}, {8{byte_mask[0]}}};

  // RESULT
  reg [31:0] result;

  always @* begin
    case (result_select_e)
      2'd0:    result = alu_result;
      2'd1:    result = {pc_next, 2'b00};
      2'd2:    result = {target_e, 2'b00};
      default: result = csr_read_data;
    endcase
  end

  // MEMORY REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_m_q      <= 1'b0;
      result_m_q     <= 32'd0;
      rd_m_q         <= 5'd0;
      write_m_q      <= 1'b0;
      load_m_q       <= 1'b0;
      store_m_q      <= 1'b0;
      dsram_m_q      <= 1'b0;
      io_m_q         <= 1'b0;
      bus_m_q        <= 1'b0;
      bus_select_m_q <= 1'b0;
      funct3_m_q     <= 3'd0;
      store_data_m_q <= 32'd0;
    end else if (shift) begin
      {valid_m_q, result_m_q, rd_m_q, write_m_q, load_m_q, store_m_q, dsram_m_q, io_m_q, bus_m_q,
       bus_select_m_q, funct3_m_q, store_data_m_q} <= chain_next;
    end else if (!stall_memory) begin
      valid_m_q      <= complete;
      result_m_q     <= result;
      rd_m_q         <= rd_e;
      write_m_q      <= write_e;
      load_m_q       <= load_e;
      store_m_q      <= store_e;
      dsram_m_q      <= in_dsram && memory_op;
      io_m_q         <= in_io && memory_op;
      bus_m_q        <= in_bus && memory_op;
      bus_select_m_q <= sum[29];
      funct3_m_q     <= funct3_e;
      store_data_m_q <= operand_b;
    end
  end

  assign chain_state  = {valid_m_q, result_m_q, rd_m_q, write_m_q, load_m_q, store_m_q, dsram_m_q, io_m_q,
                         bus_m_q, bus_select_m_q, funct3_m_q, store_data_m_q};
  assign valid_m      = valid_m_q;
  assign result_m     = result_m_q;
  assign rd_m         = rd_m_q;
  assign write_m      = valid_m_q && write_m_q;
  assign load_m       = load_m_q;
  assign store_m      = store_m_q;
  assign dsram_m      = dsram_m_q;
  assign io_m         = io_m_q;
  assign bus_m        = bus_m_q;
  assign bus_select_m = bus_select_m_q;
  assign funct3_m     = funct3_m_q;
  assign store_data_m = store_data_m_q;

endmodule
