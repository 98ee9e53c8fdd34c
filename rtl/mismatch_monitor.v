// Voter flag registers and the per-replica disagreement event counters.

module mismatch_monitor (
  input  wire        clk,
  input  wire        bus_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire [2:0]  outvoted,
  input  wire        watch,
  input  wire [2:0]  count_clear,
  output wire [2:0]  flag,
  output wire [15:0] count_a,
  output wire [15:0] count_b,
  output wire [15:0] count_c,
  input  wire        scan_shift,
  input  wire        scan_in,
  output wire        scan_out
);

  localparam WIDTH = 3;

  reg  [2:0]  flag_q;
  wire [2:0]  live_q;
  reg  [15:0] count_a_q;
  reg  [15:0] count_b_q;
  reg  [15:0] count_c_q;

  // EVENTS
  // A disagreement counts once, when it starts while the flags are watched.
  wire [2:0] live_d = flag_q & {3{watch}};
  wire [2:0] event_start = live_d & ~live_q;

  // COUNTERS
  // Counters saturate at all ones. Each counter loads only on a clear or a counted event, and its clock gate holds
  // it otherwise.
  wire [2:0] count_step = event_start & {~&count_c_q, ~&count_b_q, ~&count_a_q};

  wire [15:0] count_a_d = count_clear[0] ? 16'd0 : count_a_q + 16'd1;
  wire [15:0] count_b_d = count_clear[1] ? 16'd0 : count_b_q + 16'd1;
  wire [15:0] count_c_d = count_clear[2] ? 16'd0 : count_c_q + 16'd1;

  // COUNTER CLOCK GATES
  wire [2:0] count_enable = {3{scan_shift}} | count_clear | count_step;
  wire       count_a_clock;
  wire       count_b_clock;
  wire       count_c_clock;

  clock_gate u_count_a_gate (
    .clk        (clk),
    .enable     (count_enable[0]),
    .test_enable(test_mode),
    .gated_clk  (count_a_clock)
  );

  clock_gate u_count_b_gate (
    .clk        (clk),
    .enable     (count_enable[1]),
    .test_enable(test_mode),
    .gated_clk  (count_b_clock)
  );

  clock_gate u_count_c_gate (
    .clk        (clk),
    .enable     (count_enable[2]),
    .test_enable(test_mode),
    .gated_clk  (count_c_clock)
  );

  // FLAG REGISTERS
  // The voted outputs change only at bus edges, so the flags are taken on bus_clk. Clocked on clk, the path from a
  // replica's port stage through the voters and the OR tree would have half a bus cycle.
  always @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n)
      flag_q <= 3'b000;
    else if (scan_shift)
      flag_q <= {flag_q[1:0], scan_in};
    else
      flag_q <= outvoted;
  end

  // STATE AND CHAIN
  // The chain runs from the flags through counter C, counter B, counter A and the live bits.
  wire [WIDTH-1:0] state_d = live_d;
  reg  [WIDTH-1:0] state_q;

  always @(posedge count_c_clock or negedge rst_n) begin
    if (!rst_n)
      count_c_q <= 16'd0;
    else if (scan_shift)
      count_c_q <= {count_c_q[14:0], flag_q[2]};
    else
      count_c_q <= count_c_d;
  end

  always @(posedge count_b_clock or negedge rst_n) begin
    if (!rst_n)
      count_b_q <= 16'd0;
    else if (scan_shift)
      count_b_q <= {count_b_q[14:0], count_c_q[15]};
    else
      count_b_q <= count_b_d;
  end

  always @(posedge count_a_clock or negedge rst_n) begin
    if (!rst_n)
      count_a_q <= 16'd0;
    else if (scan_shift)
      count_a_q <= {count_a_q[14:0], count_b_q[15]};
    else
      count_a_q <= count_a_d;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state_q <= {WIDTH{1'b0}};
    else if (scan_shift)
      state_q <= {state_q[WIDTH-2:0], count_a_q[15]};
    else
      state_q <= state_d;
  end

  assign live_q = state_q;
  assign scan_out = state_q[WIDTH-1];

  assign flag = flag_q;
  assign count_a = count_a_q;
  assign count_b = count_b_q;
  assign count_c = count_c_q;

endmodule
