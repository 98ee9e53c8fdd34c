// Scrub timer: interval, target order, repair cap and the scrub and repair counters.

module scrub_timer (
  input  wire        clk,
  input  wire        rst_n,

  // Sequencer
  input  wire        sequencer_idle,     // idle with the replicas running
  input  wire        run_enable,
  input  wire        auto_resync,
  output wire        scrub_request,
  output wire [2:0]  scrub_source,       // one-hot A, B, C
  output wire [2:0]  scrub_target,       // one-hot A, B, C
  input  wire        scrub_start,
  input  wire        recovery_start,     // start of a recovery after a disagreement or of a RESYNC_CMD sequence
  input  wire        copying,            // a sequence that copies and rotates is under way
  input  wire        copy_release,       // release of a sequence that copied and rotated
  input  wire [1:0]  repair,             // repair write of the instruction and the data lane
  output wire        copy_stop,
  output wire        repair_hold,

  // SPI registers
  input  wire        period_write,
  input  wire [7:0]  period_value,
  input  wire        scrub_count_clear,
  input  wire        repair_count_clear,
  output wire [7:0]  scrub_period,
  output wire [7:0]  scrub_count,
  output wire [7:0]  repair_count,
  output wire        scrub_capped,
  output wire        capped_next,

  input  wire        test_mode,
  input  wire        scan_shift,
  input  wire        scan_in,
  output wire        scan_out
);

