diff --git a/tb/march_stuck_bit.sv b/tb/march_stuck_bit.sv
index 11d1cbf..71a8abc 100644
--- a/tb/march_stuck_bit.sv
+++ b/tb/march_stuck_bit.sv
@@ -16,3 +16,37 @@ module march_stuck_bit;
 endmodule
 
 bind rosefinch_tb march_stuck_bit stuck_bit ();
+
+`ifndef STUCK_BIT_NETLIST
+
+// The scrub_stuck_bit run aims SCRUB_COUNT writes at the cap edge and at the edge at which a disagreement raises the
+// sequencer's hold on err. This probe hands the bench the edges at which those really took effect, read from the
+// chip's top-level nets in the cycle after each edge, so that a write that misses its edge fails the run. The
+// netlists name these nets otherwise, so their runs go without it.
+module scrub_edge_probe;
+
+  bit clear_before;
+  bit stop_before;
+  bit hold_before;
+
+  initial rosefinch_tb.probe_present = 1;
+
+  always @(negedge rosefinch_tb.clk) begin
+    longint edge_number;
+    edge_number = longint'($floor($realtime / rosefinch_tb.period)) - 1;
+    if (clear_before)
+      rosefinch_tb.probe_clear_edge = edge_number;
+    if (rosefinch_tb.dut.copy_stop === 1'b1 && !stop_before)
+      rosefinch_tb.probe_cap_edge = edge_number;
+    if (rosefinch_tb.dut.err_out === 1'b1 && !hold_before)
+      rosefinch_tb.probe_hold_edge = edge_number;
+    clear_before = rosefinch_tb.dut.scrub_count_clear === 1'b1;
+    stop_before = rosefinch_tb.dut.copy_stop === 1'b1;
+    hold_before = rosefinch_tb.dut.err_out === 1'b1;
+  end
+
+endmodule
+
+bind rosefinch_tb scrub_edge_probe edge_probe ();
+
+`endif
diff --git a/tb/rosefinch_tb.sv b/tb/rosefinch_tb.sv
index 597baf0..73ae411 100644
--- a/tb/rosefinch_tb.sv
+++ b/tb/rosefinch_tb.sv
@@ -633,6 +633,7 @@ module rosefinch_tb;
 
   bit [31:0] chain_length;
   int resync_maximum;
+  scrub_model scrub_state;
   realtime last_err_rise;
   realtime last_stretch_start;
   realtime last_restart;
@@ -1261,6 +1262,8 @@ module rosefinch_tb;
   task automatic expect_unrecoverable_body(int replicas_outvoted[$], snapshot_t earlier);
     snapshot_t later;
     bit [31:0] status;
+    bit capped;
+    int falls;
     for (int poll = 0; poll < 10; poll++) begin
       spi_read(REG_STATUS, status);
       if (status[STATUS_UNRECOVERABLE]) break;
@@ -1276,10 +1279,15 @@ module rosefinch_tb;
     foreach (replicas_outvoted[i])
       if (later.mismatch[replicas_outvoted[i] - 1] != earlier.mismatch[replicas_outvoted[i] - 1] + 1)
         bench_fail($sformatf("MISMATCH_%s not counted", replica_name(replicas_outvoted[i])));
+    // ERR_CLEAR drops only the sequencer's hold, and STATUS bit 13 of a capped scrub keeps err high
+    capped = scrub_state != null && scrub_state.capped;
+    falls = err_falls.size();
     spi_write(REG_ERR_CLEAR, 1);
     #200;
