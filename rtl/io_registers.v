// GPIO_OUT, GPIO_OE, GPIO_IN and IRQ_IN registers.
module io_registers #(
  localparam STATE_BITS = 32
) (
  input                    clk,
  input                    rst_n,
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

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gpio_out_q <= 16'd0;
      gpio_oe_q  <= 16'd0;
    end else if (shift) begin
      {gpio_out_q, gpio_oe_q} <= chain_next;
    end else if (write_enable) begin
      if (address == 2'd0)
        gpio_out_q <= write_data;
      if (address == 2'd1)
        gpio_oe_q <= write_data;
    end
  end

  assign chain_state = {gpio_out_q, gpio_oe_q};
  assign gpio_out    = gpio_out_q;
  assign gpio_oe     = gpio_oe_q;

endmodule
