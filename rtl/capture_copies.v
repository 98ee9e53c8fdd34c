// Core copies of the capture registers, loaded at the clk edge between two bus edges.
module capture_copies #(
  localparam STATE_BITS = 37
) (
  input                    clk,
  input                    rst_n,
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

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ad_q     <= 16'd0;
      bus_wait_n_q <= 1'b1;
      gpio_q       <= 16'd0;
      irq_q        <= 4'd0;
    end else if (shift) begin
      {bus_ad_q, bus_wait_n_q, gpio_q, irq_q} <= chain_next;
    end else if (!bus_phase) begin
      bus_ad_q     <= bus_ad_sample;
      bus_wait_n_q <= bus_wait_n_sample;
      gpio_q       <= gpio_sample;
      irq_q        <= irq_sample;
    end
  end

  assign chain_state = {bus_ad_q, bus_wait_n_q, gpio_q, irq_q};
  assign bus_ad      = bus_ad_q;
  assign bus_wait_n  = bus_wait_n_q;
  assign gpio        = gpio_q;
  assign irq         = irq_q;

endmodule
