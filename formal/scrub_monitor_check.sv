// Mismatch monitor, recovery sequencer, err register and err during a scrub, on clk and the gated bus clock.

module scrub_monitor_check (
  input wire       rst_n_pad,
  input wire [2:0] outvoted,
  input wire       request,
  input wire [3:0] request_code,
  input wire [1:0] request_source,
  input wire [1:0] request_target,
  input wire       request_chain,
  input wire       request_macro,
  input wire       auto_resync,
  input wire       err_clear,
  input wire       scrub_request,
  input wire [2:0] scrub_source,
  input wire [2:0] scrub_target,
  input wire       copy_stop,
  input wire       capped_next,
  input wire       bist_done,
  input wire       copy_fault,
  input wire [2:0] count_clear,
  input wire       scan_in
);

  // CLOCK
  // Every solver step is half a clk period.
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // UNITS
  // Test mode and scan shift are held low in mission mode
  wire        rst_n;
  wire        bus_tick;
  wire        bus_clk;
  wire [2:0]  flag;
  wire        watch;
  wire [15:0] count_a;
  wire [15:0] count_b;
  wire [15:0] count_c;
  wire        accept;
  wire        scrub_start;
  wire        copy_release;
  wire        err_next;
  wire        err;
  wire        unrecoverable;
  wire        run;
  wire [2:0]  state_code;

  clock_reset_unit u_clock_reset (
    .clk           (clk),
    .rst_n_pad     (rst_n_pad),
    .test_mode     (1'b0),
    .forward_enable(1'b1),
    .rst_n_core    (rst_n),
    .bus_tick      (bus_tick),
    .bus_clk       (bus_clk),
    .bus_clk_out   (),
    .scan_shift    (1'b0),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  mismatch_monitor u_mismatch_monitor (
    .clk        (clk),
    .bus_clk    (bus_clk),
    .rst_n      (rst_n),
    .outvoted   (outvoted),
    .watch      (watch),
    .count_clear(count_clear),
    .flag       (flag),
    .count_a    (count_a),
    .count_b    (count_b),
    .count_c    (count_c),
    .test_mode  (1'b0),
    .scan_shift (1'b0),
    .scan_in    (scan_in),
    .scan_out   ()
  );

  recovery_sequencer u_recovery_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .bus_phase         (bus_tick),
    .flag              (flag),
    .watch             (watch),
    .request           (request),
    .request_code      (request_code),
    .request_source    (request_source),
    .request_target    (request_target),
    .request_chain     (request_chain),
    .request_macro     (request_macro),
    .inject_position   (10'd0),
    .inject_select     (5'd0),
    .auto_resync       (auto_resync),
    .err_clear         (err_clear),
    .accept            (accept),
    .scrub_request     (scrub_request),
    .scrub_source      (scrub_source),
    .scrub_target      (scrub_target),
    .copy_stop         (copy_stop),
    .scrub_start       (scrub_start),
    .recovery_start    (),
    .copying           (),
    .copy_release      (copy_release),
    .bist_start        (),
    .bist_operation    (),
    .bist_macro        (),
    .bist_abort        (),
    .bist_source       (),
    .bist_target       (),
    .bist_position     (),
    .bist_flip_bit     (),
    .bist_done         (bist_done),
    .copy_fault        (copy_fault),
    .complete          (),
    .complete_operation(),
    .run               (run),
    .rotate            (),
    .replay            (),
    .bist_clk_en       (),
    .bist_en           (),
    .bus_idle          (),
    .forward_enable    (),
    .inject_a          (),
    .inject_b          (),
    .inject_c          (),
    .err_next          (err_next),
    .state_code        (state_code),
    .last_faulty       (),
    .unrecoverable     (unrecoverable),
    .ready             (),
    .bist_busy         (),
    .run_enable        (),
    .resync_cycles     (),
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

  // RESET
  // The pad reset is held for the first clk cycle and released for good after it.
  reg [2:0] step_count = 3'd0;

  always @($global_clock)
    if (step_count != 3'd7)
      step_count <= step_count + 3'd1;

  always @(*) begin
    if (step_count < 3'd2)
      assume (!rst_n_pad);
    else
      assume (rst_n_pad);
  end

  // SCRUB WINDOW
  // From the cycle after a scrub's start edge to the first cycle in which STATUS shows the sequencer idle with the
  // replicas running again. The edge before each of these cycles must leave every MISMATCH counter as it was, apart
  // from a clear. status_capped is STATUS bit 13, which the timer loads from capped_next.
  wire idle_running = (state_code == 3'd0) && run;

  reg        window;
  reg        status_capped;
  reg [15:0] count_a_before;
  reg [15:0] count_b_before;
  reg [15:0] count_c_before;
  reg [2:0]  clear_before;
  reg        unrecoverable_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window        <= 1'b0;
      status_capped <= 1'b0;
    end else begin
      window        <= scrub_start || (window && !idle_running);
      status_capped <= capped_next;
    end
  end

  always @(posedge clk) begin
    count_a_before       <= count_a;
    count_b_before       <= count_b;
    count_c_before       <= count_c;
    clear_before         <= count_clear;
    unrecoverable_before <= unrecoverable;
  end

  // INTERNAL STATE
  // Tied to the sequencer's registers by the proof script after flattening.
  wire [3:0] sequencer_step;
  wire [2:0] sequencer_job;
  wire       sequencer_fault;

  // NO COUNT, NO ERR
  // err may rise in the window only with STATUS bit 13 or in the unrecoverable state.
  always @(*) begin
    if (rst_n && window) begin
      assert (count_a == (clear_before[0] ? 16'd0 : count_a_before));
      assert (count_b == (clear_before[1] ? 16'd0 : count_b_before));
      assert (count_c == (clear_before[2] ? 16'd0 : count_c_before));
    end
    if (rst_n && window)
      assert (!err || unrecoverable || unrecoverable_before || status_capped);
  end

  // INDUCTION INVARIANTS
  // The steps that each job passes through, one bit per step. Jobs 0 none, 1 recovery, 2 and 3 injections, 4 start,
  // 5 stop, 6 BIST and 7 halt. Steps 0 idle, 1 stop wait, 3 to 11 the scrub up to the end of its blank time, 12 halt
  // wait, 8, 9 and 13 the way to halted.
  reg [15:0] job_steps;

  always @(*) begin
    case (sequencer_job)
      3'd0:    job_steps = 16'b0000_0000_0000_0001;
      3'd1:    job_steps = 16'b0000_1111_1111_1010;
      3'd2:    job_steps = 16'b0000_1111_1011_1010;
      3'd3:    job_steps = 16'b0000_1111_1101_1010;
      3'd4:    job_steps = 16'b0000_0111_1001_1000;
      3'd5:    job_steps = 16'b0000_0000_0000_0110;
      3'd6:    job_steps = 16'b0000_0011_0011_1000;
      default: job_steps = 16'b0011_0011_0000_0000;
    endcase
  end

  always @(*) begin
    if (rst_n) begin
      assert (job_steps[sequencer_step]);
      if (unrecoverable)
        assert (sequencer_job == 3'd7);
      if (sequencer_fault)
        assert (sequencer_job == 3'd1 && sequencer_step != 4'd11);
      if (window)
        assert ((sequencer_job == 3'd1 && sequencer_step >= 4'd3 && sequencer_step <= 4'd11 && !sequencer_fault) ||
                (sequencer_job == 3'd7 && (sequencer_step == 4'd8 || sequencer_step == 4'd9 ||
                                           sequencer_step == 4'd13)) ||
                (sequencer_step == 4'd0 && run));
      if (run)
        assert (sequencer_step == 4'd0 || sequencer_step == 4'd1 || sequencer_step == 4'd11 || sequencer_step == 4'd12);
      if (sequencer_step == 4'd1 || sequencer_step == 4'd11 || sequencer_step == 4'd12)
        assert (run);
      if (window && sequencer_job == 3'd1)
        assert (!err || status_capped);
    end
  end

endmodule
