// Scrub timer, recovery sequencer, SPI register file and err register, wired as in the chip top, with the flag
// registers modelled.

module scrub_sequence_check (
  input wire        clk,
  input wire        rst_n,
  input wire        spi_cs_n,
  input wire        read_request,
  input wire        write_toggle,
  input wire [7:0]  command,
  input wire [31:0] write_data,
  input wire [2:0]  outvoted,
  input wire        bist_done,
  input wire        copy_fault,
  input wire [1:0]  repair,
  input wire        scan_in
);

`include "chain_length.vh"

  localparam [7:0] CAP = (1600 - 1036 - ROTATE_LENGTH) / 8;

  // Request codes and sequencer steps and jobs, as the units number them
  localparam [3:0] REQ_START  = 4'd1;
  localparam [3:0] REQ_STOP   = 4'd2;
  localparam [3:0] REQ_CLEAR  = 4'd3;
  localparam [3:0] REQ_MARCH  = 4'd4;
  localparam [3:0] REQ_LOAD   = 4'd5;
  localparam [3:0] REQ_READ   = 4'd6;
  localparam [3:0] REQ_RESYNC = 4'd7;
  localparam [3:0] REQ_INJECT = 4'd8;
  localparam [3:0] S_IDLE         = 4'd0;
  localparam [3:0] S_STOP_WAIT    = 4'd1;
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
  localparam [2:0] J_NONE         = 3'd0;
  localparam [2:0] J_RECOVER      = 3'd1;
  localparam [2:0] J_INJECT_SRAM  = 3'd2;
  localparam [2:0] J_INJECT_CHAIN = 3'd3;
  localparam [2:0] J_START        = 3'd4;
  localparam [2:0] J_STOP         = 3'd5;
  localparam [2:0] J_BIST         = 3'd6;
  localparam [2:0] J_HALT         = 3'd7;

  // BUS PHASE
  // The clock and reset unit's bus tick: low from reset, then toggling every clk cycle.
  reg bus_phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bus_phase <= 1'b0;
    else
      bus_phase <= ~bus_phase;
  end

  // FLAG REGISTERS
  // The mismatch monitor's flag registers load the voters' outvoted lines at bus edges only, on the gated bus clock.
  // The register is written here as a clk flop with the bus tick as its enable, which loads at the same edges.
  reg [2:0] flag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flag <= 3'b000;
    else if (bus_phase)
      flag <= outvoted;
  end

  // UNITS
  wire        request;
  wire [3:0]  request_code;
  wire [1:0]  request_source;
  wire [1:0]  request_target;
  wire        request_chain;
  wire        request_macro;
  wire        auto_resync;
  wire        err_clear;
  wire        accept;
  wire [2:0]  state_code;
  wire [1:0]  last_faulty;
  wire        unrecoverable;
  wire        ready;
  wire        bist_busy;
  wire        run_enable;
  wire [10:0] resync_cycles;
  wire        complete;
  wire [2:0]  complete_operation;
  wire [9:0]  inject_position;
  wire [4:0]  inject_select;
  wire        period_write;
  wire [7:0]  period_value;
  wire        scrub_count_clear;
  wire        repair_count_clear;
  wire [7:0]  scrub_period;
  wire [7:0]  scrub_count;
  wire [7:0]  repair_count;
  wire        scrub_capped;
  wire        watch;
  wire        run;
  wire        err_next;
  wire        capped_next;
  wire        err;
  wire        forward_enable;
  wire [2:0]  bist_source;
  wire [2:0]  bist_target;
  wire        scrub_request;
  wire [2:0]  scrub_source;
  wire [2:0]  scrub_target;
  wire        copy_stop;
  wire        scrub_start;
  wire        recovery_start;
  wire        copying;
  wire        copy_release;
  wire        repair_hold;
  wire        bist_abort;

  // Test mode and scan shift are held low in mission mode, and the pad reset is the core reset here
  spi_registers u_spi_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_n_pad         (rst_n),
    .spi_cs_n          (spi_cs_n),
    .read_request      (read_request),
    .write_toggle      (write_toggle),
    .command           (command),
    .write_data        (write_data),
    .read_ack          (),
    .read_data         (),
    .request           (request),
    .request_code      (request_code),
    .request_source    (request_source),
    .request_target    (request_target),
    .request_chain     (request_chain),
    .request_macro     (request_macro),
    .auto_resync       (auto_resync),
    .err_clear         (err_clear),
    .accept            (accept),
    .state_code        (state_code),
    .last_faulty       (last_faulty),
    .unrecoverable     (unrecoverable),
    .ready             (ready),
    .bist_busy         (bist_busy),
    .running           (run),
    .run_enable        (run_enable),
    .resync_cycles     (resync_cycles),
    .complete          (complete),
    .complete_operation(complete_operation),
    .count_a           (16'd0),
    .count_b           (16'd0),
    .count_c           (16'd0),
    .count_clear       (),
    .fail              (6'd0),
    .fail_addr_0       (10'd0),
    .fail_addr_1       (10'd0),
    .fail_addr_2       (10'd0),
    .fail_addr_3       (10'd0),
    .fail_addr_4       (10'd0),
    .fail_addr_5       (10'd0),
    .march_complete    (1'b0),
    .readback_word     (32'd0),
    .load_word         (),
    .load_replica      (),
    .inject_position   (inject_position),
    .inject_select     (inject_select),
    .period_write      (period_write),
    .period_value      (period_value),
    .scrub_count_clear (scrub_count_clear),
    .repair_count_clear(repair_count_clear),
    .scrub_period      (scrub_period),
    .scrub_count       (scrub_count),
    .repair_count      (repair_count),
    .scrub_capped      (scrub_capped),
    .metal_revision    (8'd0),
    .test_mode         (1'b0),
    .scan_shift        (1'b0),
    .scan_in           (scan_in),
    .scan_out          ()
  );

  recovery_sequencer u_recovery_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .bus_phase         (bus_phase),
    .flag              (flag),
    .watch             (watch),
    .request           (request),
    .request_code      (request_code),
    .request_source    (request_source),
    .request_target    (request_target),
    .request_chain     (request_chain),
    .request_macro     (request_macro),
    .inject_position   (inject_position),
    .inject_select     (inject_select),
    .auto_resync       (auto_resync),
    .err_clear         (err_clear),
    .accept            (accept),
    .scrub_request     (scrub_request),
    .scrub_source      (scrub_source),
    .scrub_target      (scrub_target),
    .copy_stop         (copy_stop),
    .scrub_start       (scrub_start),
    .recovery_start    (recovery_start),
    .copying           (copying),
    .copy_release      (copy_release),
    .bist_start        (),
    .bist_operation    (),
    .bist_macro        (),
    .bist_abort        (bist_abort),
    .bist_source       (bist_source),
    .bist_target       (bist_target),
    .bist_position     (),
    .bist_flip_bit     (),
    .bist_done         (bist_done),
    .copy_fault        (copy_fault),
    .complete          (complete),
    .complete_operation(complete_operation),
    .run               (run),
    .rotate            (),
    .replay            (),
    .bist_clk_en       (),
    .bist_en           (),
    .bus_idle          (),
    .forward_enable    (forward_enable),
    .inject_a          (),
    .inject_b          (),
    .inject_c          (),
    .err_next          (err_next),
    .state_code        (state_code),
    .last_faulty       (last_faulty),
    .unrecoverable     (unrecoverable),
    .ready             (ready),
    .bist_busy         (bist_busy),
    .run_enable        (run_enable),
    .resync_cycles     (resync_cycles),
    .test_mode         (1'b0),
    .scan_shift        (1'b0),
    .scan_in           (scan_in),
    .scan_out          ()
  );

  scrub_timer u_scrub_timer (
    .clk               (clk),
    .rst_n             (rst_n),
    .sequencer_idle    (watch),
    .run_enable        (run_enable),
    .auto_resync       (auto_resync),
    .scrub_request     (scrub_request),
    .scrub_source      (scrub_source),
    .scrub_target      (scrub_target),
    .scrub_start       (scrub_start),
    .recovery_start    (recovery_start),
    .copying           (copying),
    .copy_release      (copy_release),
    .repair            (repair),
    .copy_stop         (copy_stop),
    .repair_hold       (repair_hold),
    .period_write      (period_write),
    .period_value      (period_value),
    .scrub_count_clear (scrub_count_clear),
    .repair_count_clear(repair_count_clear),
    .scrub_period      (scrub_period),
    .scrub_count       (scrub_count),
    .repair_count      (repair_count),
    .scrub_capped      (scrub_capped),
    .capped_next       (capped_next),
    .test_mode         (1'b0),
    .scan_shift        (1'b0),
    .scan_in           (scan_in),
    .scan_out          ()
  );

  error_register u_error_register (
    .clk           (clk),
    .rst_n         (rst_n),
    .sequencer_next(err_next),
    .capped_next   (capped_next),
    .scan_shift    (1'b0),
    .scan_in       (scan_in),
    .err           (err)
  );

  // INTERNAL STATE
  // Tied to the units' registers by the proof script after flattening.
  wire [3:0]  sequencer_step;
  wire [2:0]  sequencer_job;
  wire [9:0]  sequencer_counter;
  wire        sequencer_fault;
  wire        sequencer_err;
  wire [1:0]  timer_repair;
  wire        spi_apply_write;
  wire [6:0]  spi_address;
  wire [31:0] spi_data;
  wire        timer_scrubbing;
  wire [1:0]  timer_turn;
  wire [7:0]  timer_elapsed;
  wire [19:0] timer_prescaler;

  // HISTORY
  // The proof starts in reset, and rst_n stays high after the first cycle. Each _before register holds the value
  // of the cycle before.
  initial assume (!rst_n);

  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (started)
      assume (rst_n);
  end

  reg       run_before;
  reg       scrub_start_before;
  reg       copy_start_before;
  reg       copying_before;
  reg [2:0] job_before;
  reg       copy_release_before;
  reg       scrub_request_before;
  reg       bus_phase_before;
  reg [2:0] state_code_before;
  reg [2:0] flag_before;
  reg       trigger_before;
  reg       resync_before;
  reg       inject_before;
  reg [1:0] request_target_before;
  reg       period_change_before;
  reg       bist_done_before;
  reg       copy_fault_before;
  reg [1:0] repair_before = 2'b00;
  reg [1:0] repair_before2 = 2'b00;
  reg [1:0] repair_before3 = 2'b00;
  reg [2:0] hold_history = 3'b000;
  reg [6:0] write_address_before;
  reg [7:0] write_data_before;
  reg       write_before;

  // REFERENCE MODEL
  // in_scrub runs from a scrub's start edge to its release edge. A copy, a scrub's or a recovery's, runs from its
  // start edge to its release edge, or to the edge at which the sequencer leaves the copying job without a release.
  // copy_words counts its repaired words in the cycle they are written and keeps the count up to the next copy
  // start. A sequence copies and rotates when its states include the copy (2) and the rotation (3). release_age
  // counts the edges after the release of a sequence that has a blank time.
  reg       in_scrub;
  reg       copy_open;
  reg [7:0] copy_words;
  reg [1:0] turn;
  reg [1:0] turn_before;
  reg       seen_copy;
  reg       seen_rotate;
  reg       run_write;
  reg       run_write_release;
  reg [2:0] release_age;

  wire       idle_running   = (state_code == 3'd0) && run;
  wire       mid_edge       = !bus_phase;
  wire       blocking_write = request && accept && (request_code == REQ_START || request_code == REQ_STOP ||
                                                    request_code == REQ_RESYNC || request_code == REQ_INJECT);
  wire       period_change  = period_write && (period_value != scrub_period);
  wire       release_edge   = run && !run_before;
  wire       copy_rotate    = seen_copy && seen_rotate;
  wire       copy_start     = scrub_start || recovery_start;
  wire       in_copy        = copy_open && copying;
  wire [1:0] words_now      = {1'b0, repair[0]} + {1'b0, repair[1]};
  wire [8:0] words_total    = {1'b0, copy_words} + {7'd0, words_now};
  wire       cap_cycle      = in_scrub && (words_now != 2'd0) && (words_total >= {1'b0, CAP});
  reg        cap_before;
  reg        cap_before2;

  always @(posedge clk) begin
    run_before            <= run;
    scrub_start_before    <= scrub_start;
    copy_start_before     <= copy_start;
    copying_before        <= copying;
    job_before            <= sequencer_job;
    copy_release_before   <= copy_release;
    scrub_request_before  <= scrub_request;
    bus_phase_before      <= bus_phase;
    state_code_before     <= state_code;
    flag_before           <= flag;
    trigger_before        <= scrub_request && mid_edge && idle_running && auto_resync;
    resync_before         <= request && accept && (request_code == REQ_RESYNC);
    inject_before         <= request && accept && (request_code == REQ_INJECT);
    request_target_before <= request_target;
    period_change_before  <= period_change;
    bist_done_before      <= bist_done;
    copy_fault_before     <= copy_fault;
    repair_before         <= repair;
    repair_before2        <= repair_before;
    repair_before3        <= repair_before2;
    hold_history          <= {hold_history[1:0], repair_hold};
    cap_before            <= cap_cycle;
    cap_before2           <= cap_before;
    turn_before           <= turn;
    write_before          <= spi_apply_write;
    write_address_before  <= spi_address;
    write_data_before     <= spi_data[7:0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_scrub          <= 1'b0;
      copy_open         <= 1'b0;
      copy_words        <= 8'd0;
      turn              <= 2'd0;
      seen_copy         <= 1'b0;
      seen_rotate       <= 1'b0;
      run_write         <= 1'b0;
      run_write_release <= 1'b0;
      release_age       <= 3'd7;
    end else begin
      if (copy_start) begin
        copy_open  <= 1'b1;
        copy_words <= 8'd0;
      end else begin
        copy_open  <= in_copy && !copy_release;
        copy_words <= words_total[8] ? 8'hFF : words_total[7:0];
      end

      if (scrub_start) begin
        in_scrub <= 1'b1;
        turn     <= (turn == 2'd2) ? 2'd0 : turn + 2'd1;
      end else if (copy_release) begin
        in_scrub <= 1'b0;
      end

      seen_copy   <= (state_code != 3'd0) && (seen_copy || state_code == 3'd2);
      seen_rotate <= (state_code != 3'd0) && (seen_rotate || state_code == 3'd3);

      if (request && accept && request_code == REQ_START)
        run_write <= 1'b1;
      else if (run)
        run_write <= 1'b0;
      run_write_release <= run_write && run && !run_before && !(request && accept) &&
                           !(auto_resync && flag != 3'b000);

      if (release_edge && !run_write)
        release_age <= 3'd1;
      else if (release_age != 3'd7)
        release_age <= release_age + 3'd1;
    end
  end

  // ENVIRONMENT
  // Each one is asserted on the BIST lanes in the BIST gate proof.
  always @(*) begin
    // A repair write comes only in the copy step of the copying job, three cycles after its lane chose to repair with
    // repair_hold low
    if (repair != 2'b00)
      assume (sequencer_step == S_BIST && sequencer_job == J_RECOVER && !hold_history[2]);
    // A lane makes no repair write in the three cycles after its last one
    assume (!(repair[0] && (repair_before[0] || repair_before2[0] || repair_before3[0])));
    assume (!(repair[1] && (repair_before[1] || repair_before2[1] || repair_before3[1])));
  end

  // SCRUB START
  // A due scrub starts exactly when the cycle ends on a mid edge with the sequencer idle and the replicas running,
  // auto_resync set, no flag shown and no write of RESYNC_CMD, INJECT_CTRL or run accepted.
  always @(*) begin
    if (started)
      assert (scrub_start == (scrub_request && mid_edge && idle_running && auto_resync && flag == 3'b000 &&
                              !blocking_write));
    if (scrub_start)
      assert (scrub_period != 8'd0);
  end

  // A BIST_CTRL start, a LOAD_DATA write or a read back while the replicas run is refused, so it never holds back a
  // due scrub
  always @(*) begin
    if (started && run && request && (request_code == REQ_CLEAR || request_code == REQ_MARCH ||
                                      request_code == REQ_LOAD || request_code == REQ_READ))
      assert (!accept);
  end

  // The start edge is the stop edge, where the forwarded bus clock stops until the release, and the sequencer takes
  // the target and source of the turn. err shows STATUS bit 13 alone there.
  always @(*) begin
    if (in_scrub)
      assert (!forward_enable);
    if (started && scrub_start_before) begin
      assert (state_code == 3'd1 && !run && err == scrub_capped);
      case (turn_before)
        2'd0:    assert (bist_target == 3'b001 && bist_source == 3'b010);
        2'd1:    assert (bist_target == 3'b010 && bist_source == 3'b100);
        2'd2:    assert (bist_target == 3'b100 && bist_source == 3'b001);
        default: assert (1'b0);
      endcase
    end
  end

  // CONFLICTS AT THE START EDGE
  // A flag wins with a recovery, or a halt when two or three replicas disagree. An accepted RESYNC_CMD runs with its
  // own target. An accepted INJECT_CTRL runs and the scrub stays due.
  always @(*) begin
    if (started && trigger_before && flag_before != 3'b000) begin
      if (flag_before == 3'b001 || flag_before == 3'b010 || flag_before == 3'b100)
        assert (state_code == 3'd1 && !run && bist_target == flag_before && !in_scrub);
      else
        assert (state_code == 3'd7 && unrecoverable && !in_scrub);
    end
    if (started && trigger_before && resync_before)
      assert (state_code == 3'd1 && !in_scrub &&
              bist_target == {request_target_before == 2'd3, request_target_before == 2'd2,
                              request_target_before == 2'd1});
    if (started && trigger_before && inject_before)
      assert (state_code == 3'd1 && !in_scrub && scrub_request);
  end

  // DUE SCRUB
  // A due scrub is dropped only by its own start, the start or release of a sequence that copies and rotates, or a
  // change of SCRUB_PERIOD. During a copy the step count holds repaired words instead.
  always @(*) begin
    if (started && scrub_request_before && !scrub_request)
      assert (copy_start_before || copy_release_before || period_change_before || copying_before);
  end

  // RELEASE
  // Every release is on a mid edge. The release of a sequence that copied and rotated restarts the timer and drops a
  // due scrub. After a write of run the replicas run idle from the release on, so the next mid edge (R + 2) starts a
  // due scrub unless a request or a flag is taken at R + 1. Every other release is followed by a blank time of five
  // edges.
  always @(*) begin
    if (started && release_edge)
      assert (!bus_phase_before);
    if (started)
      assert (copy_release_before == (release_edge && copy_rotate));
    if (started && copy_release_before)
      assert (!scrub_request && timer_elapsed == 8'd0 && timer_prescaler == 20'd0);
    if (started && release_edge && run_write)
      assert (state_code == 3'd0 && bus_phase);
    if (started && run_write_release)
      assert (idle_running && mid_edge);
    if (started && release_edge && !run_write)
      assert (state_code == 3'd6);
    if (release_age >= 3'd1 && release_age <= 3'd4)
      assert (state_code == 3'd6);
    if (release_age == 3'd5)
      assert (state_code == 3'd0);
  end

  // The timer stands at zero through the blank time after a copy, so a SCRUB_PERIOD write there, which copying keeps
  // from restarting it, leaves it as a restart would
  always @(*) begin
    if (started && sequencer_step == S_BLANK && copying)
      assert (timer_elapsed == 8'd0 && timer_prescaler == 20'd0);
  end

  // COPY START
  // A recovery or a RESYNC_CMD sequence starts only from idle with the replicas running, never with a scrub. The timer
  // sees every start of the copying job, a scrub's, a recovery's or a RESYNC_CMD sequence's, and the copy counts its
  // repairs from zero with the hold released.
  always @(*) begin
    if (recovery_start)
      assert (watch && run_enable && !scrub_start);
    if (started)
      assert (copy_start_before == (sequencer_job == J_RECOVER && job_before != J_RECOVER));
    if (started && copy_start_before)
      assert (timer_elapsed == 8'd0 && !repair_hold);
  end

  // REPAIR CAP
  // Every copy writes at most C + 1 repaired words, and repair_hold is high from the edge that ends its cap cycle to
  // the next copy start. copy_stop is high only in a scrub, whose copy stops one cycle after the cap cycle: the
  // rotation starts at the edge after it. A recovery or RESYNC_CMD sequence is never aborted on the cap and leaves its
  // copy only when the copy is done or has failed.
  always @(*) begin
    assert (copy_words <= CAP + 8'd1);
    assert (repair_hold == (copy_words >= CAP));
    if (copy_stop)
      assert (in_scrub);
    if (started && cap_before2 && state_code_before == 3'd2 && !copy_fault_before)
      assert (state_code == 3'd3);
    if (started && state_code_before == 3'd2 && state_code == 3'd3 && !bist_done_before)
      assert (cap_before2);
    if (sequencer_job == J_RECOVER && !in_scrub && bist_abort)
      assert (copy_fault);
    if (started && state_code_before == 3'd2 && state_code != 3'd2 && !in_scrub)
      assert (bist_done_before || copy_fault_before);
  end

  // ERR
  // The pin is high while the sequencer holds it or STATUS bit 13 is set.
  always @(*) begin
    if (started)
      assert (err == (sequencer_err || scrub_capped));
  end

  // SCRUB REGISTERS
  // Every write reaches them, also while the sequencer is busy. A SCRUB_COUNT write clears the count and STATUS bit 13
  // unless a cap cycle ends at the same edge. A REPAIR_COUNT write clears its count.
  always @(*) begin
    if (started && write_before && write_address_before == 7'h16)
      assert (scrub_period == write_data_before);
    if (started && write_before && write_address_before == 7'h17)
      assert (scrub_count == 8'd0 && scrub_capped == cap_before);
    if (started && write_before && write_address_before == 7'h18)
      assert (repair_count == 8'd0);
  end

  // TIMER GUARANTEES
  // The assumptions of the timer proof, discharged here. Its assumptions on the lanes are those of this proof's
  // environment, which puts every repair write in a copy.
  always @(*) begin
    if (watch)
      assert (!copying);
    if (started)
      assert ((copying && !copying_before) == copy_start_before);
    if (repair != 2'b00)
      assert (in_copy);
    assert (timer_scrubbing == in_scrub);
    assert (timer_turn == turn);
  end

  // INDUCTION INVARIANTS
  wire step_running = sequencer_step == S_IDLE || sequencer_step == S_STOP_WAIT || sequencer_step == S_BLANK ||
                      sequencer_step == S_HALT_WAIT;
  wire step_late    = sequencer_step == S_REPLAY || sequencer_step == S_CLOSE_HIGH || sequencer_step == S_CLOSE_LOW ||
                      sequencer_step == S_RELEASE_WAIT;

  // Steps that each job passes through, one bit per step
  reg [15:0] job_steps;

  always @(*) begin
    case (sequencer_job)
      J_NONE:         job_steps = 16'b0000_0000_0000_0001;
      J_RECOVER:      job_steps = 16'b0000_1111_1111_1010;
      J_INJECT_SRAM:  job_steps = 16'b0000_1111_1011_1010;
      J_INJECT_CHAIN: job_steps = 16'b0000_1111_1101_1010;
      J_START:        job_steps = 16'b0000_0111_1001_1000;
      J_STOP:         job_steps = 16'b0000_0000_0000_0110;
      J_BIST:         job_steps = 16'b0000_0011_0011_1000;
      default:        job_steps = 16'b0011_0011_0000_0000;
    endcase
  end

  always @(*) begin
    if (started) begin
      // Sequencer
      assert (job_steps[sequencer_step]);
      assert (sequencer_step <= S_HALTED);
      assert ((sequencer_step == S_IDLE) == (sequencer_job == J_NONE));
      if (sequencer_step == S_IDLE)
        assert (run_enable == run);
      if (sequencer_job == J_RECOVER || sequencer_job == J_INJECT_SRAM || sequencer_job == J_INJECT_CHAIN ||
          sequencer_job == J_START)
        assert (run_enable);
      if (sequencer_job == J_STOP || sequencer_job == J_HALT || sequencer_job == J_BIST)
        assert (!run_enable);
      assert (forward_enable == run);
      if (run)
        assert (step_running);
      if (step_running && sequencer_step != S_IDLE)
        assert (run);
      if (sequencer_step == S_STOP_WAIT || sequencer_step == S_HALT_WAIT || sequencer_step == S_RELEASE_WAIT)
        assert (!bus_phase);
      if (sequencer_step == S_BLANK)
        assert (sequencer_counter <= 10'd4 && bus_phase == !sequencer_counter[0] && run_enable);
      if (sequencer_step == S_ROTATE)
        assert (sequencer_counter < ROTATE_LENGTH && (sequencer_job == J_RECOVER || sequencer_job == J_INJECT_CHAIN));
      if (sequencer_job == J_BIST)
        assert (!run);
      if (watch)
        assert (run_enable);
      if (unrecoverable)
        assert (sequencer_job == J_HALT);
      if (sequencer_fault)
        assert (sequencer_job == J_RECOVER);
      if (sequencer_job == J_HALT)
        assert (sequencer_step == S_CLOSE_HIGH || sequencer_step == S_CLOSE_LOW || sequencer_step == S_HALT_WAIT ||
                sequencer_step == S_HALTED);
      if (sequencer_step == S_HALTED)
        assert (sequencer_job == J_HALT);

      // Kind of sequence
      if (sequencer_job == J_START)
        assert (!seen_copy && !seen_rotate && run_write && !run);
      if (run_write && !run)
        assert (sequencer_job == J_START);
      if (run_write && run)
        assert (release_edge && sequencer_step == S_IDLE && bus_phase);
      if (sequencer_job == J_INJECT_SRAM)
        assert (!seen_rotate);
      if (sequencer_job == J_INJECT_CHAIN)
        assert (!seen_copy);
      if (sequencer_job == J_RECOVER && (sequencer_step == S_STOP_WAIT || sequencer_step == S_OPEN_LOW ||
                                         sequencer_step == S_OPEN_HIGH))
        assert (!seen_copy && !seen_rotate);
      if (sequencer_job == J_RECOVER && sequencer_step == S_BIST)
        assert (!seen_rotate);
      if (sequencer_job == J_RECOVER && sequencer_step == S_ROTATE)
        assert (seen_copy);
      if (sequencer_job == J_RECOVER && step_late)
        assert (seen_copy && seen_rotate);

      // Blank time
      if (sequencer_step == S_BLANK && sequencer_counter == 10'd0)
        assert (release_edge && !run_write);
      if (sequencer_step == S_BLANK && sequencer_counter != 10'd0)
        assert (release_age == sequencer_counter[2:0] && !release_edge);
      if (release_age >= 3'd1 && release_age <= 3'd4)
        assert (sequencer_step == S_BLANK);
      if (release_edge)
        assert (sequencer_step == S_IDLE || sequencer_step == S_BLANK);

      // Scrub and cap
      if (in_scrub)
        assert ((sequencer_job == J_RECOVER && sequencer_step >= S_OPEN_LOW && sequencer_step <= S_RELEASE_WAIT) ||
                (sequencer_job == J_HALT && (sequencer_step == S_CLOSE_HIGH || sequencer_step == S_CLOSE_LOW ||
                                             sequencer_step == S_HALTED)));
      assert (copy_stop == (in_scrub && repair_hold));
      if (in_scrub && repair_hold && !cap_before)
        assert (sequencer_step != S_BIST);
      assert (in_copy == (sequencer_job == J_RECOVER && sequencer_step != S_BLANK));
      assert (copying == (sequencer_job == J_RECOVER));
      assert (timer_repair == repair_before);
      if (in_copy)
        assert ({1'b0, timer_elapsed} + {8'd0, timer_repair[0]} + {8'd0, timer_repair[1]} == {1'b0, copy_words});
      assert (turn != 2'd3);
    end
  end

endmodule
