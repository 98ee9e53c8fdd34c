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
