// BIST controller for the six SRAMs, serving the sequencer and the SPI registers through the BIST ports.

module bist_controller (
  input  wire        clk,
  input  wire        rst_n,

  // Operation request
  input  wire        start,
  input  wire [2:0]  operation,
  input  wire        macro,            // 0 instruction, 1 data; for load, read and flip
  input  wire        abort,
  input  wire        repair_hold,      // past the repair cap
  input  wire        complete,         // the sequencer has closed the port after an operation
  input  wire        sequence_active,  // the sequencer is in any step but idle
  input  wire [2:0]  source,
  input  wire [2:0]  target,
  input  wire [9:0]  word_address,
  input  wire [4:0]  flip_bit,
  input  wire [31:0] load_data,
  input  wire [1:0]  read_replica,     // 0 A, 1 B, 2 C
  output wire        done,
  output wire        copy_fault,
  output wire [1:0]  repair,           // repair write in the instruction lane (bit 0) and the data lane (bit 1)

  // Results
  output wire [5:0]  fail,
  output wire [9:0]  fail_addr_0,
  output wire [9:0]  fail_addr_1,
  output wire [9:0]  fail_addr_2,
  output wire [9:0]  fail_addr_3,
  output wire [9:0]  fail_addr_4,
  output wire [9:0]  fail_addr_5,
  output wire        march_complete,
  output wire [31:0] readback_word,

  // Instruction SRAM ports
  input  wire [31:0] bist_i_dout_a,
  input  wire [31:0] bist_i_dout_b,
  input  wire [31:0] bist_i_dout_c,
  output wire [2:0]  bist_i_men,
  output wire [2:0]  bist_i_wen,
  output wire [2:0]  bist_i_ren,
  output wire [9:0]  bist_i_addr_a,
  output wire [9:0]  bist_i_addr_b,
  output wire [9:0]  bist_i_addr_c,
  output wire [31:0] bist_i_din,

  // Data SRAM ports
  input  wire [31:0] bist_d_dout_a,
  input  wire [31:0] bist_d_dout_b,
  input  wire [31:0] bist_d_dout_c,
  output wire [2:0]  bist_d_men,
  output wire [2:0]  bist_d_wen,
  output wire [2:0]  bist_d_ren,
  output wire [8:0]  bist_d_addr_a,
  output wire [8:0]  bist_d_addr_b,
  output wire [8:0]  bist_d_addr_c,
  output wire [31:0] bist_d_din,

  input  wire        test_mode,
  input  wire        scan_shift,
  input  wire        scan_in,
  output wire        scan_out
);

  localparam [2:0] OP_CLEAR = 3'd1;
  localparam [2:0] OP_MARCH = 3'd2;
  localparam [2:0] OP_COPY  = 3'd3;

  wire both_macros = (operation == OP_CLEAR) || (operation == OP_MARCH) || (operation == OP_COPY);
  wire start_i = start & (both_macros | ~macro);
  wire start_d = start & (both_macros | macro);

  wire       busy_i;
  wire       busy_d;
  wire       finishing_i;
  wire       finishing_d;
  wire       copy_fault_i;
  wire       copy_fault_d;
  wire [2:0] fail_i;
  wire [2:0] fail_d;
  wire       chain_lane;
  wire       active_q;
  wire [2:0] operation_q;
  wire       march_complete_q;

  // CLOCK GATE
  // Every flop of the controller and its lanes loads only in a sequencer step other than idle. The sequencer starts,
  // aborts and completes every operation, waits in a step of its own through each one, and stays out of idle for at
  // least the two edges after it, which drain the lanes' read pipelines into the March results.
  wire bist_enable = scan_shift | sequence_active;
  wire bist_clock;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (bist_enable),
    .test_enable(test_mode),
    .gated_clk  (bist_clock)
  );

  // INSTRUCTION LANE
  bist_lane #(.ADDR_BITS(10)) u_lane_i (
    .clk         (bist_clock),
    .rst_n       (rst_n),
    .start       (start_i),
    .operation   (operation),
    .abort       (abort),
    .repair_hold (repair_hold),
    .source      (source),
    .target      (target),
    .word_address(word_address),
    .flip_bit    (flip_bit),
    .load_data   (load_data),
    .dout_a      (bist_i_dout_a),
    .dout_b      (bist_i_dout_b),
    .dout_c      (bist_i_dout_c),
    .men         (bist_i_men),
    .wen         (bist_i_wen),
    .ren         (bist_i_ren),
    .addr_a      (bist_i_addr_a),
    .addr_b      (bist_i_addr_b),
    .addr_c      (bist_i_addr_c),
    .din         (bist_i_din),
    .busy        (busy_i),
    .finishing   (finishing_i),
    .copy_fault  (copy_fault_i),
    .repair      (repair[0]),
    .fail        (fail_i),
    .fail_addr_a (fail_addr_0),
    .fail_addr_b (fail_addr_2),
    .fail_addr_c (fail_addr_4),
    .scan_shift  (scan_shift),
    .scan_in     (scan_in),
    .scan_out    (chain_lane)
  );

  // DATA LANE
  wire [8:0] fail_addr_1_short;
  wire [8:0] fail_addr_3_short;
  wire [8:0] fail_addr_5_short;
  wire       chain_lanes;

  bist_lane #(.ADDR_BITS(9)) u_lane_d (
    .clk         (bist_clock),
    .rst_n       (rst_n),
    .start       (start_d),
    .operation   (operation),
    .abort       (abort),
    .repair_hold (repair_hold),
    .source      (source),
    .target      (target),
    .word_address(word_address[8:0]),
    .flip_bit    (flip_bit),
    .load_data   (load_data),
    .dout_a      (bist_d_dout_a),
    .dout_b      (bist_d_dout_b),
    .dout_c      (bist_d_dout_c),
    .men         (bist_d_men),
    .wen         (bist_d_wen),
    .ren         (bist_d_ren),
    .addr_a      (bist_d_addr_a),
    .addr_b      (bist_d_addr_b),
    .addr_c      (bist_d_addr_c),
    .din         (bist_d_din),
    .busy        (busy_d),
    .finishing   (finishing_d),
    .copy_fault  (copy_fault_d),
    .repair      (repair[1]),
    .fail        (fail_d),
    .fail_addr_a (fail_addr_1_short),
    .fail_addr_b (fail_addr_3_short),
    .fail_addr_c (fail_addr_5_short),
    .scan_shift  (scan_shift),
    .scan_in     (chain_lane),
    .scan_out    (chain_lanes)
  );

  assign fail_addr_1 = {1'b0, fail_addr_1_short};
  assign fail_addr_3 = {1'b0, fail_addr_3_short};
  assign fail_addr_5 = {1'b0, fail_addr_5_short};

  // Macro numbering: 0 A instruction, 1 A data, 2 B instruction, 3 B data, 4 C instruction, 5 C data
  assign fail = {fail_d[2], fail_i[2], fail_d[1], fail_i[1], fail_d[0], fail_i[0]};

  // COMPLETION
  // The operation ends in the cycle of its last access, when every started lane is finishing.
  assign done = active_q & (~busy_i | finishing_i) & (~busy_d | finishing_d);
  assign copy_fault = copy_fault_i | copy_fault_d;

  wire       active_d         = start | (active_q & ~done & ~abort);
  wire [2:0] operation_d      = start ? operation : operation_q;
  wire       march_complete_d = (start && (operation == OP_MARCH)) ? 1'b0 :
                                (march_complete_q | (complete && (operation_q == OP_MARCH)));

  // READ BACK
  wire [31:0] word_a = macro ? bist_d_dout_a : bist_i_dout_a;
  wire [31:0] word_b = macro ? bist_d_dout_b : bist_i_dout_b;
  wire [31:0] word_c = macro ? bist_d_dout_c : bist_i_dout_c;

  assign readback_word = (read_replica == 2'd0) ? word_a :
                         (read_replica == 2'd1) ? word_b :
                         (read_replica == 2'd2) ? word_c : 32'd0;

  // STATE AND CHAIN
  localparam WIDTH = 5;

  wire [WIDTH-1:0] state_d = {active_d, operation_d, march_complete_d};
  reg  [WIDTH-1:0] state_q;

  always @(posedge bist_clock or negedge rst_n) begin
    if (!rst_n)
      state_q <= {WIDTH{1'b0}};
    else if (scan_shift)
      state_q <= {state_q[WIDTH-2:0], chain_lanes};
    else
      state_q <= state_d;
  end

  assign {active_q, operation_q, march_complete_q} = state_q;
  assign march_complete = march_complete_q;
  assign scan_out = state_q[WIDTH-1];

endmodule
