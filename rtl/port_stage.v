// Port stage: every voted output is a flop reloaded at each bus edge.
module port_stage #(
  localparam STATE_BITS = 69
) (
  input                    clk,
  input                    rst_n,
  input                    shift,
  input  [STATE_BITS-1:0]  chain_next,
  output [STATE_BITS-1:0]  chain_state,
  input                    bus_idle,
  input                    next_ale,
  input                    next_oe_n,
  input                    next_we_n,
  input  [1:0]             next_cs_n,
  input  [15:0]            next_ad_out,
  input  [15:0]            next_ad_oe,
  input  [15:0]            next_gpio_out,
  input  [15:0]            next_gpio_oe,
  output [15:0]            bus_ad_out,
  output [15:0]            bus_ad_oe,
  output                   bus_ale,
  output                   bus_oe_n,
  output                   bus_we_n,
  output [1:0]             bus_cs_n,
  output [15:0]            gpio_out,
  output [15:0]            gpio_oe
);

  reg [15:0] ad_out_q;
  reg [15:0] ad_oe_q;
  reg        ale_q;
  reg        oe_n_q;
  reg        we_n_q;
  reg [1:0]  cs_n_q;
  reg [15:0] gpio_out_q;
  reg [15:0] gpio_oe_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ad_out_q   <= 16'd0;
      ad_oe_q    <= 16'd0;
      ale_q      <= 1'b0;
      oe_n_q     <= 1'b1;
      we_n_q     <= 1'b1;
      cs_n_q     <= 2'b11;
      gpio_out_q <= 16'd0;
      gpio_oe_q  <= 16'd0;
    end else if (shift) begin
      {ad_out_q, ad_oe_q, ale_q, oe_n_q, we_n_q, cs_n_q, gpio_out_q, gpio_oe_q} <= chain_next;
    end else begin
      ad_out_q   <= bus_idle ? 16'd0   : next_ad_out;
      ad_oe_q    <= bus_idle ? 16'd0   : next_ad_oe;
      ale_q      <= bus_idle ? 1'b0    : next_ale;
      oe_n_q     <= bus_idle ? 1'b1    : next_oe_n;
      we_n_q     <= bus_idle ? 1'b1    : next_we_n;
      cs_n_q     <= bus_idle ? 2'b11   : next_cs_n;
      gpio_out_q <= next_gpio_out;
      gpio_oe_q  <= next_gpio_oe;
    end
  end

  assign chain_state = {ad_out_q, ad_oe_q, ale_q, oe_n_q, we_n_q, cs_n_q, gpio_out_q, gpio_oe_q};
  assign bus_ad_out  = ad_out_q;
  assign bus_ad_oe   = ad_oe_q;
  assign bus_ale     = ale_q;
  assign bus_oe_n    = oe_n_q;
  assign bus_we_n    = we_n_q;
  assign bus_cs_n    = cs_n_q;
  assign gpio_out    = gpio_out_q;
  assign gpio_oe     = gpio_oe_q;

endmodule
