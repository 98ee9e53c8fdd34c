// GPIO_OUT, GPIO_OE, GPIO_IN and IRQ_IN registers.
module io_registers #(
  localparam STATE_BITS = 32
) (
  input                    clk,
  input                    rst_n,
  input                    test_mode,
  input                    shift,
  input  [STATE_BITS-1:0]  chain_next,
  output [STATE_BITS-1:0]  chain_state,
  input                    write_enable,
  input  [3:2]             address,
  input  [15:0]            write_data,
  input  [15:0]            gpio_in,
  input  [3:0]             irq_in,
  output reg [31:0]        read_data,
  output [15:0]            gpio_out,
  output [15:0]            gpio_oe
);

  reg [15:0] gpio_out_q;
  reg [15:0] gpio_oe_q;

  always @* begin
    case (address)
      2'd0:    read_data = {16'd0, gpio_out_q};
      2'd1:    read_data = {16'd0, gpio_oe_q};
      2'd2:    read_data = {16'd0, gpio_in};
      default: read_data = {28'd0, irq_in};
    endcase
  end

  // CLOCK GATES
  wire out_clk;
  wire enable_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (shift | (write_enable & (address == 2'd0))),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (shift | (write_enable & (address == 2'd1))),
    .test_enable (test_mode),
    .gated_clk   (enable_clk)
  );

  // GPIO_OUT
  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n)
      gpio_out_q <= 16'd0;
    else
      gpio_out_q <= shift ? chain_next[31:16] : write_data;
  end

  // GPIO_OE
  always @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n)
      gpio_oe_q <= 16'd0;
    else
      gpio_oe_q <= shift ? chain_next[15:0] : write_data;
  end

  assign chain_state = {gpio_out_q, gpio_oe_q};
  assign gpio_out    = gpio_out_q;
  assign gpio_oe     = gpio_oe_q;

endmodule
