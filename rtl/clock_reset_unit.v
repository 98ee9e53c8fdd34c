// Chip reset synchronizer, bus clock gate and forwarded bus clock.

module clock_reset_unit (
  input  wire clk,
  input  wire rst_n_pad,
  input  wire test_mode,
  input  wire forward_enable,
  output wire rst_n_core,
  output wire bus_tick,
  output wire bus_clk,
  output wire bus_clk_out,
  input  wire scan_shift,
  input  wire scan_in,
  output wire scan_out
);

  wire reset_sync_q;
  reg  bus_tick_q;
  reg  bus_clk_out_q;

  // RESET SYNCHRONIZER
  reset_sync_cell u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n_pad),
    .d         (1'b1),
    .q         (reset_sync_q),
    .scan_shift(scan_shift),
    .scan_in   (scan_in)
  );

  // The pin acts directly in test mode so that the tester controls reset
  reset_mux u_reset_mux (
    .synchronized_rst_n(reset_sync_q),
    .pad_rst_n         (rst_n_pad),
    .select_pad        (test_mode),
    .rst_n             (rst_n_core)
  );

  // BUS TICK
  // High in every cycle that ends on a bus clock edge.
  always @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core)
      bus_tick_q <= 1'b0;
    else if (scan_shift)
      bus_tick_q <= reset_sync_q;
    else
      bus_tick_q <= ~bus_tick_q;
  end

  assign bus_tick = bus_tick_q;

  // BUS CLOCK GATE
  clock_gate u_bus_clk_gate (
    .clk        (clk),
    .enable     (bus_tick_q),
    .test_enable(test_mode),
    .gated_clk  (bus_clk)
  );

  // FORWARDED CLOCK
  // Rises on the bus clock edge and falls one clk cycle later.
  always @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core)
      bus_clk_out_q <= 1'b0;
    else if (scan_shift)
      bus_clk_out_q <= bus_tick_q;
    else
      bus_clk_out_q <= bus_tick_q & forward_enable;
  end

  assign bus_clk_out = bus_clk_out_q;
  assign scan_out = bus_clk_out_q;

endmodule
