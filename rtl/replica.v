// One RV32 replica: pipeline, SRAMs, bus interface, port stage, clock gates and its four scan chains.
module replica #(
  parameter NUM_REGS = 16
) (
  input         clk,
  input         bus_clk,
  input         rst_n,
  input         test_mode,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,
  output [3:0]  rot_out,
  input         run,
  input         rotate,
  input         replay,
  input         bus_phase,
  input         bus_idle,
  output [15:0] bus_ad_out,
  output [15:0] bus_ad_oe,
  output        bus_ale,
  output        bus_oe_n,
  output        bus_we_n,
  output [1:0]  bus_cs_n,
  input  [15:0] bus_ad_in,
  input         bus_wait_n,
  output [15:0] gpio_out,
  output [15:0] gpio_oe,
  input  [15:0] gpio_in,
  input  [3:0]  irq_in,
  input         bist_clk_en,
  input         bist_i_en,
  input         bist_i_men,
  input         bist_i_wen,
  input         bist_i_ren,
  input  [9:0]  bist_i_addr,
  input  [31:0] bist_i_din,
  output [31:0] bist_i_dout,
  input         bist_d_en,
  input         bist_d_men,
  input         bist_d_wen,
  input         bist_d_ren,
  input  [8:0]  bist_d_addr,
  input  [31:0] bist_d_din,
  output [31:0] bist_d_dout
);

