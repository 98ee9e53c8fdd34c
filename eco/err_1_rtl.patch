diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -44,6 +44,7 @@
     "rtl/voter.v",
     "rtl/scrub_timer.v",
     "rtl/metal_revision.v",
+    "rtl/error_flop.v",
     "rtl/rosefinch.v"
   ],
   "inc": [
diff -ruN a/rtl/error_flop.v b/rtl/error_flop.v
--- a/rtl/error_flop.v
+++ b/rtl/error_flop.v
@@ -0,0 +1,21 @@
+// Spare scan flop of release 2.1 that a metal-only change gave a data input, for the err pin.
+
+module error_flop (
+  input  wire clk,
+  input  wire rst_n,
+  input  wire scan_shift,
+  input  wire scan_in,
+  input  wire data,
+  output wire q
+);
+
+  sg13g2_sdfrbpq_1 u_flop (
+    .CLK    (clk),
+    .RESET_B(rst_n),
+    .D      (data),
+    .SCD    (scan_in),
+    .SCE    (scan_shift),
+    .Q      (q)
+  );
+
+endmodule
diff -ruN a/rtl/recovery_sequencer.v b/rtl/recovery_sequencer.v
--- a/rtl/recovery_sequencer.v
+++ b/rtl/recovery_sequencer.v
@@ -57,6 +57,7 @@
   output wire [3:0]  inject_b,
   output wire [3:0]  inject_c,
   output wire        err,
+  output wire        err_next,
 
   // Status
   output reg  [2:0]  state_code,
@@ -631,6 +632,10 @@
   assign bus_idle       = bus_idle_q;
   assign forward_enable = forward_q;
   assign err            = err_q;
+  // What the err flop loads at the next edge, in shift as in functional mode
+  localparam ERR_BIT = 1 + 1 + 2;
+  wire [WIDTH-1:0] state_shift = {state_q[WIDTH-2:7], counter_q[9], state_q[5:0], scan_in};
+  assign err_next       = scan_shift ? state_shift[ERR_BIT] : err_d;
   assign last_faulty    = last_faulty_q;
   assign unrecoverable  = unrecoverable_q;
   assign ready          = ready_q;
diff -ruN a/rtl/revision.vh b/rtl/revision.vh
--- a/rtl/revision.vh
+++ b/rtl/revision.vh
@@ -1,2 +1,2 @@
 localparam [7:0] BASE_REVISION  = 8'h21;
-localparam [7:0] METAL_REVISION = 8'h00;
+localparam [7:0] METAL_REVISION = 8'h01;
diff -ruN a/rtl/rosefinch.v b/rtl/rosefinch.v
--- a/rtl/rosefinch.v
+++ b/rtl/rosefinch.v
@@ -46,6 +46,7 @@
   wire        test_mode_in;
   wire        scan_en_in;
   wire        err_out;
+  wire        err_pin;
 
   // CLOCKS, RESET AND MODES
   wire        rst_n_core;
@@ -198,7 +199,7 @@
   // EAST EDGE, SOUTH TO NORTH
   pad_input u_pad_test_mode (.pad(test_mode), .data_in(test_mode_in));
   pad_input u_pad_scan_en (.pad(scan_en), .data_in(scan_en_in));
-  pad_output u_pad_err (.pad(err), .data_out(err_out));
+  pad_output u_pad_err (.pad(err), .data_out(err_pin));
   (* keep *) pad_core_vss u_pad_east_vss ();
   (* keep *) pad_core_vdd u_pad_east_vdd ();
   (* keep *) pad_io_vss u_pad_east_iovss ();
@@ -520,6 +521,7 @@
   wire        request_macro;
   wire        auto_resync;
   wire        err_clear;
+  wire        err_next;
   wire        accept;
   wire [2:0]  state_code;
   wire [1:0]  last_faulty;
@@ -551,6 +553,7 @@
   wire [7:0]  scrub_count;
   wire [7:0]  repair_count;
   wire        scrub_capped;
+  wire        scrub_capped_next;
   wire [7:0]  metal_revision;
   wire        chain_spi_registers;
 
@@ -750,6 +753,7 @@
     .inject_b          (inject_b),
     .inject_c          (inject_c),
     .err               (err_out),
+    .err_next          (err_next),
     .state_code        (state_code),
     .last_faulty       (last_faulty),
     .unrecoverable     (unrecoverable),
@@ -788,6 +792,7 @@
     .scrub_count       (scrub_count),
     .repair_count      (repair_count),
     .scrub_capped      (scrub_capped),
+    .scrub_capped_next (scrub_capped_next),
     .test_mode         (test_mode_in),
     .scan_shift        (shared_shift),
     .scan_in           (chain_sequencer),
@@ -807,6 +812,11 @@
   spare_flop u_spare_5_0 (.clk(clk_in), .rst_n(rst_n_core), .scan_shift(shared_shift), .scan_in(chain_spi_registers), .q(chain_spare_5[0]));
   spare_flop u_spare_5_1 (.clk(clk_in), .rst_n(rst_n_core), .scan_shift(shared_shift), .scan_in(chain_spare_5[0]), .q(chain_spare_5[1]));
   spare_flop u_spare_5_2 (.clk(clk_in), .rst_n(rst_n_core), .scan_shift(shared_shift), .scan_in(chain_spare_5[1]), .q(chain_spare_5[2]));
-  spare_flop u_spare_5_3 (.clk(clk_in), .rst_n(rst_n_core), .scan_shift(shared_shift), .scan_in(chain_spare_5[2]), .q(shared_scan_out[1]));
+  // The last spare of chain 5 drives err: high while the sequencer's flag or the scrub's cap flag is set, registered
+  // on the same edge as the two flags.
+  wire err_pin_next = err_next | scrub_capped_next;
+
+  error_flop u_spare_5_3 (.clk(clk_in), .rst_n(rst_n_core), .scan_shift(shared_shift), .scan_in(chain_spare_5[2]), .data(err_pin_next), .q(shared_scan_out[1]));
+  assign err_pin = shared_scan_out[1];
 
 endmodule
diff -ruN a/rtl/scrub_timer.v b/rtl/scrub_timer.v
--- a/rtl/scrub_timer.v
+++ b/rtl/scrub_timer.v
@@ -25,6 +25,7 @@
   output wire [7:0]  scrub_count,
   output wire [7:0]  repair_count,
   output wire        scrub_capped,
+  output wire        scrub_capped_next,
 
   input  wire        test_mode,
   input  wire        scan_shift,
@@ -172,5 +173,9 @@
   assign scrub_count  = scrub_count_q;
   assign repair_count = repair_count_q;
   assign scrub_capped = capped_q;
+  // What the cap flop loads at the next edge, in shift as in functional mode
+  localparam CAPPED_BIT = 2 + 1 + 8 + 8 + 8;
+  wire [WIDTH-1:0] state_shift = {state_q[WIDTH-2:3], prescaler_q[19], state_q[1:0], scan_in};
+  assign scrub_capped_next = scan_shift ? state_shift[CAPPED_BIT] : capped_d;
 
 endmodule
