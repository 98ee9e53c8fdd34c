diff --git a/design.json b/design.json
index 8c52e68..a085ac0 100644
--- a/design.json
+++ b/design.json
@@ -41,6 +41,7 @@
     "rtl/sync_cell.v",
     "rtl/test_control.v",
     "rtl/voter.v",
+    "rtl/scrub_timer.v",
     "rtl/rosefinch.v"
   ],
   "inc": [
diff --git a/rtl/bist_controller.v b/rtl/bist_controller.v
index e45440c..16a7d4e 100644
--- a/rtl/bist_controller.v
+++ b/rtl/bist_controller.v
@@ -18,6 +18,7 @@ module bist_controller (
   input  wire [1:0]  read_replica,     // 0 A, 1 B, 2 C
   output wire        done,
   output wire        copy_fault,
+  output wire [1:0]  repair,           // repair write in the instruction lane (bit 0) and the data lane (bit 1)
 
   // Results
   output wire [5:0]  fail,
@@ -105,6 +106,7 @@ module bist_controller (
     .busy        (busy_i),
     .finishing   (finishing_i),
     .copy_fault  (copy_fault_i),
+    .repair      (repair[0]),
     .fail        (fail_i),
     .fail_addr_a (fail_addr_0),
     .fail_addr_b (fail_addr_2),
@@ -144,6 +146,7 @@ module bist_controller (
     .busy        (busy_d),
     .finishing   (finishing_d),
     .copy_fault  (copy_fault_d),
+    .repair      (repair[1]),
     .fail        (fail_d),
     .fail_addr_a (fail_addr_1_short),
     .fail_addr_b (fail_addr_3_short),
diff --git a/rtl/bist_lane.v b/rtl/bist_lane.v
index b13c359..64dd6e7 100644
--- a/rtl/bist_lane.v
+++ b/rtl/bist_lane.v
@@ -26,6 +26,7 @@ module bist_lane #(
   output wire                 busy,
   output wire                 finishing,
   output wire                 copy_fault,
+  output wire                 repair,          // a word written by vote
   output wire [2:0]           fail,
   output wire [ADDR_BITS-1:0] fail_addr_a,
   output wire [ADDR_BITS-1:0] fail_addr_b,
@@ -306,6 +307,7 @@ module bist_lane #(
   assign busy       = (phase_q != P_IDLE);
   assign finishing  = busy & (phase_d == P_IDLE) & ~abort;
   assign copy_fault = in_repair_write & ~words_agree;
+  assign repair     = in_repair_write;
   assign fail        = fail_q;
   assign fail_addr_a = fail_addr_a_q;
   assign fail_addr_b = fail_addr_b_q;
diff --git a/rtl/recovery_sequencer.v b/rtl/recovery_sequencer.v
index b434cb4..ed7700a 100644
--- a/rtl/recovery_sequencer.v
+++ b/rtl/recovery_sequencer.v
@@ -22,6 +22,14 @@ module recovery_sequencer (
   input  wire        err_clear,
   output wire        accept,
 
+  // Scrub timer
+  input  wire        scrub_request,
+  input  wire [2:0]  scrub_source,       // one-hot
+  input  wire [2:0]  scrub_target,       // one-hot
+  input  wire        copy_stop,
+  output wire        scrub_start,
+  output wire        copy_release,
+
   // BIST controller
   output wire        bist_start,
   output wire [2:0]  bist_operation,
@@ -181,6 +189,9 @@ module recovery_sequencer (
   // NEXT STATE
   wire mid_edge = ~bus_phase;
 
+  // A due scrub comes after flags and every accepted request, and starts only on a mid edge, which is its stop edge
+  wire scrub_ready = scrub_request & auto_resync & ~any_live & mid_edge;
+
   reg [3:0]  step_d;
   reg [2:0]  job_d;
   reg [2:0]  operation_d;
@@ -279,6 +290,13 @@ module recovery_sequencer (
                 select_d   = inject_select;
               end
             endcase
+          end else if (scrub_ready) begin
+            job_d          = J_RECOVER;
+            source_d       = scrub_source;
+            target_d       = scrub_target;
+            step_d         = S_STOP_WAIT;
+            // A scrub counts from its own stop edge, three edges after the point a flagged recovery counts from
+            resync_count_d = 11'd0;
           end
 
           // Stop at once when this cycle already ends on a mid edge
@@ -364,6 +382,14 @@ module recovery_sequencer (
           run_enable_d    = 1'b0;
           job_d           = J_HALT;
           step_d          = S_CLOSE_HIGH;
+        end else if (copy_stop && job_q == J_RECOVER) begin
+          // A scrub at its repair cap, reached in the last cycle, leaves the rest of the copy and rotates. The
+          // abort must not wait for bist_done, which the abort itself holds low.
+          abort_bist    = 1'b1;
+          rotate_d      = 1'b1;
+          bist_clk_en_d = 1'b0;
+          counter_d     = 10'd0;
+          step_d        = S_ROTATE;
         end else if (bist_done) begin
           case (job_q)
             J_RECOVER: begin
@@ -507,6 +533,10 @@ module recovery_sequencer (
   assign complete           = complete_now;
   assign complete_operation = operation_q;
 
+  // SCRUB TIMER
+  assign scrub_start  = scrub_ready & idle_running & ~accept;
+  assign copy_release = release_now & (job_q == J_RECOVER);
+
   // CHAIN FAULT INJECTION
   wire       inject_now = rotate_q & (job_q == J_INJECT_CHAIN) & (counter_q == position_q);
   wire [3:0] inject_chain = {select_q[1:0] == 2'd3, select_q[1:0] == 2'd2, select_q[1:0] == 2'd1, select_q[1:0] == 2'd0};
diff --git a/rtl/rosefinch.v b/rtl/rosefinch.v
index 0e6fe49..b64bfb9 100644
--- a/rtl/rosefinch.v
+++ b/rtl/rosefinch.v
@@ -540,6 +540,14 @@ module rosefinch (
   wire [1:0]  load_replica;
   wire [9:0]  inject_position;
   wire [4:0]  inject_select;
+  wire        period_write;
+  wire [7:0]  period_value;
+  wire        scrub_count_clear;
+  wire        repair_count_clear;
+  wire [7:0]  scrub_period;
+  wire [7:0]  scrub_count;
+  wire [7:0]  repair_count;
+  wire        scrub_capped;
 
   spi_registers u_spi_registers (
     .clk               (clk_in),
@@ -588,6 +596,14 @@ module rosefinch (
     .load_replica      (load_replica),
     .inject_position   (inject_position),
     .inject_select     (inject_select),
+    .period_write      (period_write),
+    .period_value      (period_value),
+    .scrub_count_clear (scrub_count_clear),
+    .repair_count_clear(repair_count_clear),
+    .scrub_period      (scrub_period),
+    .scrub_count       (scrub_count),
+    .repair_count      (repair_count),
+    .scrub_capped      (scrub_capped),
     .scan_shift        (shared_shift),
     .scan_in           (chain_spi_port),
     .scan_out          (shared_scan_out[1])
@@ -604,6 +620,7 @@ module rosefinch (
   wire [4:0]  bist_flip_bit;
   wire        bist_done;
   wire        copy_fault;
+  wire [1:0]  repair;
   wire        chain_bist;
 
   // Load and read back take the LOAD_ADDR word, a flip takes the injection address
@@ -625,6 +642,7 @@ module rosefinch (
     .read_replica  (load_replica),
     .done          (bist_done),
     .copy_fault    (copy_fault),
+    .repair        (repair),
     .fail          (bist_fail),
     .fail_addr_0   (fail_addr_0),
     .fail_addr_1   (fail_addr_1),
@@ -660,6 +678,14 @@ module rosefinch (
   );
 
   // RECOVERY SEQUENCER
+  wire        scrub_request;
+  wire [2:0]  scrub_source;
+  wire [2:0]  scrub_target;
+  wire        copy_stop;
+  wire        scrub_start;
+  wire        copy_release;
+  wire        chain_sequencer;
+
   recovery_sequencer u_recovery_sequencer (
     .clk               (clk_in),
     .rst_n             (rst_n_core),
@@ -677,6 +703,12 @@ module rosefinch (
     .auto_resync       (auto_resync),
     .err_clear         (err_clear),
     .accept            (accept),
+    .scrub_request     (scrub_request),
+    .scrub_source      (scrub_source),
+    .scrub_target      (scrub_target),
+    .copy_stop         (copy_stop),
+    .scrub_start       (scrub_start),
+    .copy_release      (copy_release),
     .bist_start        (bist_start),
     .bist_operation    (bist_operation),
     .bist_macro        (bist_macro),
@@ -709,6 +741,34 @@ module rosefinch (
     .resync_cycles     (resync_cycles),
     .scan_shift        (shared_shift),
     .scan_in           (chain_bist),
+    .scan_out          (chain_sequencer)
+  );
+
+  // SCRUB TIMER
+  // Its flops close chain 4, behind the sequencer.
+  scrub_timer u_scrub_timer (
+    .clk               (clk_in),
+    .rst_n             (rst_n_core),
+    .sequencer_idle    (watch),
+    .run_enable        (run_enable),
+    .auto_resync       (auto_resync),
+    .scrub_request     (scrub_request),
+    .scrub_source      (scrub_source),
+    .scrub_target      (scrub_target),
+    .scrub_start       (scrub_start),
+    .copy_release      (copy_release),
+    .repair            (repair),
+    .copy_stop         (copy_stop),
+    .period_write      (period_write),
+    .period_value      (period_value),
+    .scrub_count_clear (scrub_count_clear),
+    .repair_count_clear(repair_count_clear),
+    .scrub_period      (scrub_period),
+    .scrub_count       (scrub_count),
+    .repair_count      (repair_count),
+    .scrub_capped      (scrub_capped),
+    .scan_shift        (shared_shift),
+    .scan_in           (chain_sequencer),
     .scan_out          (shared_scan_out[0])
   );
 
diff --git a/rtl/scrub_timer.v b/rtl/scrub_timer.v
new file mode 100644
index 0000000..a01442b
--- /dev/null
+++ b/rtl/scrub_timer.v
@@ -0,0 +1,134 @@
+// Scrub timer: interval, target order, repair cap and the scrub and repair counters.
+
+module scrub_timer (
+  input  wire        clk,
+  input  wire        rst_n,
+
+  // Sequencer
+  input  wire        sequencer_idle,     // idle with the replicas running
+  input  wire        run_enable,
+  input  wire        auto_resync,
+  output wire        scrub_request,
+  output wire [2:0]  scrub_source,       // one-hot A, B, C
+  output wire [2:0]  scrub_target,       // one-hot A, B, C
+  input  wire        scrub_start,
+  input  wire        copy_release,       // release of a sequence that copied and rotated
+  input  wire [1:0]  repair,             // repair write of the instruction and the data lane
+  output wire        copy_stop,
+
+  // SPI registers
+  input  wire        period_write,
+  input  wire [7:0]  period_value,
+  input  wire        scrub_count_clear,
+  input  wire        repair_count_clear,
+  output wire [7:0]  scrub_period,
+  output wire [7:0]  scrub_count,
+  output wire [7:0]  repair_count,
+  output wire        scrub_capped,
+
+  input  wire        scan_shift,
+  input  wire        scan_in,
+  output wire        scan_out
+);
+
+`include "chain_length.vh"
+
+  // A sequence without repairs takes 1,036 + L cycles and must end within 1,600, and each repair costs 8
+  localparam [31:0] REPAIR_CAP = (1600 - 1036 - ROTATE_LENGTH) / 8;
+
+  localparam WIDTH = 1 + 2 + 1 + 8 + 8 + 8 + 20 + 8 + 1 + 2;
+
+  wire        stop_q;                    // the cap was reached in the last cycle
+  wire [1:0]  repair_q;                  // repair writes of the last cycle, counted at this edge
+  wire        capped_q;
+  wire [7:0]  scrub_count_q;
+  wire [7:0]  repair_count_q;
+  wire [7:0]  period_q;
+  wire [19:0] prescaler_q;
+  wire [7:0]  elapsed_q;                 // steps of 2^20 counted cycles, or words repaired while a scrub runs
+  wire        scrubbing_q;
+  wire [1:0]  turn_q;                    // next target: 0 A, 1 B, 2 C
+
+  // INTERVAL
+  // The timer stands still from the start of a scrub to its release, which restarts it in any case, so its step count
+  // holds the scrub's repaired words in that time and a period write then only takes the new value.
+  wire armed               = (period_q != 8'd0);
+  wire due                 = armed & (elapsed_q == period_q);
+  wire counting            = sequencer_idle & run_enable & auto_resync & armed & ~due;
+  wire period_write_change = period_write & (period_value != period_q);
+  wire restart             = copy_release | scrub_start | (period_write_change & ~scrubbing_q);
+
+  // The prescaler is a shift register counter (x^20 + x^17 + 1 with the all-zero state added) of exactly 2^20 states.
+  // It shifts the way the scan chain does and needs no adder. 20'h80000 is its last state before zero.
+  wire        feedback    = prescaler_q[19] ^ prescaler_q[16] ^ ~|prescaler_q[18:0];
+  wire        step_end    = counting & (prescaler_q == 20'h80000);
+  wire [19:0] prescaler_d = restart ? 20'd0 : counting ? {prescaler_q[18:0], feedback} : prescaler_q;
+
+  // Repair writes are counted one cycle after they happen, since the strobes come late in the cycle from the BIST
+  // lanes. A step end needs the sequencer idle and a repair needs it copying, so the two never add in the same cycle.
+  wire [1:0] repairs       = {repair[0] & repair[1], repair[0] ^ repair[1]};
+  wire [1:0] scrub_words   = repairs & {2{scrubbing_q}};
+  wire [1:0] counted       = {repair_q[0] & repair_q[1], repair_q[0] ^ repair_q[1]};
+  wire [1:0] counted_words = counted & {2{scrubbing_q}};
+  wire [7:0] elapsed_next  = elapsed_q + {6'd0, counted_words[1], counted_words[0] | step_end};
+
+  wire [7:0] period_d  = period_write ? period_value : period_q;
+  wire [7:0] elapsed_d = restart ? 8'd0 : elapsed_next;
+
+  // REPAIR CAP
+  // The cap is decided from the registered count with the last cycle's writes added, so only the final gate waits for
+  // this cycle's strobes. The stop reaches the sequencer one cycle later, which keeps the strobes out of its next
+  // state. A lane writes a repaired word at most every third cycle, so the scrub repairs at most C + 1 words.
+  wire one_short = (elapsed_next >= REPAIR_CAP[7:0] - 8'd1);
+  wire two_short = (elapsed_next >= REPAIR_CAP[7:0] - 8'd2);
+  wire cap_now   = (scrub_words[1] & two_short) | (scrub_words[0] & one_short);
+
+  assign copy_stop = stop_q;
+
+  wire capped_d = cap_now | (capped_q & ~scrub_count_clear);
+
+  // TARGET ORDER
+  // Target A with source B, then B with C, then C with A.
+  assign scrub_request = due;
+  assign scrub_target  = {turn_q == 2'd2, turn_q == 2'd1, turn_q == 2'd0};
+  assign scrub_source  = {turn_q == 2'd1, turn_q == 2'd0, turn_q == 2'd2};
+
+  wire [1:0] turn_d      = !scrub_start ? turn_q : (turn_q == 2'd2) ? 2'd0 : turn_q + 2'd1;
+  wire       scrubbing_d = scrub_start | (scrubbing_q & ~copy_release);
+
+  // COUNTERS
+  // Both saturate at 255, and a clear wins over an increment at the same edge. The cap flag is the other way round.
+  wire [8:0] repair_sum = {1'b0, repair_count_q} + {7'd0, counted};
+
+  wire [7:0] scrub_count_d  = scrub_count_clear ? 8'd0 :
+                              (copy_release & scrubbing_q & ~&scrub_count_q) ? scrub_count_q + 8'd1 :
+                              scrub_count_q;
+  wire [7:0] repair_count_d = repair_count_clear ? 8'd0 :
+                              repair_sum[8] ? 8'hFF :
+                              repair_sum[7:0];
+
+  // STATE AND CHAIN
+  wire [WIDTH-1:0] state_d = {cap_now, repair, capped_d, scrub_count_d, repair_count_d,
+                              period_d, prescaler_d, elapsed_d, scrubbing_d, turn_d};
+  reg  [WIDTH-1:0] state_q;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      state_q <= {WIDTH{1'b0}};
+    else if (scan_shift)
+      state_q <= {state_q[WIDTH-2:0], scan_in};
+    else
+      state_q <= state_d;
+  end
+
+  assign {stop_q, repair_q, capped_q, scrub_count_q, repair_count_q,
+          period_q, prescaler_q, elapsed_q, scrubbing_q, turn_q} = state_q;
+  assign scan_out = state_q[WIDTH-1];
+
+  // OUTPUTS
+  assign scrub_period = period_q;
+  assign scrub_count  = scrub_count_q;
+  assign repair_count = repair_count_q;
+  assign scrub_capped = capped_q;
+
+endmodule
diff --git a/rtl/spi_registers.v b/rtl/spi_registers.v
index 358424d..783b0ca 100644
--- a/rtl/spi_registers.v
+++ b/rtl/spi_registers.v
@@ -56,6 +56,16 @@ module spi_registers (
   output wire [9:0]  inject_position,
   output wire [4:0]  inject_select,
 
+  // Scrub timer
+  output wire        period_write,
+  output wire [7:0]  period_value,
+  output wire        scrub_count_clear,
+  output wire        repair_count_clear,
+  input  wire [7:0]  scrub_period,
+  input  wire [7:0]  scrub_count,
+  input  wire [7:0]  repair_count,
+  input  wire        scrub_capped,
+
   input  wire        scan_shift,
   input  wire        scan_in,
   output wire        scan_out
@@ -86,6 +96,9 @@ module spi_registers (
   localparam [6:0] A_INJECT_CTRL   = 7'h13;
   localparam [6:0] A_ERR_CLEAR     = 7'h14;
   localparam [6:0] A_CHAIN_LENGTH  = 7'h15;
+  localparam [6:0] A_SCRUB_PERIOD  = 7'h16;
+  localparam [6:0] A_SCRUB_COUNT   = 7'h17;
+  localparam [6:0] A_REPAIR_COUNT  = 7'h18;
 
   localparam [31:0] ID_VALUE = 32'h5246_5431;
 
@@ -218,6 +231,7 @@ module spi_registers (
         request_code     = REQ_INJECT;
       end
       A_MISMATCH_A, A_MISMATCH_B, A_MISMATCH_C, A_LOAD_ADDR, A_INJECT_ADDR, A_ERR_CLEAR: ;
+      A_SCRUB_PERIOD, A_SCRUB_COUNT, A_REPAIR_COUNT: ;
       default: write_known = 1'b0;
     endcase
 
@@ -240,13 +254,19 @@ module spi_registers (
   assign err_clear   = write_accepted & (address == A_ERR_CLEAR) & data[0];
   assign count_clear = {3{write_accepted}} & {address == A_MISMATCH_C, address == A_MISMATCH_B, address == A_MISMATCH_A};
 
+  // The scrub registers take every write, so their strobes need not wait for the sequencer's accept
+  assign period_write       = apply_write & (address == A_SCRUB_PERIOD);
+  assign period_value       = data[7:0];
+  assign scrub_count_clear  = apply_write & (address == A_SCRUB_COUNT);
+  assign repair_count_clear = apply_write & (address == A_REPAIR_COUNT);
+
   // REGISTER READ
   reg [31:0] register_value;
   always @(*) begin
     case (address)
       A_ID:            register_value = ID_VALUE;
       A_CONFIG:        register_value = {30'd0, auto_resync_q, run_enable};
-      A_STATUS:        register_value = {19'd0, refused_q, running, bist_busy, ready, unrecoverable,
+      A_STATUS:        register_value = {18'd0, scrub_capped, refused_q, running, bist_busy, ready, unrecoverable,
                                          2'd0, last_faulty, 1'b0, state_code};
       A_MISMATCH_A:    register_value = {16'd0, count_a};
       A_MISMATCH_B:    register_value = {16'd0, count_b};
@@ -263,6 +283,9 @@ module spi_registers (
       A_LOAD_ADDR:     register_value = {10'd0, load_replica_q, 3'd0, load_macro_q, 6'd0, load_word_q};
       A_INJECT_ADDR:   register_value = {11'd0, inject_select_q, 6'd0, inject_position_q};
       A_CHAIN_LENGTH:  register_value = ROTATE_LENGTH;
+      A_SCRUB_PERIOD:  register_value = {24'd0, scrub_period};
+      A_SCRUB_COUNT:   register_value = {24'd0, scrub_count};
+      A_REPAIR_COUNT:  register_value = {24'd0, repair_count};
       default:         register_value = 32'd0;
     endcase
   end