`include "chain_length.vh"

  // CHAIN LAYOUT
  // Core-gate flops fill the rotated segments in this order from chain 0 onwards; the register file
  // comes last so that it spans the segment boundaries.
  localparam FETCH_BITS    = 62;
  localparam DECODE_BITS   = 259;
  localparam EXECUTE_BITS  = 80;
  localparam MEMORY_BITS   = 86;
  localparam TRAP_BITS     = 104;
  localparam BUS_BITS      = 20;
  localparam IO_BITS       = 32;
  localparam COPY_BITS     = 37;
  localparam REGISTER_BITS = 32 * (NUM_REGS - 1);

  localparam FETCH_AT    = 0;
  localparam DECODE_AT   = FETCH_AT + FETCH_BITS;
  localparam EXECUTE_AT  = DECODE_AT + DECODE_BITS;
  localparam MEMORY_AT   = EXECUTE_AT + EXECUTE_BITS;
  localparam TRAP_AT     = MEMORY_AT + MEMORY_BITS;
  localparam BUS_AT      = TRAP_AT + TRAP_BITS;
  localparam IO_AT       = BUS_AT + BUS_BITS;
  localparam COPY_AT     = IO_AT + IO_BITS;
  localparam REGISTER_AT = COPY_AT + COPY_BITS;
  localparam CORE_BITS   = REGISTER_AT + REGISTER_BITS;

  // Each rotated segment holds its share of the core-gate flops, then its two spare flops.
  localparam SEGMENT_SPARES = 2;
  localparam SEGMENT_CORE   = ROTATE_LENGTH - SEGMENT_SPARES;
  localparam ROTATED_BITS   = 4 * ROTATE_LENGTH;
  localparam SLOT_BITS      = 4 * SEGMENT_CORE;
  localparam PADDING_BITS   = ROTATED_BITS - 4 * SEGMENT_SPARES - CORE_BITS;

  // Tail flops, off the core gate, in this order from chain 0 onwards.
  localparam PORT_BITS    = 69;
  localparam CAPTURE_BITS = 37;
  localparam PORT_AT      = 0;
  localparam CAPTURE_AT   = PORT_AT + PORT_BITS;
  localparam BIST_I_AT    = CAPTURE_AT + CAPTURE_BITS;
  localparam BIST_D_AT    = BIST_I_AT + 32;
  localparam TAIL_BITS    = BIST_D_AT + 32;

  generate
    if (PADDING_BITS < 0 || PADDING_BITS > 3) begin : chain_length_check
      $error("ROTATE_LENGTH does not match the core-gate flop count of the replica and two spares a segment");
    end
  endgenerate

  // CLOCK GATES
  // Units with registers that mostly hold gate them again behind clk_core.
  wire clk_core;
  wire clk_memory;
  wire clk_capture;
  wire clk_port;

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (run | rotate),
    .test_enable (test_mode),
    .gated_clk   (clk_core)
  );

  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (run | bist_clk_en),
    .test_enable (test_mode),
    .gated_clk   (clk_memory)
  );

  clock_gate u_bus_gate (
    .clk         (bus_clk),
    .enable      (run),
    .test_enable (test_mode),
    .gated_clk   (clk_capture)
  );

  clock_gate u_port_gate (
    .clk         (bus_clk),
    .enable      (run | bus_idle),
    .test_enable (test_mode),
    .gated_clk   (clk_port)
  );

  // SCAN CHAINS
  // core_state and core_next hold the core-gate flops and padding in the order above, and rotated_state and
  // rotated_next the positions of the four rotated segments, spare flops included.
  wire                    shift = scan_en | rotate;
  wire [SLOT_BITS-1:0]    core_state;
  wire [SLOT_BITS-1:0]    core_next;
  wire [ROTATED_BITS-1:0] rotated_state;
  wire [ROTATED_BITS-1:0] rotated_next;
  wire [TAIL_BITS-1:0]    tail_state;
  wire [TAIL_BITS-1:0]    tail_next;

  genvar chain;

  generate
    for (chain = 0; chain < 4; chain = chain + 1) begin : scan_chain
      localparam SEGMENT_AT = chain * ROTATE_LENGTH;
      localparam CORE_AT    = chain * SEGMENT_CORE;
      localparam SPARE_AT   = SEGMENT_AT + SEGMENT_CORE;
      localparam TAIL_AT    = chain * TAIL_BITS / 4;
      localparam TAIL_END   = (chain + 1) * TAIL_BITS / 4;

      assign rotated_next[SEGMENT_AT]                          = scan_in[chain];
      assign rotated_next[SEGMENT_AT + 1 +: ROTATE_LENGTH - 1] = rotated_state[SEGMENT_AT +: ROTATE_LENGTH - 1];
      assign rot_out[chain]                                    = rotated_state[SEGMENT_AT + ROTATE_LENGTH - 1];

      assign core_next[CORE_AT +: SEGMENT_CORE]                = rotated_next[SEGMENT_AT +: SEGMENT_CORE];
      assign rotated_state[SEGMENT_AT +: SEGMENT_CORE]         = core_state[CORE_AT +: SEGMENT_CORE];

      // The two spares close the segment, on the core gate like the flops ahead of them.
      spare_flop u_spare_0 (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_shift(shift),
        .scan_in   (rotated_next[SPARE_AT]),
        .q         (rotated_state[SPARE_AT])
      );

      spare_flop u_spare_1 (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_shift(shift),
        .scan_in   (rotated_next[SPARE_AT + 1]),
        .q         (rotated_state[SPARE_AT + 1])
      );

      assign tail_next[TAIL_AT]                                = rot_out[chain];
      assign tail_next[TAIL_AT + 1 +: TAIL_END - TAIL_AT - 1]  = tail_state[TAIL_AT +: TAIL_END - TAIL_AT - 1];
      assign scan_out[chain]                                   = tail_state[TAIL_END - 1];
    end

    if (PADDING_BITS > 0) begin : padding
      // These flops only even out the rotated segments.
      reg [PADDING_BITS-1:0] padding_q;

      always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
          padding_q <= {PADDING_BITS{1'b0}};
        else if (shift)
          padding_q <= core_next[SLOT_BITS-1:CORE_BITS];
      end

      assign core_state[SLOT_BITS-1:CORE_BITS] = padding_q;
    end
  endgenerate

  // PIPELINE SIGNALS
  wire [9:0]  isram_addr;
  wire [31:0] isram_dout;
  wire [31:2] pc_f2;
  wire [31:0] instruction_f2;

  wire        stall_memory;
  wire        stall_decode;
  wire        redirect_execute;
  wire [31:2] target_execute;
  wire        redirect_decode;
  wire [31:2] target_decode;

  wire [4:0]  rs1_index;
  wire [4:0]  rs2_index;
  wire [31:0] rs1_data;
  wire [31:0] rs2_data;

  wire        valid_e;
  wire [31:2] pc_e;
  wire [31:0] rs1_value_e;
  wire [31:0] rs2_value_e;
  wire [31:0] immediate_e;
  wire [31:2] target_e;
  wire [4:0]  rd_e;
  wire        write_e;
  wire [3:0]  alu_op_e;
  wire        alu_immediate_e;
  wire [1:0]  result_select_e;
  wire [2:0]  funct3_e;
  wire        branch_e;
  wire        predicted_e;
  wire        jal_e;
  wire        jalr_e;
  wire        load_e;
  wire        store_e;
  wire        csr_e;
  wire        csr_write_e;
  wire [3:0]  csr_index_e;
  wire        mret_e;
  wire        exception_e;
  wire [3:0]  cause_e;
  wire [1:0]  forward_a_e;
  wire [1:0]  forward_b_e;

  wire        valid_m;
  wire [31:0] result_m;
  wire [4:0]  rd_m;
  wire        write_m;
  wire        load_m;
  wire        store_m;
  wire        dsram_m;
  wire        io_m;
  wire        bus_m;
  wire        bus_select_m;
  wire [2:0]  funct3_m;
  wire [31:0] store_data_m;

  wire        write_w;
  wire [4:0]  rd_w;
  wire [31:0] result_w;
  wire        load_w;
  wire        dsram_w;
  wire [2:0]  funct3_w;
  wire [1:0]  byte_offset_w;
  wire [31:0] load_data;
  wire [31:0] value_w;

  wire        interrupt_pending;
  wire [1:0]  interrupt_number;
  wire [31:2] trap_vector;
  wire [31:2] return_pc;
  wire [31:0] csr_read_data;
  wire        csr_write_enable;
  wire [31:0] csr_source;
  wire        trap;
  wire        trap_interrupt;
  wire [4:0]  trap_code;
  wire        trap_return;

  wire        dsram_men;
  wire        dsram_wen;
  wire        dsram_ren;
  wire [8:0]  dsram_addr;
  wire [31:0] dsram_din;
  wire [31:0] dsram_bit_mask;
  wire [31:0] dsram_dout;
  wire        dsram_read_request;
  wire [8:0]  held_load_address;

  wire        bus_done;
  wire [31:0] bus_read_data;
  wire [31:0] io_read_data;
  wire [15:0] gpio_out_register;
  wire [15:0] gpio_oe_register;

  wire [15:0] bus_ad_sample;
  wire        bus_wait_n_sample;
  wire [15:0] gpio_sample;
  wire [3:0]  irq_sample;
  wire [15:0] bus_ad_copy;
  wire        bus_wait_n_copy;
  wire [15:0] gpio_copy;
  wire [3:0]  irq_copy;

  wire        next_ale;
  wire        next_oe_n;
  wire        next_we_n;
  wire [1:0]  next_cs_n;
  wire [15:0] next_ad_out;
  wire [15:0] next_ad_oe;

  // FETCH
  fetch_stage u_fetch (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .shift            (shift),
    .chain_next       (core_next[FETCH_AT +: FETCH_BITS]),
    .chain_state      (core_state[FETCH_AT +: FETCH_BITS]),
    .redirect_execute (redirect_execute),
    .target_execute   (target_execute),
    .redirect_decode  (redirect_decode),
    .target_decode    (target_decode),
    .stall_decode     (stall_decode),
    .isram_addr       (isram_addr),
    .isram_dout       (isram_dout),
    .pc_f2            (pc_f2),
    .instruction      (instruction_f2)
  );

  // DECODE
  decode_stage #(
    .NUM_REGS (NUM_REGS)
  ) u_decode (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .shift            (shift),
    .chain_next       (core_next[DECODE_AT +: DECODE_BITS]),
    .chain_state      (core_state[DECODE_AT +: DECODE_BITS]),
    .instruction_f2   (instruction_f2),
    .pc_f2            (pc_f2),
    .stall_memory     (stall_memory),
    .redirect_execute (redirect_execute),
    .stall_decode     (stall_decode),
    .redirect_decode  (redirect_decode),
    .target_decode    (target_decode),
    .rs1_index        (rs1_index),
    .rs2_index        (rs2_index),
    .rs1_data         (rs1_data),
    .rs2_data         (rs2_data),
    .write_m          (write_m),
    .rd_m             (rd_m),
    .write_w          (write_w),
    .rd_w             (rd_w),
    .value_w          (value_w),
    .valid_e          (valid_e),
    .pc_e             (pc_e),
    .rs1_value_e      (rs1_value_e),
    .rs2_value_e      (rs2_value_e),
    .immediate_e      (immediate_e),
    .target_e         (target_e),
    .rd_e             (rd_e),
    .write_e          (write_e),
    .alu_op_e         (alu_op_e),
    .alu_immediate_e  (alu_immediate_e),
    .result_select_e  (result_select_e),
    .funct3_e         (funct3_e),
    .branch_e         (branch_e),
    .predicted_e      (predicted_e),
    .jal_e            (jal_e),
    .jalr_e           (jalr_e),
    .load_e           (load_e),
    .store_e          (store_e),
    .csr_e            (csr_e),
    .csr_write_e      (csr_write_e),
    .csr_index_e      (csr_index_e),
    .mret_e           (mret_e),
    .exception_e      (exception_e),
    .cause_e          (cause_e),
    .forward_a_e      (forward_a_e),
    .forward_b_e      (forward_b_e)
  );

  register_file #(
    .NUM_REGS (NUM_REGS)
  ) u_register_file (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .shift        (shift),
    .chain_next   (core_next[REGISTER_AT +: REGISTER_BITS]),
    .chain_state  (core_state[REGISTER_AT +: REGISTER_BITS]),
    .read_index_a (rs1_index),
    .read_index_b (rs2_index),
    .write_index  (rd_w),
    .read_data_a  (rs1_data),
    .read_data_b  (rs2_data),
    .write_enable (write_w),
    .write_data   (value_w)
  );

  // EXECUTE
  execute_stage u_execute (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .shift             (shift),
    .chain_next        (core_next[EXECUTE_AT +: EXECUTE_BITS]),
    .chain_state       (core_state[EXECUTE_AT +: EXECUTE_BITS]),
    .run               (run),
    .stall_memory      (stall_memory),
    .valid_e           (valid_e),
    .pc_e              (pc_e),
    .rs1_value_e       (rs1_value_e),
    .rs2_value_e       (rs2_value_e),
    .immediate_e       (immediate_e),
    .target_e          (target_e),
    .rd_e              (rd_e),
    .write_e           (write_e),
    .alu_op_e          (alu_op_e),
    .alu_immediate_e   (alu_immediate_e),
    .result_select_e   (result_select_e),
    .funct3_e          (funct3_e),
    .branch_e          (branch_e),
    .predicted_e       (predicted_e),
    .jal_e             (jal_e),
    .jalr_e            (jalr_e),
    .load_e            (load_e),
    .store_e           (store_e),
    .csr_e             (csr_e),
    .csr_write_e       (csr_write_e),
    .mret_e            (mret_e),
    .exception_e       (exception_e),
    .cause_e           (cause_e),
    .forward_a_e       (forward_a_e),
    .forward_b_e       (forward_b_e),
    .value_w           (value_w),
    .redirect_execute  (redirect_execute),
    .target_execute    (target_execute),
    .interrupt_pending (interrupt_pending),
    .interrupt_number  (interrupt_number),
    .trap_vector       (trap_vector),
    .return_pc         (return_pc),
    .csr_read_data     (csr_read_data),
    .csr_write_enable  (csr_write_enable),
    .csr_source        (csr_source),
    .trap              (trap),
    .trap_interrupt    (trap_interrupt),
    .trap_code         (trap_code),
    .trap_return       (trap_return),
    .dsram_men         (dsram_men),
    .dsram_wen         (dsram_wen),
    .dsram_ren         (dsram_ren),
    .dsram_addr        (dsram_addr),
    .dsram_din         (dsram_din),
    .dsram_bit_mask    (dsram_bit_mask),
    .dsram_read_request  (dsram_read_request),
    .valid_m           (valid_m),
    .result_m          (result_m),
    .rd_m              (rd_m),
    .write_m           (write_m),
    .load_m            (load_m),
    .store_m           (store_m),
    .dsram_m           (dsram_m),
    .io_m              (io_m),
    .bus_m             (bus_m),
    .bus_select_m      (bus_select_m),
    .funct3_m          (funct3_m),
    .store_data_m      (store_data_m)
  );

  trap_unit #(
    .NUM_REGS (NUM_REGS)
  ) u_trap (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .shift             (shift),
    .chain_next        (core_next[TRAP_AT +: TRAP_BITS]),
    .chain_state       (core_state[TRAP_AT +: TRAP_BITS]),
    .irq               (irq_copy),
    .csr_index         (csr_index_e),
    .csr_op            (funct3_e[1:0]),
    .csr_write_enable  (csr_write_enable),
    .csr_source        (csr_source),
    .csr_read_data     (csr_read_data),
    .trap              (trap),
    .trap_interrupt    (trap_interrupt),
    .trap_code         (trap_code),
    .trap_pc           (pc_e),
    .trap_return       (trap_return),
    .trap_vector       (trap_vector),
    .return_pc         (return_pc),
    .interrupt_pending (interrupt_pending),
    .interrupt_number  (interrupt_number)
  );

  // MEMORY AND WRITE-BACK
  memory_stage u_memory (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .shift              (shift),
    .chain_next         (core_next[MEMORY_AT +: MEMORY_BITS]),
    .chain_state        (core_state[MEMORY_AT +: MEMORY_BITS]),
    .valid_m            (valid_m),
    .result_m           (result_m),
    .rd_m               (rd_m),
    .write_m            (write_m),
    .load_m             (load_m),
    .dsram_m            (dsram_m),
    .io_m               (io_m),
    .bus_m              (bus_m),
    .funct3_m           (funct3_m),
    .dsram_dout         (dsram_dout),
    .dsram_read_request   (dsram_read_request),
    .dsram_read_address (dsram_addr),
    .held_load_address  (held_load_address),
    .bus_done           (bus_done),
    .bus_read_data      (bus_read_data),
    .io_read_data       (io_read_data),
    .stall_memory       (stall_memory),
    .write_w            (write_w),
    .rd_w               (rd_w),
    .result_w           (result_w),
    .load_w             (load_w),
    .dsram_w            (dsram_w),
    .funct3_w           (funct3_w),
    .byte_offset_w      (byte_offset_w),
    .load_data          (load_data)
  );

  writeback_stage u_writeback (
    .result_w      (result_w),
    .load_w        (load_w),
    .dsram_w       (dsram_w),
    .funct3_w      (funct3_w),
    .byte_offset_w (byte_offset_w),
    .load_data     (load_data),
    .value_w       (value_w)
  );

  // BUS AND I/O
  bus_interface u_bus (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .shift       (shift),
    .chain_next  (core_next[BUS_AT +: BUS_BITS]),
    .chain_state (core_state[BUS_AT +: BUS_BITS]),
    .bus_phase   (bus_phase),
    .request     (valid_m & bus_m),
    .write       (store_m),
    .select      (bus_select_m),
    .address     (result_m[31:2]),
    .write_data  (store_data_m),
    .done        (bus_done),
    .read_data   (bus_read_data),
    .wait_n      (bus_wait_n_copy),
    .ad_in       (bus_ad_copy),
    .next_ale    (next_ale),
    .next_oe_n   (next_oe_n),
    .next_we_n   (next_we_n),
    .next_cs_n   (next_cs_n),
    .next_ad_out (next_ad_out),
    .next_ad_oe  (next_ad_oe)
  );

  io_registers u_io (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .shift        (shift),
    .chain_next   (core_next[IO_AT +: IO_BITS]),
    .chain_state  (core_state[IO_AT +: IO_BITS]),
    .write_enable (valid_m & io_m & store_m),
    .address      (result_m[3:2]),
    .write_data   (store_data_m[15:0]),
    .gpio_in      (gpio_copy),
    .irq_in       (irq_copy),
    .read_data    (io_read_data),
    .gpio_out     (gpio_out_register),
    .gpio_oe      (gpio_oe_register)
  );

  capture_registers u_capture (
    .clk               (clk_capture),
    .rst_n             (rst_n),
    .shift             (shift),
    .chain_next        (tail_next[CAPTURE_AT +: CAPTURE_BITS]),
    .chain_state       (tail_state[CAPTURE_AT +: CAPTURE_BITS]),
    .bus_ad_in         (bus_ad_in),
    .bus_wait_n        (bus_wait_n),
    .gpio_in           (gpio_in),
    .irq_in            (irq_in),
    .bus_ad_sample     (bus_ad_sample),
    .bus_wait_n_sample (bus_wait_n_sample),
    .gpio_sample       (gpio_sample),
    .irq_sample        (irq_sample)
  );

  capture_copies u_copies (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .shift             (shift),
    .chain_next        (core_next[COPY_AT +: COPY_BITS]),
    .chain_state       (core_state[COPY_AT +: COPY_BITS]),
    .bus_phase         (bus_phase),
    .bus_ad_sample     (bus_ad_sample),
    .bus_wait_n_sample (bus_wait_n_sample),
    .gpio_sample       (gpio_sample),
    .irq_sample        (irq_sample),
    .bus_ad            (bus_ad_copy),
    .bus_wait_n        (bus_wait_n_copy),
    .gpio              (gpio_copy),
    .irq               (irq_copy)
  );

  port_stage u_port (
    .clk           (clk_port),
    .rst_n         (rst_n),
    .shift         (shift),
    .chain_next    (tail_next[PORT_AT +: PORT_BITS]),
    .chain_state   (tail_state[PORT_AT +: PORT_BITS]),
    .bus_idle      (bus_idle),
    .next_ale      (next_ale),
    .next_oe_n     (next_oe_n),
    .next_we_n     (next_we_n),
    .next_cs_n     (next_cs_n),
    .next_ad_out   (next_ad_out),
    .next_ad_oe    (next_ad_oe),
    .next_gpio_out (gpio_out_register),
    .next_gpio_oe  (gpio_oe_register),
    .bus_ad_out    (bus_ad_out),
    .bus_ad_oe     (bus_ad_oe),
    .bus_ale       (bus_ale),
    .bus_oe_n      (bus_oe_n),
    .bus_we_n      (bus_we_n),
    .bus_cs_n      (bus_cs_n),
    .gpio_out      (gpio_out),
    .gpio_oe       (gpio_oe)
  );

  // MEMORY ENABLES IN SCAN SHIFT
  // Scan shift scrambles the flops behind every SRAM control pin, so both ports are held idle while scan_en is high.
  // Only the enables are gated, never address, data or read data.
  wire memory_allowed = ~scan_en;

  // INSTRUCTION SRAM
  // Replay re-reads the held fetch address through the BIST port before a release.
  sram_1024x32 u_isram (
    .clk       (clk_memory),
    .rst_n     (rst_n),
    .men       (run & memory_allowed),
    .wen       (1'b0),
    .ren       (1'b1),
    .addr      (isram_addr),
    .din       (32'd0),
    .bit_mask  (32'd0),
    .dout      (isram_dout),
    .bist_en   (bist_i_en),
    .bist_men  ((bist_i_men | replay) & memory_allowed),
    .bist_wen  (bist_i_wen & ~replay),
    .bist_ren  (bist_i_ren | replay),
    .bist_addr (replay ? pc_f2[11:2] : bist_i_addr),
    .bist_din  (bist_i_din)
  );

  bist_read_register u_isram_read (
    .clk         (clk_memory),
    .rst_n       (rst_n),
    .shift       (shift),
    .chain_next  (tail_next[BIST_I_AT +: 32]),
    .chain_state (tail_state[BIST_I_AT +: 32]),
    .dout        (isram_dout)
  );

  // DATA SRAM
  sram_512x32 u_dsram (
    .clk       (clk_memory),
    .rst_n     (rst_n),
    .men       (dsram_men & memory_allowed),
    .wen       (dsram_wen),
    .ren       (dsram_ren),
    .addr      (dsram_addr),
    .din       (dsram_din),
    .bit_mask  (dsram_bit_mask),
    .dout      (dsram_dout),
    .bist_en   (bist_d_en),
    .bist_men  ((bist_d_men | replay) & memory_allowed),
    .bist_wen  (bist_d_wen & ~replay),
    .bist_ren  (bist_d_ren | replay),
    .bist_addr (replay ? held_load_address : bist_d_addr),
    .bist_din  (bist_d_din)
  );

  bist_read_register u_dsram_read (
    .clk         (clk_memory),
    .rst_n       (rst_n),
    .shift       (shift),
    .chain_next  (tail_next[BIST_D_AT +: 32]),
    .chain_state (tail_state[BIST_D_AT +: 32]),
    .dout        (dsram_dout)
  );

  assign bist_i_dout = tail_state[BIST_I_AT +: 32];
  assign bist_d_dout = tail_state[BIST_D_AT +: 32];

endmodule