-    if (err !== 1'b0)
+    if (!capped && err !== 1'b0)
       bench_fail("ERR_CLEAR did not drop err");
+    if (capped && (err !== 1'b1 || err_falls.size() != falls))
+      bench_fail("err fell at ERR_CLEAR while STATUS bit 13 was set");
     expect_register(REG_STATUS, (1 << STATUS_UNRECOVERABLE) | (1 << STATUS_RUNNING), 0, "STATUS after ERR_CLEAR");
     #2000;
     board.abandon_allowed = 0;
@@ -2430,7 +2438,6 @@ module rosefinch_tb;
   endtask
 
   // EXPECTED STATE BETWEEN SEQUENCES
-  scrub_model scrub_state;
   snapshot_t expected;                   // MISMATCH, err pulses and STATUS bits 5:4 due now
 
   task automatic take_expected();
@@ -2558,11 +2565,13 @@ module rosefinch_tb;
   longint last_scrub_restart = -1;
   int scrub_resync_maximum;
   longint count_write_edge = -1;         // SCRUB_COUNT write accepted during the scrub under check
+  longint cap_edge_aimed = -1;           // cap edge at which that write is aimed
+  longint cap_rise = -1;                 // edge at which err rose in the last capped scrub
 
   // Takes the next stop as the scrub that the model expects, starting at a
   // mid edge from earliest to latest. Its length at the pins must equal
-  // RESYNC_CYCLES and the model's length; err, MISMATCH and STATUS bits 5:4
-  // stay as they were; SCRUB_COUNT, REPAIR_COUNT and STATUS bit 13 follow the
+  // RESYNC_CYCLES and the model's length; MISMATCH and STATUS bits 5:4 stay
+  // as they were; SCRUB_COUNT, REPAIR_COUNT, STATUS bit 13 and err follow the
   // model. With capped_repairs set, the copy is expected to stop at the cap
   // after that many repairs, before the words that the model tracks, and the
   // length is held to 1,600 cycles only.
@@ -2571,13 +2580,23 @@ module rosefinch_tb;
     int target, source, length, expected_length;
     int repairs[2];
     bit [31:0] resync;
-    longint counted_from, not_counted, last_restart_before;
+    longint counted_from, not_counted, last_restart_before, release_edge, rise;
     string since;
+    int rises;
+    bit capped_before;
     target = scrub_state.next_target;
     counted_from = scrub_state.timer_start;
     not_counted = scrub_state.lost_cycles;
     source = scrub_state.source_of(target);
+    capped_before = scrub_state.capped;
     take_stop(what, stop, edge_time(latest + 3000) - $realtime);
+    release_edge = stop.restart - 1;
+    rises = 0;
+    foreach (err_rises[i])
+      if (edge_at(err_rises[i]) >= stop.fall && edge_at(err_rises[i]) <= stop.restart) begin
+        rises++;
+        rise = edge_at(err_rises[i]);
+      end
     length = stop.restart - stop.fall;
     if (stop.fall < earliest || stop.fall > latest || !is_mid(stop.fall))
       check_fail($sformatf("%s: bus_clk_out stopped at edge %0d (%s edge), at the mid edge %0d%s expected", what,
@@ -2610,19 +2629,45 @@ module rosefinch_tb;
                            what, length, expected_length, repairs[0], repairs[1]));
     if (length > RESYNC_LIMIT)
       check_fail($sformatf("%s: %0d cycles, over %0d", what, length, RESYNC_LIMIT));
+    // err rises with STATUS bit 13 at the cap edge. The copy stops one cycle
+    // later, and the rotation, replay and release that follow take L + 3
+    // edges and one more where that edge is a bus edge, so the cap edge lies
+    // L + 4 or L + 5 edges before the release edge.
+    if (capped_repairs >= 0 && !capped_before) begin
+      if (rises != 1)
+        check_fail($sformatf("%s: err rose %0d times in a capped scrub, once expected", what, rises));
+      else begin
+        cap_rise = rise;
+        $display("%s: err rose at edge %0d, %0d edges after the stop and %0d before the release", what, rise,
+                 rise - stop.fall, release_edge - rise);
+        if (release_edge - rise < chain_length + 4 || release_edge - rise > chain_length + 5)
+          check_fail($sformatf("%s: err rose at edge %0d, %0d edges before the release edge %0d, where the cap edge lies L + 4 or L + 5 (%0d or %0d) before it",
+                               what, rise, release_edge - rise, release_edge, chain_length + 4, chain_length + 5));
+        if (cap_edge_aimed >= 0 && rise != cap_edge_aimed)
+          check_fail($sformatf("%s: err rose at edge %0d, at the edge of the SCRUB_COUNT write %0d expected", what,
+                               rise, cap_edge_aimed));
+        expected.err_count++;
+      end
+    end
     scrub_state.count_repairs(repairs[0] + repairs[1]);
     if (capped_repairs >= 0)
       scrub_state.capped = 1;
-    scrub_state.scrub_released(stop.restart - 1);
+    scrub_state.scrub_released(release_edge);
 
-    // A write at the release edge loses that edge's increment.
+    // A write at the release edge loses that edge's increment. A write clears
+    // STATUS bit 13 unless the cap comes at its edge or after it.
     if (count_write_edge >= 0) begin
-      scrub_state.scrub_count = count_write_edge >= stop.restart - 1 ? 0 : 1;
-      scrub_state.capped = 0;
+      scrub_state.scrub_count = count_write_edge >= release_edge ? 0 : 1;
+      if (capped_repairs >= 0 && cap_edge_aimed < 0)
+        bench_fail({what, ": a SCRUB_COUNT write during a capped scrub needs the edge of the cap"});
+      scrub_state.capped = capped_repairs >= 0 && count_write_edge <= cap_edge_aimed;
       $display("%s: SCRUB_COUNT written at edge %0d, %0d edges before the release edge", what, count_write_edge,
-               stop.restart - 1 - count_write_edge);
+               release_edge - count_write_edge);
       count_write_edge = -1;
     end
+    if (err !== scrub_state.capped)
+      check_fail($sformatf("%s: err is %b after the release, with STATUS bit 13 at %0d in the model", what, err,
+                           scrub_state.capped));
     last_restart_before = last_scrub_restart;
     last_scrub_restart = stop.restart;
     check_expected(what);
@@ -3166,19 +3211,70 @@ module rosefinch_tb;
   // Words with that bit set then differ in every scrub whose source or
   // compare replica is B, and the copy stops at the cap. A word of A that the
   // capped copy does not reach keeps its upset, which the next scrub then
-  // repairs by vote.
+  // repairs by vote. Both capped scrubs meet the same words in the same
+  // order, so the second caps as many edges after its stop as the first.
   localparam int STUCK_FIRST_WORD = 64;
   localparam int STUCK_WORDS = 256;
   localparam int STUCK_LATE_WORD = 450;          // past the word at which the copy reaches the cap
+  localparam int SCRUB_COUNTER_WORD = 0;         // the scrub program's counter, read by every burst
+  localparam int GO_DELAY = 1200;                // edges from a checkpoint's marker to the burst's go line
 
   function automatic bit [31:0] stuck_pattern(int index);
     return 32'h0000_0020 | (index << 8) | (32'hA5 << 24);
   endfunction
 
+  // EDGE PROBE
+  // Where tb/march_stuck_bit.sv binds its probe into an RTL run, these hold
+  // the last edges at which the SCRUB_COUNT clear, the cap and the
+  // sequencer's hold on err took effect. They only confirm that a write met
+  // the edge that it was aimed at, never what err must do.
+  bit probe_present;
+  longint probe_clear_edge = -1;
+  longint probe_cap_edge = -1;
+  longint probe_hold_edge = -1;
+
+  function automatic void check_probed_edge(string what, longint aimed, longint clear_edge, longint other_edge,
+                                            string other);
+    if (!probe_present)
+      $display("%s: no probe of the RTL is bound in, so only the pins place both events at edge %0d", what, aimed);
+    else if (clear_edge != aimed || other_edge != aimed)
+      check_fail($sformatf("%s: the SCRUB_COUNT clear took effect at edge %0d and %s at edge %0d, both aimed at edge %0d",
+                           what, clear_edge, other, other_edge, aimed));
+    else
+      $display("%s: the SCRUB_COUNT clear and %s both took effect at edge %0d", what, other, aimed);
+  endfunction
+
+  // A DISAGREEMENT ON A KNOWN EDGE
+  // The counter word of B is upset while the program waits at checkpoint 1.
+  // A dump brings the program back there, and the go line starts a burst
+  // GO_DELAY edges after the bus edge of that marker write. The burst puts
+  // the counter on GPIO_OUT, where B disagrees. With no wait states the
+  // program takes the same cycles from the marker to the disagreement every
+  // time, so one recovery measures them for the next.
+  task automatic park_with_upset_counter(output longint marker_edge);
+    longint release_edge;
+    pause_pacer();
+    inject_at(-1, 2, 0, 1, SCRUB_COUNTER_WORD, 8, release_edge);
+    board.wait_mode = 0;
+    go(2);
+    wait_marker(1);
+    marker_edge = edge_at(marker_time[markers_taken - 1]);
+  endtask
+
+  task automatic resume_after_burst();
+    wait_marker(1);
+    board.wait_mode = 1;
+    pacing = 1;
+  endtask
+
   task automatic run_scrub_stuck_bit();
-    longint edge_number, start;
+    longint edge_number, start, marker_edge, flag_edge;
+    int cap_offset, flag_offset, falls, rises, reads;
+    int repairs[2];
     stop_t stop;
-    bit [31:0] word_a, word_b;
+    snapshot_t earlier, later;
+    string phase;
+    bit [31:0] word_a, word_b, status, resync;
     board.wait_mode = 1;
     scrub_boot("scrub");
 
@@ -3207,10 +3303,33 @@ module rosefinch_tb;
     scrub_state.write_period(1, edge_number);
     last_scrub_restart = edge_number;
 
-    // A from B: capped, then SCRUB_COUNT cleared with STATUS bit 13
+    // A from B: capped, with err high from the cap edge
     approach_scrub("the scrub of A", start);
+    cap_rise = -1;
     check_scrub("scrub of A from B with a stuck bit in B", start, start, stop, scrub_state.cap());
-    spi_write(REG_SCRUB_COUNT, 0);
+    cap_offset = cap_rise < 0 ? -1 : cap_rise - stop.fall;
+
+    // ERR_CLEAR leaves err to STATUS bit 13, and SCRUB_COUNT drops bit 13 and err at its edge
+    falls = err_falls.size();
+    write_soon(REG_ERR_CLEAR, 1, edge_number);
+    wait_edge(edge_number + 20);
+    if (err !== 1'b1 || err_falls.size() != falls)
+      check_fail($sformatf("err is %b and fell %0d times after an ERR_CLEAR write accepted at edge %0d while STATUS bit 13 was set, high expected",
+                           err, err_falls.size() - falls, edge_number));
+    else
+      $display("ERR_CLEAR accepted at edge %0d: err still high with STATUS bit 13", edge_number);
+    check_register(REG_STATUS, (1 << STATUS_CAPPED) | (1 << STATUS_UNRECOVERABLE), 1 << STATUS_CAPPED,
+                   "STATUS after ERR_CLEAR with bit 13 set");
+    write_soon(REG_SCRUB_COUNT, 0, edge_number);
+    wait_edge(edge_number + 20);
+    if (err !== 1'b0 || err_falls.size() != falls + 1)
+      check_fail($sformatf("err is %b after a SCRUB_COUNT write accepted at edge %0d, and fell %0d times", err,
+                           edge_number, err_falls.size() - falls));
+    else if (edge_at(err_falls[$]) != edge_number)
+      check_fail($sformatf("err fell at edge %0d, at the edge %0d of the SCRUB_COUNT write expected",
+                           edge_at(err_falls[$]), edge_number));
+    else
+      $display("SCRUB_COUNT accepted at edge %0d: err fell at that edge", edge_number);
     scrub_state.scrub_count = 0;
     scrub_state.capped = 0;
     check_counters("after SCRUB_COUNT was cleared");
@@ -3219,11 +3338,102 @@ module rosefinch_tb;
     approach_scrub("the scrub of B", start);
     check_scrub("scrub of B from C", start, start, stop);
 
-    // C from A, compared with B: capped again
+    // B disagrees in a burst, and the recovery gives the edges from the marker to the flag
+    take_snapshot(earlier);
+    park_with_upset_counter(marker_edge);
+    wait_edge(marker_edge + GO_DELAY);
+    go(1);
+    take_stop("recovery from the counter word of B", stop);
+    take_snapshot(later);
+    check_recovery(2, earlier, later, 0, phase);
+    flag_offset = stop.fall - marker_edge;
+    $display("counter word of B: marker at bus edge %0d, go line %0d edges later, err and the stop at edge %0d, %0d edges after the marker",
+             marker_edge, GO_DELAY, stop.fall, flag_offset);
+    void'(scrub_state.copy(2, 1, repairs));
+    scrub_state.count_repairs(repairs[0] + repairs[1]);
+    scrub_state.restart_at_release(stop.restart - 1);
+    take_expected();
+    resume_after_burst();
+
+    // C from A, compared with B: capped again, with SCRUB_COUNT written at its cap edge, where the cap wins
     approach_scrub("the scrub of C", start);
-    check_scrub("scrub of C from A with a stuck bit in B", start, start, stop, scrub_state.cap());
+    if (cap_offset < 0) begin
+      check_fail("err did not rise in the scrub of A, so no SCRUB_COUNT write can be aimed at the cap of the scrub of C");
+      check_scrub("scrub of C from A with a stuck bit in B", start, start, stop, scrub_state.cap());
+    end
+    else begin
+      cap_edge_aimed = start + cap_offset;
+      count_write_edge = cap_edge_aimed;
+      write_at(cap_edge_aimed, REG_SCRUB_COUNT, 0);
+      check_scrub("scrub of C from A with SCRUB_COUNT written at its cap edge", start, start, stop, scrub_state.cap());
+      check_probed_edge("SCRUB_COUNT at the cap edge", cap_edge_aimed, probe_clear_edge, probe_cap_edge, "the cap");
+      cap_edge_aimed = -1;
+    end
     $display("three scrubs with a stuck bit in B: the longest took %0d cycles, limit %0d", scrub_resync_maximum,
              RESYNC_LIMIT);
+
+    // SCRUB_COUNT cleared at the edge at which B's disagreement raises the
+    // sequencer's hold. The host reads STATUS, acknowledges and reads it again
+    // while err stays high.
+    park_with_upset_counter(marker_edge);
+    flag_edge = marker_edge + flag_offset;
+    fork
+      begin
+        wait_edge(marker_edge + GO_DELAY);
+        go(1);
+      end
+    join_none
+    falls = err_falls.size();
+    rises = err_rises.size();
+    spi_read(REG_STATUS, status);
+    if (!status[STATUS_CAPPED] || status[2:0] != 0 || !status[STATUS_RUNNING] || err !== 1'b1)
+      check_fail($sformatf("STATUS %h, err %b before the acknowledgement, bit 13 and err expected with the replicas running",
+                           status, err));
+    write_at(flag_edge, REG_SCRUB_COUNT, 0);
+    spi_read(REG_STATUS, status);
+    reads = 2;
+    if (status[STATUS_CAPPED] || status[2:0] == 0 || status[STATUS_RUNNING] || status[5:4] != 2 || err !== 1'b1)
+      check_fail($sformatf("STATUS %h, err %b in the read after the acknowledgement, a recovery of B expected with err high",
+                           status, err));
+    else
+      $display("the STATUS read after the acknowledgement at edge %0d reports the recovery of B: STATUS %h, err high",
+               flag_edge, status);
+    while (err === 1'b1 && reads < 8) begin
+      spi_read(REG_STATUS, status);
+      reads++;
+    end
+    take_stop("recovery at the edge of a SCRUB_COUNT write", stop);
+    spi_read(REG_RESYNC_CYCLES, resync);
+    $display("host: %0d STATUS reads while err was high, the last %h; recovery stopped at edge %0d, restarted at edge %0d, RESYNC_CYCLES %0d",
+             reads, status, stop.fall, stop.restart, resync);
+    if (err !== 1'b0)
+      check_fail($sformatf("err still high after %0d STATUS reads", reads));
+    check_register(REG_STATUS, 32'h0000_2B37, 32'h0000_0A20, "STATUS once err fell after the recovery of B");
+    if (stop.fall != flag_edge)
+      check_fail($sformatf("B's disagreement stopped bus_clk_out at edge %0d, where the SCRUB_COUNT write was aimed at edge %0d",
+                           stop.fall, flag_edge));
+    if (err_rises.size() != rises || err_falls.size() != falls + 1)
+      check_fail($sformatf("err rose %0d and fell %0d times from the cap of the scrub of C to the release of the recovery, a single fall expected",
+                           err_rises.size() - rises, err_falls.size() - falls));
+    else if (edge_at(err_falls[$]) != stop.restart)
+      check_fail($sformatf("err fell at edge %0d, at the restart of bus_clk_out at edge %0d expected", edge_at(err_falls[$]),
+                           stop.restart));
+    if (resync != stop.restart - stop.fall + 3)
+      check_fail($sformatf("RESYNC_CYCLES %0d after a recovery from edge %0d to edge %0d", resync, stop.fall,
+                           stop.restart));
+    check_probed_edge("SCRUB_COUNT at the edge of a disagreement", flag_edge, probe_clear_edge, probe_hold_edge,
+                      "the sequencer's hold");
+    expected.mismatch[1]++;
+    expected.status[5:4] = 2;
+    void'(scrub_state.copy(2, 1, repairs));
+    scrub_state.count_repairs(repairs[0] + repairs[1]);
+    scrub_state.restart_at_release(stop.restart - 1);
+    scrub_state.scrub_count = 0;
+    scrub_state.capped = 0;
+    check_expected("after a recovery that took over err from STATUS bit 13");
+    check_counters("after a recovery that took over err from STATUS bit 13");
+    resume_after_burst();
+
     spi_write(REG_SCRUB_PERIOD, 0);
     end_paced_program();
     check_expected("end of the stuck bit run");
@@ -3473,6 +3683,7 @@ module rosefinch_tb;
     longint edge_number, release_edge, start, run_start;
     snapshot_t earlier;
     bit [31:0] status;
+    int falls;
     int repairs[2];
     int outvoted[$];
     board.wait_mode = 1;
@@ -3516,7 +3727,19 @@ module rosefinch_tb;
       check_fail($sformatf("err rose %0d times for one unrecoverable scrub", err_rises.size() - expected.err_count));
     check_register(REG_STATUS, 1 << STATUS_CAPPED, 1 << STATUS_CAPPED, "STATUS bit 13 after ERR_CLEAR");
     check_register(REG_STATUS, 32'h0000_0007, 7, "sequencer state after ERR_CLEAR");
-    spi_write(REG_SCRUB_COUNT, 0);
+
+    // err stays on STATUS bit 13 after ERR_CLEAR and falls at the SCRUB_COUNT write
+    falls = err_falls.size();
+    write_soon(REG_SCRUB_COUNT, 0, edge_number);
+    wait_edge(edge_number + 20);
+    if (err !== 1'b0 || err_falls.size() != falls + 1)
+      check_fail($sformatf("err is %b after a SCRUB_COUNT write accepted at edge %0d, and fell %0d times since ERR_CLEAR",
+                           err, edge_number, err_falls.size() - falls));
+    else if (edge_at(err_falls[$]) != edge_number)
+      check_fail($sformatf("err fell at edge %0d, at the edge %0d of the SCRUB_COUNT write expected",
+                           edge_at(err_falls[$]), edge_number));
+    else
+      $display("SCRUB_COUNT accepted at edge %0d in the halt: err fell at that edge", edge_number);
     scrub_state.capped = 0;
     check_counters("after SCRUB_COUNT was written");
 
