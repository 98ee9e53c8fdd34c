// Core copies of the capture registers, loaded at the clk edge between two bus edges.
module capture_copies #(
  localparam STATE_BITS = 37
) (
  input                    clk,
  input                    rst_n,
  input                    test_mode,
  input                    shift,
  input  [STATE_BITS-1:0]  chain_next,
  output [STATE_BITS-1:0]  chain_state,
  input                    bus_phase,
  input  [15:0]            bus_ad_sample,
  input                    bus_wait_n_sample,
  input  [15:0]            gpio_sample,
  input  [3:0]             irq_sample,
  output [15:0]            bus_ad,
  output                   bus_wait_n,
  output [15:0]            gpio,
  output [3:0]             irq
);

  reg [15:0] bus_ad_q;
  reg        bus_wait_n_q;
  reg [15:0] gpio_q;
  reg [3:0]  irq_q;

  // The copies load only at mid edges and in a shift.
  wire copy_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift | ~bus_phase),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ad_q     <= 16'd0;
      bus_wait_n_q <= 1'b1;
      gpio_q       <= 16'd0;
      irq_q        <= 4'd0;
    end else begin
      // The select is written as an operator, not an if, so that an unknown shift before reset leaves the copies
      // unknown in simulation. An if would load the samples and hide unknown state from the four-state run.
      {bus_ad_q, bus_wait_n_q, gpio_q, irq_q} <= shift ? chain_next :
                                                 {bus_ad_sample, bus_wait_n_sample, gpio_sample, irq_sample};
    end
  end

  assign chain_state = {bus_ad_q, bus_wait_n_q, gpio_q, irq_q};
  assign bus_ad      = bus_ad_q;
  assign bus_wait_n  = bus_wait_n_q;
  assign gpio        = gpio_q;
  assign irq         = irq_q;

endmodule