`include "chain_length.vh"

  // A sequence without repairs takes 1,036 + L cycles and must end within 1,600, and each repair costs 8
  localparam [31:0] REPAIR_CAP = (1600 - 1036 - ROTATE_LENGTH) / 8;

  localparam WIDTH = 1 + 2 + 1 + 8 + 8 + 8 + 1 + 2;

  wire        stop_q;                    // the cap was reached in this copy
  wire [1:0]  repair_q;                  // repair writes of the last cycle, counted at this edge
  wire        capped_q;
  wire [7:0]  scrub_count_q;
  wire [7:0]  repair_count_q;
  wire [7:0]  period_q;
  reg  [19:0] prescaler_q;
  reg  [7:0]  elapsed_q;                 // steps of 2^20 counted cycles, or words repaired while a copy runs
  wire        scrubbing_q;
  wire [1:0]  turn_q;                    // next target: 0 A, 1 B, 2 C

  // INTERVAL
  // The timer stands still from the start of every sequence that copies to its release, which restarts it in any
  // case, so its step count holds the copy's repaired words in that time and a period write then only takes the new
  // value.
  wire copy_start          = scrub_start | recovery_start;
  wire armed               = (period_q != 8'd0);
  wire due                 = armed & (elapsed_q == period_q);
  wire counting            = sequencer_idle & run_enable & auto_resync & armed & ~due;
  wire period_write_change = period_write & (period_value != period_q);
  wire restart             = copy_release | copy_start | (period_write_change & ~copying);

  // The prescaler is a shift register counter (x^20 + x^17 + 1 with the all-zero state added) of exactly 2^20 states.
  // It shifts the way the scan chain does and needs no adder. 20'h80000 is its last state before zero.
  wire        feedback    = prescaler_q[19] ^ prescaler_q[16] ^ ~|prescaler_q[18:0];
  wire        step_end    = counting & (prescaler_q == 20'h80000);
  wire [19:0] prescaler_d = restart ? 20'd0 : {prescaler_q[18:0], feedback};

  // Repair writes are counted one cycle after they happen, since the strobes come late in the cycle from the BIST
  // lanes. A step end needs the sequencer idle and a repair needs it copying, so the two never add in the same cycle.
  wire [1:0] repairs       = {repair[0] & repair[1], repair[0] ^ repair[1]};
  wire [1:0] copy_words    = repairs & {2{copying}};
  wire [1:0] counted       = {repair_q[0] & repair_q[1], repair_q[0] ^ repair_q[1]};
  wire [1:0] counted_words = counted & {2{copying}};
  wire [7:0] elapsed_next  = elapsed_q + {6'd0, counted_words[1], counted_words[0] | step_end};

  wire [7:0] period_d  = period_write ? period_value : period_q;
  wire [7:0] elapsed_d = restart ? 8'd0 : elapsed_next;

  // INTERVAL CLOCK GATES
  // The prescaler loads only while it counts or restarts, and the step count only on a step end, a counted repair
  // or a restart.
  wire prescaler_enable = scan_shift | restart | counting;
  wire elapsed_enable   = scan_shift | restart | step_end | (|counted_words);
  wire prescaler_clock;
  wire elapsed_clock;

  clock_gate u_prescaler_gate (
    .clk        (clk),
    .enable     (prescaler_enable),
    .test_enable(test_mode),
    .gated_clk  (prescaler_clock)
  );

  clock_gate u_elapsed_gate (
    .clk        (clk),
    .enable     (elapsed_enable),
    .test_enable(test_mode),
    .gated_clk  (elapsed_clock)
  );

  // REPAIR CAP
  // The cap is decided from the registered count with the last cycle's writes added, so only the final gate waits for
  // this cycle's strobes. The stop reaches the sequencer and the lanes one cycle later, which keeps the strobes out of
  // their next state. A scrub then leaves the copy, and any other copy goes on without repairs until its end. A lane
  // writes a repaired word at most every third cycle, so a copy repairs at most C + 1 words.
  wire one_short = (elapsed_next >= REPAIR_CAP[7:0] - 8'd1);
  wire two_short = (elapsed_next >= REPAIR_CAP[7:0] - 8'd2);
  wire cap_now   = (copy_words[1] & two_short) | (copy_words[0] & one_short);
  wire stop_d    = cap_now | (stop_q & ~copy_start);

  assign copy_stop   = stop_q & scrubbing_q;
  assign repair_hold = stop_q;

  wire capped_d = (cap_now & scrubbing_q) | (capped_q & ~scrub_count_clear);

  // TARGET ORDER
  // Target A with source B, then B with C, then C with A.
  assign scrub_request = due;
  assign scrub_target  = {turn_q == 2'd2, turn_q == 2'd1, turn_q == 2'd0};
  assign scrub_source  = {turn_q == 2'd1, turn_q == 2'd0, turn_q == 2'd2};

  wire [1:0] turn_d      = !scrub_start ? turn_q : (turn_q == 2'd2) ? 2'd0 : turn_q + 2'd1;
  wire       scrubbing_d = scrub_start | (scrubbing_q & ~copy_release);

  // COUNTERS
  // Both saturate at 255, and a clear wins over an increment at the same edge. The cap flag is the other way round.
  wire [8:0] repair_sum = {1'b0, repair_count_q} + {7'd0, counted};

  wire [7:0] scrub_count_d  = scrub_count_clear ? 8'd0 :
                              (copy_release & scrubbing_q & ~&scrub_count_q) ? scrub_count_q + 8'd1 :
                              scrub_count_q;
  wire [7:0] repair_count_d = repair_count_clear ? 8'd0 :
                              repair_sum[8] ? 8'hFF :
                              repair_sum[7:0];

  // STATE AND CHAIN
  // The chain runs through the target and scrubbing flops, the step count, the prescaler and then the rest.
  wire [WIDTH-1:0] state_d = {stop_d, repair, capped_d, scrub_count_d, repair_count_d,
                              period_d, scrubbing_d, turn_d};
  reg  [WIDTH-1:0] state_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state_q <= {WIDTH{1'b0}};
    else if (scan_shift)
      state_q <= {state_q[WIDTH-2:3], prescaler_q[19], state_q[1:0], scan_in};
    else
      state_q <= state_d;
  end

  always @(posedge elapsed_clock or negedge rst_n) begin
    if (!rst_n)
      elapsed_q <= 8'd0;
    else if (scan_shift)
      elapsed_q <= {elapsed_q[6:0], state_q[2]};
    else
      elapsed_q <= elapsed_d;
  end

  always @(posedge prescaler_clock or negedge rst_n) begin
    if (!rst_n)
      prescaler_q <= 20'd0;
    else if (scan_shift)
      prescaler_q <= {prescaler_q[18:0], elapsed_q[7]};
    else
      prescaler_q <= prescaler_d;
  end

  assign {stop_q, repair_q, capped_q, scrub_count_q, repair_count_q,
          period_q, scrubbing_q, turn_q} = state_q;
  assign scan_out = state_q[WIDTH-1];

  // OUTPUTS
  assign scrub_period = period_q;
  assign scrub_count  = scrub_count_q;
  assign repair_count = repair_count_q;
  assign scrub_capped = capped_q;
  assign capped_next  = capped_d;

endmodule
