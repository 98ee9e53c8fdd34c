`timescale 1ns/1ps

module march_stuck_bit;

  // Bit 5 of replica B's data SRAM output reads 0, as a stuck bit of its model. The routed netlist keeps the macro
  // under the escaped name of its RTL path.
  initial begin
`ifdef STUCK_BIT_NETLIST
    force rosefinch_tb.dut.u_replica_b.\u_dsram.u_macro .A_DOUT[5] = 1'b0;
`else
    force rosefinch_tb.dut.u_replica_b.u_dsram.u_macro.A_DOUT[5] = 1'b0;
`endif
    $display("model fault: replica B data SRAM (macro 3) output bit 5 stuck at 0");
  end

endmodule

bind rosefinch_tb march_stuck_bit stuck_bit ();

`ifndef STUCK_BIT_NETLIST

// The scrub_stuck_bit run aims SCRUB_COUNT writes at the cap edge and at the edge at which a disagreement raises the
// sequencer's hold on err. This probe hands the bench the edges at which those really took effect, read from the
// chip's RTL nets in the cycle after each edge, so that a write that misses its edge fails the run. The hold is the
// sequencer's own flop, since the err register also follows STATUS bit 13. The netlists name these nets otherwise,
// so their runs go without it.
module scrub_edge_probe;

  bit clear_before;
  bit stop_before;
  bit hold_before;

  initial rosefinch_tb.probe_present = 1;

  always @(negedge rosefinch_tb.clk) begin
    longint edge_number;
    edge_number = longint'($floor($realtime / rosefinch_tb.period)) - 1;
    if (clear_before)
      rosefinch_tb.probe_clear_edge = edge_number;
    if (rosefinch_tb.dut.copy_stop === 1'b1 && !stop_before)
      rosefinch_tb.probe_cap_edge = edge_number;
    if (rosefinch_tb.dut.u_recovery_sequencer.err_q === 1'b1 && !hold_before)
      rosefinch_tb.probe_hold_edge = edge_number;
    clear_before = rosefinch_tb.dut.scrub_count_clear === 1'b1;
    stop_before = rosefinch_tb.dut.copy_stop === 1'b1;
    hold_before = rosefinch_tb.dut.u_recovery_sequencer.err_q === 1'b1;
  end

endmodule

bind rosefinch_tb scrub_edge_probe edge_probe ();

`endif
