// External bus state machine; it advances on bus edges and gives the port stage its next outputs.
module bus_interface #(
  localparam STATE_BITS = 20
) (
  input                    clk,
  input                    rst_n,
  input                    test_mode,
  input                    shift,
  input  [STATE_BITS-1:0]  chain_next,
  output [STATE_BITS-1:0]  chain_state,
  input                    bus_phase,
  // access from the memory stage
  input                    request,
  input                    write,
  input                    select,
  input  [31:2]            address,
  input  [31:0]            write_data,
  output                   done,
  output [31:0]            read_data,
  // capture copies
  input                    wait_n,
  input  [15:0]            ad_in,
  // next port stage outputs
  output reg               next_ale,
  output reg               next_oe_n,
  output reg               next_we_n,
  output reg [1:0]         next_cs_n,
  output reg [15:0]        next_ad_out,
  output reg [15:0]        next_ad_oe
);

  localparam [2:0] IDLE         = 3'd0;
  localparam [2:0] ADDRESS_HIGH = 3'd1;
  localparam [2:0] ADDRESS_LOW  = 3'd2;
  localparam [2:0] DATA_LOW     = 3'd3;
  localparam [2:0] DATA_HIGH    = 3'd4;
  localparam [2:0] FINISH       = 3'd5;

  reg [2:0]  state_q;
  reg        low_pending_q;   // low half of read data arrives at the next bus edge
  reg [15:0] data_low_q;

  // NEXT STATE
  // The copies hold the samples of the bus edge that started the current bus cycle, so a low wait_n
  // repeats the data phase that this cycle belongs to.
  reg [2:0] state_next;

  always @* begin
    case (state_q)
      IDLE:         state_next = request ? ADDRESS_HIGH : IDLE;
      ADDRESS_HIGH: state_next = ADDRESS_LOW;
      ADDRESS_LOW:  state_next = DATA_LOW;
      DATA_LOW:     state_next = wait_n ? DATA_HIGH : DATA_LOW;
      DATA_HIGH:    state_next = !wait_n ? DATA_HIGH : (write ? IDLE : FINISH);
      default:      state_next = IDLE;
    endcase
  end

  assign done      = bus_phase && (((state_q == DATA_HIGH) && write && wait_n) || (state_q == FINISH));
  assign read_data = {ad_in, data_low_q};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      low_pending_q <= 1'b0;
    end else if (shift) begin
      {state_q, low_pending_q} <= chain_next[STATE_BITS-1:16];
    end else if (bus_phase) begin
      state_q       <= state_next;
      low_pending_q <= (state_q == DATA_LOW) && wait_n;
    end
  end

  // LOW HALF OF READ DATA
  wire data_low_clk;

  clock_gate u_data_low_gate (
    .clk         (clk),
    .enable      (shift | (bus_phase & low_pending_q)),
    .test_enable (test_mode),
    .gated_clk   (data_low_clk)
  );

  always @(posedge data_low_clk or negedge rst_n) begin
    if (!rst_n)
      data_low_q <= 16'd0;
    else
      data_low_q <= shift ? chain_next[15:0] : ad_in;
  end

  assign chain_state = {state_q, low_pending_q, data_low_q};

  // PORT OUTPUTS
  wire active = (state_next != IDLE) && (state_next != FINISH);

  always @* begin
    next_ale    = (state_next == ADDRESS_HIGH) || (state_next == ADDRESS_LOW);
    next_oe_n   = !(!write && ((state_next == DATA_LOW) || (state_next == DATA_HIGH)));
    next_we_n   = !(write && ((state_next == DATA_LOW) || (state_next == DATA_HIGH)));
    next_cs_n   = active ? (select ? 2'b01 : 2'b10) : 2'b11;
    next_ad_oe  = (next_ale || !next_we_n) ? 16'hFFFF : 16'h0000;
    case (state_next)
      ADDRESS_HIGH: next_ad_out = address[31:16];
      ADDRESS_LOW:  next_ad_out = {address[15:2], 2'b00};
      DATA_LOW:     next_ad_out = write ? write_data[15:0] : 16'h0000;
      DATA_HIGH:    next_ad_out = write ? write_data[31:16] : 16'h0000;
      default:      next_ad_out = 16'h0000;
    endcase
  end

endmodule
