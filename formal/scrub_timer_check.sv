// Scrub timer on its own, with its inputs driven as the sequencer and the SPI register file drive them.

module scrub_timer_check (
  input wire       clk,
  input wire       rst_n,
  input wire       sequencer_idle,
  input wire       run_enable,
  input wire       auto_resync,
  input wire       scrub_start,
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
  wire [7:0] scrub_period;
  wire [7:0] scrub_count;
  wire [7:0] repair_count;
  wire       scrub_capped;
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
    .copy_release      (copy_release),
    .repair            (repair),
    .copy_stop         (copy_stop),
    .period_write      (period_write),
    .period_value      (period_value),
    .scrub_count_clear (scrub_count_clear),
    .repair_count_clear(repair_count_clear),
    .scrub_period      (scrub_period),
    .scrub_count       (scrub_count),
    .repair_count      (repair_count),
    .scrub_capped      (scrub_capped),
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
    .copy_release      (copy_release),
    .repair            (repair),
    .copy_stop         (),
    .period_write      (shadow_period_write),
    .period_value      (period_value),
    .scrub_count_clear (scrub_count_clear),
    .repair_count_clear(repair_count_clear),
    .scrub_period      (shadow_period),
    .scrub_count       (),
    .repair_count      (),
    .scrub_capped      (),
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
  // The proof starts in reset. reset_history holds rst_n of the last two cycles.
  reg [1:0] reset_history = 2'b00;

  always @(posedge clk)
    reset_history <= {reset_history[0], rst_n};

  initial assume (!rst_n);

  reg [7:0] repair_count_before;
  reg [1:0] repair_before = 2'b00;
  reg [1:0] repair_before2 = 2'b00;
  reg       repair_clear_before;

  always @(posedge clk) begin
    repair_count_before <= repair_count;
    repair_before       <= repair;
    repair_before2      <= repair_before;
    repair_clear_before <= repair_count_clear;
  end

  wire settled  = rst_n && reset_history[0];
  wire settled2 = settled && reset_history[1];

  // REFERENCE MODEL
  // A scrub runs from its start edge to its release edge. The repair words of a scrub are counted the cycle they
  // are written, and a cap cycle is one whose writes bring the count to the cap or beyond.
  reg        in_scrub;
  reg        copy_over;
  reg [7:0]  scrub_words;
  reg [1:0]  turn;

  wire [1:0] words_now = {1'b0, repair[0]} + {1'b0, repair[1]};
  wire [8:0] words_total = {1'b0, scrub_words} + {7'd0, words_now};
  wire       cap_cycle = in_scrub & (words_now != 2'd0) & (words_total >= {1'b0, CAP});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_scrub    <= 1'b0;
      copy_over   <= 1'b0;
      scrub_words <= 8'd0;
      turn        <= 2'd0;
    end else begin
      if (scrub_start) begin
        in_scrub    <= 1'b1;
        copy_over   <= 1'b0;
        scrub_words <= 8'd0;
        turn        <= (turn == 2'd2) ? 2'd0 : turn + 2'd1;
      end else if (copy_release) begin
        in_scrub    <= 1'b0;
        copy_over   <= 1'b0;
        scrub_words <= 8'd0;
      end else if (in_scrub) begin
        scrub_words <= words_total[8] ? 8'hFF : words_total[7:0];
        copy_over   <= copy_over | copy_stop;
      end
    end
  end

  // SEQUENCER GUARANTEES
  // Each one is asserted on the sequencer in the sequence proof. The sequencer starts a scrub only from idle with the
  // replicas running, the scrub due and auto_resync set, and stays busy until the release.
  always @(*) begin
    if (scrub_start)
      assume (scrub_request && sequencer_idle && run_enable && auto_resync);
    if (copy_release)
      assume (!sequencer_idle);
    if (in_scrub)
      assume (!sequencer_idle);
  end

  // BIST GUARANTEES
  // Repair writes come only from a copy, at most one every third cycle in each lane, and none after the sequencer
  // has aborted a capped copy.
  always @(posedge clk) begin
    if (repair != 2'b00)
      assume (!sequencer_idle && !copy_over);
    assume (!(repair[0] && (repair_before[0] || repair_before2[0])));
    assume (!(repair[1] && (repair_before[1] || repair_before2[1])));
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
      // Restart on a release, a start or a period change outside a scrub
      if ($past(copy_release || scrub_start || (period_change && !in_scrub)))
        assert (timer_prescaler == 20'd0 && timer_elapsed == 8'd0 && !scrub_request);

      // A new period is taken at once, inside a scrub as outside
      if ($past(period_write))
        assert (scrub_period == $past(period_value));
      else
        assert (scrub_period == $past(scrub_period));

      // A due scrub waits for the sequencer. Inside a scrub the step count holds repaired words instead.
      if ($past(scrub_request && !in_scrub && !copy_release && !scrub_start && !period_change))
        assert (scrub_request);

      // The timer holds in cycles that it does not count
      if ($past(!(sequencer_idle && run_enable && auto_resync) && !in_scrub && !copy_release && !scrub_start &&
                !period_change))
        assert (timer_prescaler == $past(timer_prescaler) && timer_elapsed == $past(timer_elapsed));
    end
  end

  // SAME-VALUE PERIOD WRITE
  always @(*) begin
    assert (timer_state == shadow_state);
  end

  // REPAIR CAP
  always @(posedge clk) begin
    if (settled) begin
      assert (copy_stop == $past(cap_cycle));
      if ($past(cap_cycle))
        assert (scrub_capped);
      else if ($past(scrub_count_clear))
        assert (!scrub_capped);
      else
        assert (scrub_capped == $past(scrub_capped));
    end
  end

  always @(*) begin
    assert (scrub_words <= CAP + 8'd1);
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
    if (copy_over)
      assert (in_scrub && scrub_words >= CAP);
    if (in_scrub && !copy_over && scrub_words >= CAP)
      assert (copy_stop && repair_before != 2'b00 && (scrub_words == CAP || repair_before == 2'b11));
    if (in_scrub)
      assert ({1'b0, timer_elapsed} + {8'd0, timer_repair[0]} + {8'd0, timer_repair[1]} == {1'b0, scrub_words});
  end

endmodule
