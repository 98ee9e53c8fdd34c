// Reports a kit clock gate whose enable or test enable is unknown at a rising clock edge of the four-state run.
module gate_enable_monitor (
  input CLK,
  input GATE,
  input SCE
);

  bit reported = 1'b0;

  initial
    four_state_tb.gates_watched = four_state_tb.gates_watched + 1;

  always @(posedge CLK) begin
    if (four_state_tb.checking && !reported && (^{GATE, SCE} === 1'bx)) begin
      reported = 1'b1;
      four_state_tb.failures = four_state_tb.failures + 1;
      $display("FAIL clock gate %m enable is %b, test enable %b, %0s at %0.1f ns", GATE, SCE, four_state_tb.phase,
               $realtime);
    end
  end

endmodule

// Every instance of the kit's gating cell, in the RTL's wrappers and in a netlist alike
bind sg13g2_slgcp_1 gate_enable_monitor u_enable_monitor (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE)
);
