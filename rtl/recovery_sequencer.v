// Recovery sequencer: stop, copy, rotation, replay and release of the three replicas, and every other use of their BIST ports.

module recovery_sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        bus_phase,          // this cycle ends on a bus clock edge

  // Voter flags
  input  wire [2:0]  flag,
  output wire        watch,

  // Requests from the SPI registers
  input  wire        request,
  input  wire [3:0]  request_code,
  input  wire [1:0]  request_source,     // 1 A, 2 B, 3 C
  input  wire [1:0]  request_target,     // 1 A, 2 B, 3 C
  input  wire        request_chain,      // injection into a chain position, else into an SRAM bit
  input  wire        request_macro,      // 0 instruction, 1 data
  input  wire [9:0]  inject_position,    // SRAM word address or rotation cycle
  input  wire [4:0]  inject_select,      // SRAM bit number; chain number in bits 1:0
  input  wire        auto_resync,
  input  wire        err_clear,
  output wire        accept,

  // Scrub timer
  input  wire        scrub_request,
  input  wire [2:0]  scrub_source,       // one-hot
  input  wire [2:0]  scrub_target,       // one-hot
  input  wire        copy_stop,
  output wire        scrub_start,
  output wire        recovery_start,
  output wire        copying,
  output wire        copy_release,

  // BIST controller
  output wire        bist_start,
  output wire [2:0]  bist_operation,
  output wire        bist_macro,
  output wire        bist_abort,
  output wire [2:0]  bist_source,
  output wire [2:0]  bist_target,
  output wire [9:0]  bist_position,
  output wire [4:0]  bist_flip_bit,
  input  wire        bist_done,
  input  wire        copy_fault,
  output wire        complete,
  output wire [2:0]  complete_operation,
  output wire        active,             // any step but idle

  // Replica and clock controls
  output wire        run,
  output wire        rotate,
  output wire        replay,
  output wire        bist_clk_en,
  output wire        bist_en,
  output wire        bus_idle,
  output wire        forward_enable,
  output wire [3:0]  inject_a,
  output wire [3:0]  inject_b,
  output wire [3:0]  inject_c,
  output wire        err_next,

  // Status
  output reg  [2:0]  state_code,
  output wire [1:0]  last_faulty,
  output wire        unrecoverable,
  output wire        ready,
  output wire        bist_busy,
  output wire        run_enable,
  output wire [10:0] resync_cycles,

  input  wire        test_mode,
  input  wire        scan_shift,
  input  wire        scan_in,
  output wire        scan_out
);

