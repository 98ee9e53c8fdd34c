// Capture registers that sample the bus, GPIO and interrupt inputs at every bus edge.
module capture_registers #(
  localparam STATE_BITS = 37
) (
  input                    clk,
  input                    rst_n,
  input                    shift,
  input  [STATE_BITS-1:0]  chain_next,
  output [STATE_BITS-1:0]  chain_state,
  input  [15:0]            bus_ad_in,
  input                    bus_wait_n,
  input  [15:0]            gpio_in,
  input  [3:0]             irq_in,
  output [15:0]            bus_ad_sample,
  output                   bus_wait_n_sample,
  output [15:0]            gpio_sample,
  output [3:0]             irq_sample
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
    end else begin
      bus_ad_q     <= bus_ad_in;
      bus_wait_n_q <= bus_wait_n;
      gpio_q       <= gpio_in;
      irq_q        <= irq_in;
    end
  end

  assign chain_state       = {bus_ad_q, bus_wait_n_q, gpio_q, irq_q};
  assign bus_ad_sample     = bus_ad_q;
  assign bus_wait_n_sample = bus_wait_n_q;
  assign gpio_sample       = gpio_q;
  assign irq_sample        = irq_q;

endmodule
