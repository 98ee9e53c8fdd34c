// SPI register file on the clk side: frame hand-over, register map and requests to the sequencer.

module spi_registers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_n_pad,

  // SPI domain
  input  wire        spi_cs_n,
  input  wire        read_request,
  input  wire        write_toggle,
  input  wire [7:0]  command,
  input  wire [31:0] write_data,
  output wire        read_ack,
  output wire [31:0] read_data,

  // Sequencer
  output wire        request,
  output reg  [3:0]  request_code,
  output wire [1:0]  request_source,
  output wire [1:0]  request_target,
  output wire        request_chain,
  output wire        request_macro,
  output wire        auto_resync,
  output wire        err_clear,
  input  wire        accept,
  input  wire [2:0]  state_code,
  input  wire [1:0]  last_faulty,
  input  wire        unrecoverable,
  input  wire        ready,
  input  wire        bist_busy,
  input  wire        running,
  input  wire        run_enable,
  input  wire [10:0] resync_cycles,
  input  wire        complete,
  input  wire [2:0]  complete_operation,

  // Mismatch counters
  input  wire [15:0] count_a,
  input  wire [15:0] count_b,
  input  wire [15:0] count_c,
  output wire [2:0]  count_clear,

  // BIST results and program load
  input  wire [5:0]  fail,
  input  wire [9:0]  fail_addr_0,
  input  wire [9:0]  fail_addr_1,
  input  wire [9:0]  fail_addr_2,
  input  wire [9:0]  fail_addr_3,
  input  wire [9:0]  fail_addr_4,
  input  wire [9:0]  fail_addr_5,
  input  wire        march_complete,
  input  wire [31:0] readback_word,
  output wire [9:0]  load_word,
  output wire [1:0]  load_replica,
  output wire [9:0]  inject_position,
  output wire [4:0]  inject_select,

  // Scrub timer
  output wire        period_write,
  output wire [7:0]  period_value,
  output wire        scrub_count_clear,
  output wire        repair_count_clear,
  input  wire [7:0]  scrub_period,
  input  wire [7:0]  scrub_count,
  input  wire [7:0]  repair_count,
  input  wire        scrub_capped,

  // Revision
  input  wire [7:0]  metal_revision,

  input  wire        test_mode,
  input  wire        scan_shift,
  input  wire        scan_in,
  output wire        scan_out
);