`include "chain_length.vh"

  // Request codes
  localparam [3:0] REQ_START  = 4'd1;
  localparam [3:0] REQ_STOP   = 4'd2;
  localparam [3:0] REQ_CLEAR  = 4'd3;
  localparam [3:0] REQ_MARCH  = 4'd4;
  localparam [3:0] REQ_LOAD   = 4'd5;
  localparam [3:0] REQ_READ   = 4'd6;
  localparam [3:0] REQ_RESYNC = 4'd7;
  localparam [3:0] REQ_INJECT = 4'd8;

  // BIST operations
  localparam [2:0] OP_CLEAR = 3'd1;
  localparam [2:0] OP_MARCH = 3'd2;
  localparam [2:0] OP_COPY  = 3'd3;
  localparam [2:0] OP_LOAD  = 3'd4;
  localparam [2:0] OP_READ  = 3'd5;
  localparam [2:0] OP_FLIP  = 3'd6;

  // Jobs
  localparam [2:0] J_NONE         = 3'd0;
  localparam [2:0] J_RECOVER      = 3'd1;
  localparam [2:0] J_INJECT_SRAM  = 3'd2;
  localparam [2:0] J_INJECT_CHAIN = 3'd3;
  localparam [2:0] J_START        = 3'd4;
  localparam [2:0] J_STOP         = 3'd5;
  localparam [2:0] J_BIST         = 3'd6;
  localparam [2:0] J_HALT         = 3'd7;

  // Steps
  localparam [3:0] S_IDLE         = 4'd0;
  localparam [3:0] S_STOP_WAIT    = 4'd1;
  localparam [3:0] S_STOP_CLOSE   = 4'd2;
  localparam [3:0] S_OPEN_LOW     = 4'd3;
  localparam [3:0] S_OPEN_HIGH    = 4'd4;
  localparam [3:0] S_BIST         = 4'd5;
  localparam [3:0] S_ROTATE       = 4'd6;
  localparam [3:0] S_REPLAY       = 4'd7;
  localparam [3:0] S_CLOSE_HIGH   = 4'd8;
  localparam [3:0] S_CLOSE_LOW    = 4'd9;
  localparam [3:0] S_RELEASE_WAIT = 4'd10;
  localparam [3:0] S_BLANK        = 4'd11;
  localparam [3:0] S_HALT_WAIT    = 4'd12;
  localparam [3:0] S_HALTED       = 4'd13;

  localparam [9:0] LAST_ROTATION = ROTATE_LENGTH - 1;

  localparam WIDTH = 4 + 3 + 3 + 1 + 3 + 3 + 10 + 5 + 8 + 7;

  wire [3:0]  step_q;
  wire [2:0]  job_q;
  wire [2:0]  operation_q;
  wire        macro_q;
  wire [2:0]  source_q;
  wire [2:0]  target_q;
  wire [9:0]  position_q;
  wire [4:0]  select_q;
  wire        run_q;
  wire        rotate_q;
  wire        replay_q;
  wire        bist_clk_en_q;
  wire        bist_en_q;
  wire        bus_idle_q;
  wire        forward_q;
  wire        run_enable_q;
  reg  [9:0]  counter_q;
  reg  [10:0] resync_count_q;
  reg  [10:0] resync_cycles_q;
  wire        unrecoverable_q;
  wire        fault_sequence_q;
  wire        err_q;
  wire [1:0]  last_faulty_q;
  wire        ready_q;
  wire        clear_pending_q;

  // FLAGS
  // Flags are watched only while the replicas run and no sequence is under way.
  assign watch = (step_q == S_IDLE) & run_q;

  wire [2:0] live = flag & {3{watch}};
  wire       any_live  = |live;
  wire       one_live  = (live == 3'b001) | (live == 3'b010) | (live == 3'b100);
  wire       many_live = any_live & ~one_live;

  wire trigger_recover = auto_resync & one_live;
  wire trigger_halt    = auto_resync & many_live;

  // The first healthy replica in the order A, B, C is the source
  wire [2:0] flag_source = live[0] ? 3'b010 : 3'b001;

  wire [2:0] request_source_hot = {request_source == 2'd3, request_source == 2'd2, request_source == 2'd1};
  wire [2:0] request_target_hot = {request_target == 2'd3, request_target == 2'd2, request_target == 2'd1};

  // REQUEST ACCEPTANCE
  wire idle_running = (step_q == S_IDLE) & run_q & ~trigger_recover & ~trigger_halt;
  wire idle_stopped = (step_q == S_IDLE) & ~run_q & ~clear_pending_q;

  reg accept_code;
  always @(*) begin
    case (request_code)
      REQ_START:  accept_code = idle_stopped & ready_q;
      REQ_STOP:   accept_code = idle_running;
      REQ_CLEAR:  accept_code = idle_stopped;
      REQ_MARCH:  accept_code = idle_stopped & ready_q;
      REQ_LOAD:   accept_code = idle_stopped & ready_q;
      REQ_READ:   accept_code = idle_stopped & ready_q;
      REQ_RESYNC: accept_code = idle_running & ~any_live;
      REQ_INJECT: accept_code = idle_running & ~any_live;
      default:    accept_code = 1'b0;
    endcase
  end

  assign accept = request & accept_code;

  // NEXT STATE
  wire mid_edge = ~bus_phase;

  // A due scrub comes after flags and every accepted request, and starts only on a mid edge, which is its stop edge
  wire scrub_ready = scrub_request & auto_resync & ~any_live & mid_edge;

  reg [3:0]  step_d;
  reg [2:0]  job_d;
  reg [2:0]  operation_d;
  reg        macro_d;
  reg [2:0]  source_d;
  reg [2:0]  target_d;
  reg [9:0]  position_d;
  reg [4:0]  select_d;
  reg        run_d;
  reg        rotate_d;
  reg        replay_d;
  reg        bist_clk_en_d;
  reg        bist_en_d;
  reg        bus_idle_d;
  reg        forward_d;
  reg        run_enable_d;
  reg [9:0]  counter_d;
  reg [10:0] resync_count_d;
  reg [10:0] resync_cycles_d;
  reg        unrecoverable_d;
  reg        fault_sequence_d;
  reg [1:0]  last_faulty_d;
  reg        ready_d;
  reg        clear_pending_d;
  reg        counter_load;
  reg        resync_count_load;
  reg        resync_cycles_load;
  reg        start_bist;
  reg        abort_bist;
  reg        complete_now;
  reg        release_now;

  always @(*) begin
    step_d           = step_q;
    job_d            = job_q;
    operation_d      = operation_q;
    macro_d          = macro_q;
    source_d         = source_q;
    target_d         = target_q;
    position_d       = position_q;
    select_d         = select_q;
    run_d            = run_q;
    rotate_d         = rotate_q;
    replay_d         = 1'b0;
    bist_clk_en_d    = bist_clk_en_q;
    bist_en_d        = bist_en_q;
    bus_idle_d       = bus_idle_q;
    forward_d        = forward_q;
    run_enable_d     = run_enable_q;
    counter_d        = 10'd0;
    resync_count_d   = resync_count_q + 11'd1;
    resync_cycles_d  = resync_count_q + 11'd2;
    unrecoverable_d  = unrecoverable_q & ~err_clear;
    fault_sequence_d = fault_sequence_q;
    last_faulty_d    = last_faulty_q;
    ready_d          = ready_q;
    clear_pending_d  = clear_pending_q;
    start_bist       = 1'b0;
    abort_bist       = 1'b0;
    complete_now     = 1'b0;
    release_now      = 1'b0;

    // Counter loads, each behind its own clock gate. The sequence length counts in every step but idle and stops at
    // all ones.
    counter_load       = 1'b0;
    resync_count_load  = (resync_count_q != 11'h7FF) && (step_q != S_IDLE);
    resync_cycles_load = 1'b0;

    case (step_q)
      S_IDLE: begin
        if (run_q) begin
          if (trigger_halt) begin
            job_d           = J_HALT;
            run_enable_d    = 1'b0;
            unrecoverable_d = 1'b1;
            step_d          = S_HALT_WAIT;
          end else if (trigger_recover) begin
            job_d            = J_RECOVER;
            source_d         = flag_source;
            target_d         = live;
            fault_sequence_d = 1'b1;
            last_faulty_d    = live[0] ? 2'd1 : live[1] ? 2'd2 : 2'd3;
            // The flag register takes the pads one bus cycle after they disagree.
            resync_count_d   = 11'd3;
            resync_count_load = 1'b1;
            step_d           = S_STOP_WAIT;
          end else if (accept) begin
            step_d         = S_STOP_WAIT;
            resync_count_d = 11'd2;
            resync_count_load = 1'b1;
            case (request_code)
              REQ_STOP: begin
                job_d        = J_STOP;
                run_enable_d = 1'b0;
              end
              REQ_RESYNC: begin
                job_d         = J_RECOVER;
                source_d      = request_source_hot;
                target_d      = request_target_hot;
                last_faulty_d = request_target;
              end
              default: begin
                job_d      = request_chain ? J_INJECT_CHAIN : J_INJECT_SRAM;
                target_d   = request_target_hot;
                macro_d    = request_macro;
                position_d = inject_position;
                select_d   = inject_select;
              end
            endcase
          end else if (scrub_ready) begin
            job_d          = J_RECOVER;
            source_d       = scrub_source;
            target_d       = scrub_target;
            step_d         = S_STOP_WAIT;
            // A scrub counts from its own stop edge, three edges after the point a flagged recovery counts from
            resync_count_d = 11'd0;
            resync_count_load = 1'b1;
          end

          // Stop at once when this cycle already ends on a mid edge
          if (step_d == S_HALT_WAIT && mid_edge) begin
            run_d      = 1'b0;
            forward_d  = 1'b0;
            bus_idle_d = 1'b1;
            step_d     = S_HALTED;
          end else if (step_d == S_STOP_WAIT && mid_edge) begin
            run_d         = 1'b0;
            forward_d     = 1'b0;
            bist_clk_en_d = 1'b1;
            step_d        = (job_d == J_STOP) ? S_STOP_CLOSE : S_OPEN_LOW;
          end
        end else if (clear_pending_q) begin
          job_d         = J_BIST;
          operation_d   = OP_CLEAR;
          bist_clk_en_d = 1'b1;
          step_d        = S_OPEN_LOW;
        end else if (accept) begin
          bist_clk_en_d = 1'b1;
          step_d        = S_OPEN_LOW;
          job_d         = J_BIST;
          macro_d       = request_macro;
          case (request_code)
            REQ_START: begin
              job_d        = J_START;
              run_enable_d = 1'b1;
            end
            REQ_CLEAR: operation_d = OP_CLEAR;
            REQ_MARCH: operation_d = OP_MARCH;
            REQ_LOAD:  operation_d = OP_LOAD;
            default:   operation_d = OP_READ;
          endcase
        end
      end

      S_STOP_WAIT: begin
        if (mid_edge) begin
          run_d         = 1'b0;
          forward_d     = 1'b0;
          bist_clk_en_d = 1'b1;
          step_d        = (job_q == J_STOP) ? S_STOP_CLOSE : S_OPEN_LOW;
        end
      end

      S_STOP_CLOSE: begin
        bist_clk_en_d = 1'b0;
        step_d        = S_IDLE;
        job_d         = J_NONE;
      end

      S_OPEN_LOW: begin
        bist_en_d = 1'b1;
        step_d    = S_OPEN_HIGH;
      end

      S_OPEN_HIGH: begin
        case (job_q)
          J_INJECT_CHAIN: begin
            rotate_d      = 1'b1;
            bist_clk_en_d = 1'b0;
            counter_d     = 10'd0;
            counter_load  = 1'b1;
            step_d        = S_ROTATE;
          end
          J_START: begin
            replay_d = 1'b1;
            step_d   = S_REPLAY;
          end
          default: begin
            start_bist = 1'b1;
            step_d     = S_BIST;
          end
        endcase
      end

      S_BIST: begin
        if (copy_fault) begin
          abort_bist       = 1'b1;
          bus_idle_d       = 1'b1;
          unrecoverable_d  = 1'b1;
          fault_sequence_d = 1'b0;
          run_enable_d    = 1'b0;
          job_d           = J_HALT;
          step_d          = S_CLOSE_HIGH;
        end else if (copy_stop && job_q == J_RECOVER) begin
          // A scrub at its repair cap, reached in the last cycle, leaves the rest of the copy and rotates. The
          // abort must not wait for bist_done, which the abort itself holds low.
          abort_bist    = 1'b1;
          rotate_d      = 1'b1;
          bist_clk_en_d = 1'b0;
          counter_d     = 10'd0;
          counter_load  = 1'b1;
          step_d        = S_ROTATE;
        end else if (bist_done) begin
          case (job_q)
            J_RECOVER: begin
              rotate_d      = 1'b1;
              bist_clk_en_d = 1'b0;
              counter_d     = 10'd0;
              counter_load  = 1'b1;
              step_d        = S_ROTATE;
            end
            J_INJECT_SRAM: begin
              replay_d = 1'b1;
              step_d   = S_REPLAY;
            end
            default: step_d = S_CLOSE_HIGH;
          endcase
        end
      end

      S_ROTATE: begin
        counter_d    = counter_q + 10'd1;
        counter_load = 1'b1;
        if (counter_q == LAST_ROTATION) begin
          rotate_d      = 1'b0;
          bist_clk_en_d = 1'b1;
          replay_d      = 1'b1;
          step_d        = S_REPLAY;
        end
      end

      S_REPLAY: step_d = S_CLOSE_HIGH;

      S_CLOSE_HIGH: begin
        bist_en_d = 1'b0;
        step_d    = S_CLOSE_LOW;
      end

      S_CLOSE_LOW: begin
        bist_clk_en_d = 1'b0;
        case (job_q)
          J_HALT: step_d = S_HALTED;
          J_BIST: begin
            complete_now = 1'b1;
            step_d       = S_IDLE;
            job_d        = J_NONE;
            if (operation_q == OP_CLEAR) begin
              clear_pending_d = 1'b0;
              ready_d         = 1'b1;
            end
          end
          default: begin
            if (mid_edge)
              release_now = 1'b1;
            else
              step_d = S_RELEASE_WAIT;
          end
        endcase
      end

      S_RELEASE_WAIT: begin
        if (mid_edge)
          release_now = 1'b1;
      end

      // Five edges from the mid-edge release, so the first idle cycle ends on a mid edge, as after a new flag. A
      // disagreement that outlasts the blank then stops the replicas on the edge that raises err.
      S_BLANK: begin
        counter_d    = counter_q + 10'd1;
        counter_load = 1'b1;
        if (counter_q == 10'd4) begin
          step_d = S_IDLE;
          job_d  = J_NONE;
        end
      end

      S_HALT_WAIT: begin
        if (mid_edge) begin
          run_d      = 1'b0;
          forward_d  = 1'b0;
          bus_idle_d = 1'b1;
          step_d     = S_HALTED;
        end
      end

      S_HALTED: step_d = S_HALTED;

      default: step_d = S_IDLE;
    endcase

    // Release on a mid edge, so that the first edge of every gate is the next bus edge
    if (release_now) begin
      run_d            = 1'b1;
      forward_d        = 1'b1;
      counter_d        = 10'd0;
      counter_load     = 1'b1;
      fault_sequence_d = 1'b0;
      if (job_q == J_RECOVER)
        resync_cycles_load = 1'b1;
      if (job_q == J_START) begin
        step_d = S_IDLE;
        job_d  = J_NONE;
      end else begin
        step_d = S_BLANK;
      end
    end
  end

  // ERROR OUTPUT
  wire err_d = unrecoverable_q | any_live | fault_sequence_q;

  // COUNTER CLOCK GATES
  wire counter_enable       = scan_shift | counter_load;
  wire resync_count_enable  = scan_shift | resync_count_load;
  wire resync_cycles_enable = scan_shift | resync_cycles_load;
  wire counter_clock;
  wire resync_count_clock;
  wire resync_cycles_clock;

  clock_gate u_counter_gate (
    .clk        (clk),
    .enable     (counter_enable),
    .test_enable(test_mode),
    .gated_clk  (counter_clock)
  );

  clock_gate u_resync_count_gate (
    .clk        (clk),
    .enable     (resync_count_enable),
    .test_enable(test_mode),
    .gated_clk  (resync_count_clock)
  );

  clock_gate u_resync_cycles_gate (
    .clk        (clk),
    .enable     (resync_cycles_enable),
    .test_enable(test_mode),
    .gated_clk  (resync_cycles_clock)
  );

  // STATE AND CHAIN
  // The chain runs through the status flops, RESYNC_CYCLES, the sequence length, the step counter and then the
  // rest of the state.
  wire [WIDTH-1:0] state_d = {step_d, job_d, operation_d, macro_d, source_d, target_d,
                              position_d, select_d,
                              run_d, rotate_d, replay_d, bist_clk_en_d, bist_en_d, bus_idle_d, forward_d, run_enable_d,
                              unrecoverable_d, fault_sequence_d, err_d, last_faulty_d, ready_d, clear_pending_d};
  // The memory clear is pending from reset
  wire [WIDTH-1:0] state_reset = {{WIDTH-1{1'b0}}, 1'b1};
  reg  [WIDTH-1:0] state_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state_q <= state_reset;
    else if (scan_shift)
      state_q <= {state_q[WIDTH-2:7], counter_q[9], state_q[5:0], scan_in};
    else
      state_q <= state_d;
  end

  always @(posedge resync_cycles_clock or negedge rst_n) begin
    if (!rst_n)
      resync_cycles_q <= 11'd0;
    else if (scan_shift)
      resync_cycles_q <= {resync_cycles_q[9:0], state_q[6]};
    else
      resync_cycles_q <= resync_cycles_d;
  end

  always @(posedge resync_count_clock or negedge rst_n) begin
    if (!rst_n)
      resync_count_q <= 11'd0;
    else if (scan_shift)
      resync_count_q <= {resync_count_q[9:0], resync_cycles_q[10]};
    else
      resync_count_q <= resync_count_d;
  end

  always @(posedge counter_clock or negedge rst_n) begin
    if (!rst_n)
      counter_q <= 10'd0;
    else if (scan_shift)
      counter_q <= {counter_q[8:0], resync_count_q[10]};
    else
      counter_q <= counter_d;
  end

  assign {step_q, job_q, operation_q, macro_q, source_q, target_q,
          position_q, select_q,
          run_q, rotate_q, replay_q, bist_clk_en_q, bist_en_q, bus_idle_q, forward_q, run_enable_q,
          unrecoverable_q, fault_sequence_q, err_q, last_faulty_q, ready_q, clear_pending_q} = state_q;
  assign scan_out = state_q[WIDTH-1];

  // BIST CONTROLLER
  assign bist_start         = start_bist;
  assign bist_operation     = (job_q == J_RECOVER) ? OP_COPY : (job_q == J_INJECT_SRAM) ? OP_FLIP : operation_q;
  assign bist_macro         = macro_q;
  assign bist_abort         = abort_bist;
  assign bist_source        = source_q;
  assign bist_target        = target_q;
  assign bist_position      = position_q;
  assign bist_flip_bit      = select_q;
  assign complete           = complete_now;
  assign complete_operation = operation_q;
  assign active             = (step_q != S_IDLE);

  // SCRUB TIMER
  assign scrub_start    = scrub_ready & idle_running & ~accept;
  assign recovery_start = watch & (trigger_recover | (accept & (request_code == REQ_RESYNC)));
  assign copying        = (job_q == J_RECOVER);
  assign copy_release   = release_now & (job_q == J_RECOVER);

  // CHAIN FAULT INJECTION
  wire       inject_now = rotate_q & (job_q == J_INJECT_CHAIN) & (counter_q == position_q);
  wire [3:0] inject_chain = {select_q[1:0] == 2'd3, select_q[1:0] == 2'd2, select_q[1:0] == 2'd1, select_q[1:0] == 2'd0};

  assign inject_a = {4{inject_now & target_q[0]}} & inject_chain;
  assign inject_b = {4{inject_now & target_q[1]}} & inject_chain;
  assign inject_c = {4{inject_now & target_q[2]}} & inject_chain;

  // OUTPUTS
  assign run            = run_q;
  assign rotate         = rotate_q;
  assign replay         = replay_q;
  assign bist_clk_en    = bist_clk_en_q;
  assign bist_en        = bist_en_q;
  assign bus_idle       = bus_idle_q;
  assign forward_enable = forward_q;
  assign err_next       = err_d;
  assign last_faulty    = last_faulty_q;
  assign unrecoverable  = unrecoverable_q;
  assign ready          = ready_q;
  assign run_enable     = run_enable_q;
  assign resync_cycles  = resync_cycles_q;
  assign bist_busy      = clear_pending_q | ((job_q == J_BIST) & ((operation_q == OP_CLEAR) | (operation_q == OP_MARCH)));

  always @(*) begin
    if (job_q == J_BIST) begin
      state_code = 3'd0;
    end else begin
      case (step_q)
        S_STOP_WAIT, S_STOP_CLOSE, S_OPEN_LOW, S_OPEN_HIGH, S_HALT_WAIT: state_code = 3'd1;
        S_BIST:                                                          state_code = 3'd2;
        S_ROTATE:                                                        state_code = 3'd3;
        S_REPLAY, S_CLOSE_HIGH, S_CLOSE_LOW:                             state_code = 3'd4;
        S_RELEASE_WAIT:                                                  state_code = 3'd5;
        S_BLANK:                                                         state_code = 3'd6;
        S_HALTED:                                                        state_code = 3'd7;
        default:                                                         state_code = 3'd0;
      endcase
    end
  end

endmodule
