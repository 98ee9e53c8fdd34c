// Scrub timer on its own, with its inputs driven as the sequencer, the SPI register file and the BIST lanes drive them.

module scrub_timer_check (
  input wire       clk,
  input wire       rst_n,
  input wire       sequencer_idle,
  input wire       run_enable,
  input wire       auto_resync,
  input wire       scrub_start,
  input wire       recovery_start,
  input wire       copying,
  input wire       copy_release,
  input wire [1:0] repair,
  input wire       period_write,
  input wire [7:0] period_value,
  input wire       scrub_count_clear,
  input wire       repair_count_clear,
  input wire       scan_in
);

`include "chain_length.vh"

  localparam [7:0] CAP = (1600 - 1036 - ROTATE_LENGTH) / 8;
  localparam STATE_WIDTH = 59;

  wire       scrub_request;
  wire [2:0] scrub_source;
  wire [2:0] scrub_target;
  wire       copy_stop;
  wire       repair_hold;
  wire [7:0] scrub_period;
  wire [7:0] scrub_count;
  wire [7:0] repair_count;
  wire       scrub_capped;
  wire       capped_next;
  wire       scan_out;

  // Test mode and scan shift are held low in mission mode
  scrub_timer u_timer (
    .clk               (clk),
    .rst_n             (rst_n),
    .sequencer_idle    (sequencer_idle),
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
    .scan_out          (scan_out)
  );

  // A second timer that never sees a SCRUB_PERIOD write of the value it already holds
  wire [7:0] shadow_period;
  wire       shadow_period_write = period_write & (period_value != shadow_period);

  scrub_timer u_shadow (
    .clk               (clk),
    .rst_n             (rst_n),
    .sequencer_idle    (sequencer_idle),
    .run_enable        (run_enable),
    .auto_resync       (auto_resync),
    .scrub_request     (),
    .scrub_source      (),
    .scrub_target      (),
    .scrub_start       (scrub_start),
    .recovery_start    (recovery_start),
    .copying           (copying),
    .copy_release      (copy_release),
    .repair            (repair),
    .copy_stop         (),
    .repair_hold       (),
    .period_write      (shadow_period_write),
    .period_value      (period_value),
    .scrub_count_clear (scrub_count_clear),
    .repair_count_clear(repair_count_clear),
    .scrub_period      (shadow_period),
    .scrub_count       (),
    .repair_count      (),
    .scrub_capped      (),
    .capped_next       (),
    .test_mode         (1'b0),
    .scan_shift        (1'b0),
    .scan_in           (scan_in),
    .scan_out          ()
  );

  // INTERNAL STATE
  // Tied to the timers' registers by the proof script after flattening. The prescaler and the step count have clock
  // gates of their own and sit apart from the rest, so each timer's state is put back together in chain order.
  wire [STATE_WIDTH-29:0] timer_rest;
  wire [19:0]             timer_prescaler_register;
  wire [7:0]              timer_elapsed_register;
  wire [STATE_WIDTH-29:0] shadow_rest;
  wire [19:0]             shadow_prescaler_register;
  wire [7:0]              shadow_elapsed_register;
  wire [STATE_WIDTH-1:0] timer_state = {timer_rest[STATE_WIDTH-29:3], timer_prescaler_register, timer_elapsed_register,
                                        timer_rest[2:0]};
  wire [STATE_WIDTH-1:0] shadow_state = {shadow_rest[STATE_WIDTH-29:3], shadow_prescaler_register,
                                         shadow_elapsed_register, shadow_rest[2:0]};
  wire [1:0]             timer_repair = timer_state[57:56];
  wire [19:0]            timer_prescaler = timer_state[30:11];
  wire [7:0]             timer_elapsed = timer_state[10:3];
  wire                   timer_scrubbing = timer_state[2];
  wire [1:0]             timer_turn = timer_state[1:0];

  // HISTORY
  // The proof starts in reset. reset_history holds rst_n of the last two cycles, and hold_history repair_hold of the
  // last three, the latest in bit 0.
  reg [1:0] reset_history = 2'b00;

  always @(posedge clk)
    reset_history <= {reset_history[0], rst_n};

  initial assume (!rst_n);

  reg [7:0] repair_count_before;
  reg [1:0] repair_before = 2'b00;
  reg [1:0] repair_before2 = 2'b00;
  reg [1:0] repair_before3 = 2'b00;
  reg [2:0] hold_history = 3'b000;
  reg       repair_clear_before;

  always @(posedge clk) begin
    repair_count_before <= repair_count;
    repair_before       <= repair;
    repair_before2      <= repair_before;
    repair_before3      <= repair_before2;
    hold_history        <= {hold_history[1:0], repair_hold};
    repair_clear_before <= repair_count_clear;
  end

  wire settled  = rst_n && reset_history[0];
  wire settled2 = settled && reset_history[1];

  // REFERENCE MODEL
  // A copy, a scrub's or a recovery's, runs from its start edge to its release edge, or to the edge at which the
  // sequencer drops the copying job without a release. copy_words counts its repaired words in the cycle they are
  // written and keeps the count up to the next copy start. A cap cycle is one whose writes bring the count to C or
  // beyond. A scrub runs from its start edge to its release edge.
  reg        in_scrub;
  reg        copy_open;
  reg [7:0]  copy_words;
  reg [1:0]  turn;

  wire       copy_start  = scrub_start || recovery_start;
  wire       in_copy     = copy_open && copying;
  wire [1:0] words_now   = {1'b0, repair[0]} + {1'b0, repair[1]};
  wire [8:0] words_total = {1'b0, copy_words} + {7'd0, words_now};
  wire       cap_cycle   = (words_now != 2'd0) && (words_total >= {1'b0, CAP});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_scrub   <= 1'b0;
      copy_open  <= 1'b0;
      copy_words <= 8'd0;
      turn       <= 2'd0;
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
    end
  end

  // SEQUENCER GUARANTEES
  // Each one is asserted on the sequencer in the sequence proof.
  always @(*) begin
    // The sequencer is never idle in the copying job
    if (sequencer_idle)
      assume (!copying);
  end

  always @(posedge clk) begin
    // The copying job begins exactly at the edge of a copy start
    if (settled)
      assume ((copying && !$past(copying)) == $past(copy_start));
  end

  // BIST GUARANTEES
  // Each one is asserted on the lanes in the BIST gate proof.
  always @(*) begin
    // A repair write comes only during a copy, three cycles after its lane chose to repair with repair_hold low
    if (repair != 2'b00)
      assume (in_copy && !hold_history[2]);
    // A lane makes no repair write in the three cycles after its last one
    assume (!(repair[0] && (repair_before[0] || repair_before2[0] || repair_before3[0])));
    assume (!(repair[1] && (repair_before[1] || repair_before2[1] || repair_before3[1])));
  end

  // RESET
  // The asynchronous reset clears every register at the edge it is seen and while it is held.
  always @(posedge clk) begin
    if (!rst_n || !reset_history[0])
      assert (timer_state == {STATE_WIDTH{1'b0}} && scrub_period == 8'd0);
  end

  // TARGET ORDER
  // Target A with source B, then B with C, then C with A.
  always @(*) begin
    case (turn)
      2'd0:    assert (scrub_target == 3'b001 && scrub_source == 3'b010);
      2'd1:    assert (scrub_target == 3'b010 && scrub_source == 3'b100);
      2'd2:    assert (scrub_target == 3'b100 && scrub_source == 3'b001);
      default: assert (1'b0);
    endcase
  end

  // DUE SCRUB
  always @(*) begin
    if (scrub_period == 8'd0)
      assert (!scrub_request);
  end

  wire period_change = period_write && (period_value != scrub_period);

  always @(posedge clk) begin
    if (settled) begin
      // Restart on a release, on every copy start and on a period change outside a copy
      if ($past(copy_release || copy_start || (period_change && !copying)))
        assert (timer_prescaler == 20'd0 && timer_elapsed == 8'd0 && !scrub_request);

      // A new period is taken at once, inside a copy as outside
      if ($past(period_write))
        assert (scrub_period == $past(period_value));
      else
        assert (scrub_period == $past(scrub_period));

      // A due scrub waits for the sequencer. During a copy the step count holds repaired words instead.
      if ($past(scrub_request && !copying && !copy_release && !copy_start && !period_change))
        assert (scrub_request);

      // The timer holds in cycles that it does not count, and the prescaler through a copy too
      if ($past(!(sequencer_idle && run_enable && auto_resync) && !copy_release && !copy_start &&
                !(period_change && !copying))) begin
        assert (timer_prescaler == $past(timer_prescaler));
        if ($past(!copying))
          assert (timer_elapsed == $past(timer_elapsed));
      end
    end
  end

  // SAME-VALUE PERIOD WRITE
  always @(*) begin
    assert (timer_state == shadow_state);
  end

  // REPAIR CAP
  // The hold is high from the edge that ends a cap cycle to the next copy start, in every copy. copy_stop is the hold
  // within a scrub, and only a scrub's cap sets STATUS bit 13.
  always @(*) begin
    assert (repair_hold == (copy_words >= CAP));
    assert (copy_stop == (repair_hold && in_scrub));
    assert (copy_words <= CAP + 8'd1);
  end

  always @(posedge clk) begin
    if (settled) begin
      if ($past(cap_cycle && in_scrub))
        assert (scrub_capped);
      else if ($past(scrub_count_clear))
        assert (!scrub_capped);
      else
        assert (scrub_capped == $past(scrub_capped));

      // The err register loads capped_next, so it must be bit 13 of the next cycle
      assert (scrub_capped == $past(capped_next));

      // Every copy counts from zero with the hold released
      if ($past(copy_start))
        assert (timer_elapsed == 8'd0 && timer_repair == 2'b00 && !repair_hold);
    end
  end

  // SCRUB COUNT
  always @(posedge clk) begin
    if (settled) begin
      if ($past(scrub_count_clear))
        assert (scrub_count == 8'd0);
      else if ($past(copy_release && in_scrub))
        assert (scrub_count == (($past(scrub_count) == 8'hFF) ? 8'hFF : $past(scrub_count) + 8'd1));
      else
        assert (scrub_count == $past(scrub_count));
    end
  end

  // REPAIR COUNT
  // A word is counted at the edge one cycle after its write.
  wire [8:0] repair_sum = {1'b0, repair_count_before} + {8'd0, repair_before2[0]} + {8'd0, repair_before2[1]};

  always @(*) begin
    if (settled2) begin
      if (repair_clear_before)
        assert (repair_count == 8'd0);
      else
        assert (repair_count == (repair_sum[8] ? 8'hFF : repair_sum[7:0]));
    end
  end

  // INDUCTION INVARIANTS
  always @(*) begin
    assert (timer_scrubbing == in_scrub);
    assert (timer_turn == turn);
    if (settled)
      assert (timer_repair == repair_before);
    if (in_copy)
      assert ({1'b0, timer_elapsed} + {8'd0, timer_repair[0]} + {8'd0, timer_repair[1]} == {1'b0, copy_words});
  end

endmodule