`include "chain_length.vh"
`include "revision.vh"

  // Register addresses
  localparam [6:0] A_ID            = 7'h00;
  localparam [6:0] A_CONFIG        = 7'h01;
  localparam [6:0] A_STATUS        = 7'h02;
  localparam [6:0] A_MISMATCH_A    = 7'h03;
  localparam [6:0] A_MISMATCH_B    = 7'h04;
  localparam [6:0] A_MISMATCH_C    = 7'h05;
  localparam [6:0] A_RESYNC_CYCLES = 7'h06;
  localparam [6:0] A_RESYNC_CMD    = 7'h07;
  localparam [6:0] A_BIST_CTRL     = 7'h08;
  localparam [6:0] A_BIST_RESULT   = 7'h09;
  localparam [6:0] A_FAIL_ADDR_0   = 7'h0A;
  localparam [6:0] A_FAIL_ADDR_1   = 7'h0B;
  localparam [6:0] A_FAIL_ADDR_2   = 7'h0C;
  localparam [6:0] A_FAIL_ADDR_3   = 7'h0D;
  localparam [6:0] A_FAIL_ADDR_4   = 7'h0E;
  localparam [6:0] A_FAIL_ADDR_5   = 7'h0F;
  localparam [6:0] A_LOAD_ADDR     = 7'h10;
  localparam [6:0] A_LOAD_DATA     = 7'h11;
  localparam [6:0] A_INJECT_ADDR   = 7'h12;
  localparam [6:0] A_INJECT_CTRL   = 7'h13;
  localparam [6:0] A_ERR_CLEAR     = 7'h14;
  localparam [6:0] A_CHAIN_LENGTH  = 7'h15;
  localparam [6:0] A_SCRUB_PERIOD  = 7'h16;
  localparam [6:0] A_SCRUB_COUNT   = 7'h17;
  localparam [6:0] A_REPAIR_COUNT  = 7'h18;
  localparam [6:0] A_REVISION      = 7'h19;

  localparam [31:0] ID_VALUE = 32'h5246_5431;

  // Request codes
  localparam [3:0] REQ_NONE   = 4'd0;
  localparam [3:0] REQ_START  = 4'd1;
  localparam [3:0] REQ_STOP   = 4'd2;
  localparam [3:0] REQ_CLEAR  = 4'd3;
  localparam [3:0] REQ_MARCH  = 4'd4;
  localparam [3:0] REQ_LOAD   = 4'd5;
  localparam [3:0] REQ_READ   = 4'd6;
  localparam [3:0] REQ_RESYNC = 4'd7;
  localparam [3:0] REQ_INJECT = 4'd8;

  localparam [2:0] OP_CLEAR = 3'd1;
  localparam [2:0] OP_MARCH = 3'd2;
  localparam [2:0] OP_LOAD  = 3'd4;
  localparam [2:0] OP_READ  = 3'd5;

  localparam WIDTH = 7 + 3;

  wire        chain_cs;
  wire        chain_read;
  wire        cs_n_sync;
  wire        read_request_sync;
  wire        write_toggle_sync;

  wire        armed_q;
  wire        read_seen_q;
  wire        toggle_seen_q;
  wire        read_pending_q;
  wire        write_pending_q;
  wire        read_wait_q;
  wire        read_ack_q;
  reg  [7:0]  command_q;
  reg  [31:0] frame_data_q;
  wire        auto_resync_q;
  wire        refused_q;
  wire        bist_done_q;
  wire [9:0]  load_word_q;
  wire        load_macro_q;
  wire [1:0]  load_replica_q;
  wire [9:0]  inject_position_q;
  wire [4:0]  inject_select_q;

  // SYNCHRONIZERS
  // The chip select synchronizer leaves reset with the pad, two edges before the rest of this side.
  // A frame that starts in the first cycle after reset has then already been seen high.
  sync_cell u_cs_sync (
    .clk       (clk),
    .rst_n     (rst_n_pad),
    .d         (spi_cs_n),
    .q         (cs_n_sync),
    .scan_shift(scan_shift),
    .scan_in   (scan_in)
  );

  sync_cell u_read_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .d         (read_request),
    .q         (read_request_sync),
    .scan_shift(scan_shift),
    .scan_in   (chain_cs)
  );

  sync_cell u_write_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .d         (write_toggle),
    .q         (write_toggle_sync),
    .scan_shift(scan_shift),
    .scan_in   (chain_read)
  );

  assign chain_cs   = cs_n_sync;
  assign chain_read = read_request_sync;

  // FRAME HAND-OVER
  // A frame counts only once spi_cs_n has been seen high after the pad reset was released.
  wire armed_d      = armed_q | cs_n_sync;
  wire read_start   = read_request_sync & ~read_seen_q;
  wire write_change = write_toggle_sync ^ toggle_seen_q;
  wire take_read    = read_start & armed_q;
  wire take_write   = write_change & armed_q;

  // Writes are applied one cycle after their data is taken, and a read waits behind a pending write
  wire apply_write = write_pending_q;
  wire apply_read  = read_pending_q & ~write_pending_q;

  wire [6:0]  address    = command_q[6:0];
  wire [31:0] data       = frame_data_q;

  // REGISTER WRITE DECODE
  wire [1:0] resync_source = data[1:0];
  wire [1:0] resync_target = data[5:4];
  wire       resync_valid  = (resync_source != 2'd0) && (resync_target != 2'd0) && (resync_source != resync_target);
  wire [1:0] inject_replica = data[1:0];
  wire       inject_valid   = (inject_replica != 2'd0) && (data[8] ^ data[9]);

  reg write_is_request;
  reg write_valid;
  reg write_known;
  always @(*) begin
    request_code     = REQ_NONE;
    write_is_request = 1'b0;
    write_valid      = 1'b1;
    write_known      = 1'b1;
    case (address)
      A_CONFIG: begin
        write_is_request = (data[0] != run_enable);
        request_code     = data[0] ? REQ_START : REQ_STOP;
      end
      A_BIST_CTRL: begin
        write_is_request = data[0] | data[1];
        request_code     = data[0] ? REQ_MARCH : REQ_CLEAR;
      end
      A_LOAD_DATA: begin
        write_is_request = 1'b1;
        request_code     = REQ_LOAD;
      end
      A_RESYNC_CMD: begin
        write_is_request = resync_valid;
        write_valid      = resync_valid;
        request_code     = REQ_RESYNC;
      end
      A_INJECT_CTRL: begin
        write_is_request = inject_valid;
        write_valid      = inject_valid;
        request_code     = REQ_INJECT;
      end
      A_MISMATCH_A, A_MISMATCH_B, A_MISMATCH_C, A_LOAD_ADDR, A_INJECT_ADDR, A_ERR_CLEAR: ;
      A_SCRUB_PERIOD, A_SCRUB_COUNT, A_REPAIR_COUNT: ;
      default: write_known = 1'b0;
    endcase

    if (apply_read) begin
      request_code = REQ_READ;
    end
  end

  wire read_is_load = (address == A_LOAD_DATA);

  assign request        = (apply_write & write_is_request) | (apply_read & read_is_load);
  assign request_source = (address == A_RESYNC_CMD) ? resync_source : 2'd0;
  assign request_target = (address == A_RESYNC_CMD) ? resync_target : inject_replica;
  assign request_chain  = data[9];
  assign request_macro  = (address == A_INJECT_CTRL) ? data[4] : load_macro_q;

  wire write_accepted = apply_write & write_known & write_valid & (~write_is_request | accept);
  wire write_refused  = apply_write & write_known & ~(write_valid & (~write_is_request | accept));

  assign err_clear   = write_accepted & (address == A_ERR_CLEAR) & data[0];
  assign count_clear = {3{write_accepted}} & {address == A_MISMATCH_C, address == A_MISMATCH_B, address == A_MISMATCH_A};

  // The scrub registers take every write, so their strobes need not wait for the sequencer's accept
  assign period_write       = apply_write & (address == A_SCRUB_PERIOD);
  assign period_value       = data[7:0];
  assign scrub_count_clear  = apply_write & (address == A_SCRUB_COUNT);
  assign repair_count_clear = apply_write & (address == A_REPAIR_COUNT);

  // REGISTER READ
  reg [31:0] register_value;
  always @(*) begin
    case (address)
      A_ID:            register_value = ID_VALUE;
      A_CONFIG:        register_value = {30'd0, auto_resync_q, run_enable};
      A_STATUS:        register_value = {18'd0, scrub_capped, refused_q, running, bist_busy, ready, unrecoverable,
                                         2'd0, last_faulty, 1'b0, state_code};
      A_MISMATCH_A:    register_value = {16'd0, count_a};
      A_MISMATCH_B:    register_value = {16'd0, count_b};
      A_MISMATCH_C:    register_value = {16'd0, count_c};
      A_RESYNC_CYCLES: register_value = {21'd0, resync_cycles};
      A_BIST_CTRL:     register_value = {30'd0, bist_done_q, bist_busy};
      A_BIST_RESULT:   register_value = {23'd0, march_complete, 2'd0, fail};
      A_FAIL_ADDR_0:   register_value = {fail[0], 21'd0, fail_addr_0};
      A_FAIL_ADDR_1:   register_value = {fail[1], 21'd0, fail_addr_1};
      A_FAIL_ADDR_2:   register_value = {fail[2], 21'd0, fail_addr_2};
      A_FAIL_ADDR_3:   register_value = {fail[3], 21'd0, fail_addr_3};
      A_FAIL_ADDR_4:   register_value = {fail[4], 21'd0, fail_addr_4};
      A_FAIL_ADDR_5:   register_value = {fail[5], 21'd0, fail_addr_5};
      A_LOAD_ADDR:     register_value = {10'd0, load_replica_q, 3'd0, load_macro_q, 6'd0, load_word_q};
      A_INJECT_ADDR:   register_value = {11'd0, inject_select_q, 6'd0, inject_position_q};
      A_CHAIN_LENGTH:  register_value = ROTATE_LENGTH;
      A_SCRUB_PERIOD:  register_value = {24'd0, scrub_period};
      A_SCRUB_COUNT:   register_value = {24'd0, scrub_count};
      A_REPAIR_COUNT:  register_value = {24'd0, repair_count};
      A_REVISION:      register_value = {16'd0, metal_revision, BASE_REVISION};
      default:         register_value = 32'd0;
    endcase
  end

  // A read back of LOAD_DATA waits for the sequencer; a refused one returns zero
  wire readback_done = read_wait_q & complete & (complete_operation == OP_READ);
  wire read_now      = apply_read & ~(read_is_load & accept);

  // NEXT STATE
  wire        read_pending_d  = take_read | (read_pending_q & ~apply_read);
  wire        write_pending_d = take_write;
  wire        read_wait_d     = (apply_read & read_is_load & accept) | (read_wait_q & ~readback_done);
  wire        read_ack_d      = read_request_sync & (read_ack_q | read_now | readback_done);

  wire [7:0]  command_d    = command;
  wire [31:0] frame_data_d = take_write    ? write_data :
                             readback_done ? readback_word :
                             read_is_load  ? 32'd0 :
                             register_value;

  wire auto_resync_d = (write_accepted & (address == A_CONFIG)) ? data[1] : auto_resync_q;
  wire refused_d     = write_refused | (refused_q & ~write_accepted);
  wire bist_done_d   = (write_accepted & (address == A_BIST_CTRL) & write_is_request) ? 1'b0 :
                       (bist_done_q | (complete & ((complete_operation == OP_MARCH) | (complete_operation == OP_CLEAR))));

  wire load_address_write   = write_accepted & (address == A_LOAD_ADDR);
  wire load_step            = complete & (complete_operation == OP_LOAD);
  wire inject_address_write = write_accepted & (address == A_INJECT_ADDR);

  wire [9:0] load_word_d    = load_address_write ? data[9:0] : load_word_q + 10'd1;
  wire       load_macro_d   = load_address_write ? data[16]    : load_macro_q;
  wire [1:0] load_replica_d = load_address_write ? data[21:20] : load_replica_q;

  wire [9:0] inject_position_d = data[9:0];
  wire [4:0] inject_select_d   = data[20:16];

  // CLOCK GATES
  // One gate for each group that a frame or a register write loads
  wire command_enable    = scan_shift | take_write | take_read;
  wire frame_data_enable = scan_shift | take_write | readback_done | read_now;
  wire load_enable       = scan_shift | load_address_write | load_step;
  wire inject_enable     = scan_shift | inject_address_write;
  wire command_clock;
  wire frame_data_clock;
  wire load_clock;
  wire inject_clock;

  clock_gate u_command_gate (
    .clk        (clk),
    .enable     (command_enable),
    .test_enable(test_mode),
    .gated_clk  (command_clock)
  );

  clock_gate u_frame_data_gate (
    .clk        (clk),
    .enable     (frame_data_enable),
    .test_enable(test_mode),
    .gated_clk  (frame_data_clock)
  );

  clock_gate u_load_gate (
    .clk        (clk),
    .enable     (load_enable),
    .test_enable(test_mode),
    .gated_clk  (load_clock)
  );

  clock_gate u_inject_gate (
    .clk        (clk),
    .enable     (inject_enable),
    .test_enable(test_mode),
    .gated_clk  (inject_clock)
  );

  // STATE AND CHAIN
  // The chain runs through INJECT_ADDR, LOAD_ADDR, the status and CONFIG flops, the frame data, the command and
  // then the hand-over flops. CONFIG resets to auto_resync set.
  localparam LOAD_WIDTH   = 10 + 1 + 2;
  localparam INJECT_WIDTH = 10 + 5;

  wire [WIDTH-1:0] state_d = {armed_d, read_request_sync, write_toggle_sync,
                              read_pending_d, write_pending_d, read_wait_d, read_ack_d,
                              auto_resync_d, refused_d, bist_done_d};
  wire [WIDTH-1:0] state_reset = {{7{1'b0}}, 1'b1, 2'b00};
  reg  [WIDTH-1:0] state_q;
  reg  [LOAD_WIDTH-1:0]   load_q;
  reg  [INJECT_WIDTH-1:0] inject_q;

  always @(posedge inject_clock or negedge rst_n) begin
    if (!rst_n)
      inject_q <= {INJECT_WIDTH{1'b0}};
    else if (scan_shift)
      inject_q <= {inject_q[INJECT_WIDTH-2:0], write_toggle_sync};
    else
      inject_q <= {inject_position_d, inject_select_d};
  end

  always @(posedge load_clock or negedge rst_n) begin
    if (!rst_n)
      load_q <= {LOAD_WIDTH{1'b0}};
    else if (scan_shift)
      load_q <= {load_q[LOAD_WIDTH-2:0], inject_q[INJECT_WIDTH-1]};
    else
      load_q <= {load_word_d, load_macro_d, load_replica_d};
  end

  always @(posedge frame_data_clock or negedge rst_n) begin
    if (!rst_n)
      frame_data_q <= 32'd0;
    else if (scan_shift)
      frame_data_q <= {frame_data_q[30:0], state_q[2]};
    else
      frame_data_q <= frame_data_d;
  end

  always @(posedge command_clock or negedge rst_n) begin
    if (!rst_n)
      command_q <= 8'd0;
    else if (scan_shift)
      command_q <= {command_q[6:0], frame_data_q[31]};
    else
      command_q <= command_d;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state_q <= state_reset;
    else if (scan_shift)
      state_q <= {state_q[WIDTH-2:3], command_q[7], state_q[1:0], load_q[LOAD_WIDTH-1]};
    else
      state_q <= state_d;
  end

  assign {armed_q, read_seen_q, toggle_seen_q,
          read_pending_q, write_pending_q, read_wait_q, read_ack_q,
          auto_resync_q, refused_q, bist_done_q} = state_q;
  assign {load_word_q, load_macro_q, load_replica_q} = load_q;
  assign {inject_position_q, inject_select_q} = inject_q;
  assign scan_out = state_q[WIDTH-1];

  // OUTPUTS
  assign read_ack        = read_ack_q;
  assign read_data       = frame_data_q;
  assign auto_resync     = auto_resync_q;
  assign load_word       = load_word_q;
  assign load_replica    = load_replica_q;
  assign inject_position = inject_position_q;
  assign inject_select   = inject_select_q;

endmodule
