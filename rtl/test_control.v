// Scan chain routing, rotation feed and the test-mode muxes ahead of the GPIO voters.

module test_control (
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [5:0]  scan_pins,          // gpio[5:0] pad inputs

  // Replica chains
  input  wire [3:0]  scan_out_a,
  input  wire [3:0]  scan_out_b,
  input  wire [3:0]  scan_out_c,
  input  wire [3:0]  rot_out_a,
  input  wire [3:0]  rot_out_b,
  input  wire [3:0]  rot_out_c,
  input  wire [3:0]  inject_a,
  input  wire [3:0]  inject_b,
  input  wire [3:0]  inject_c,
  output wire [3:0]  scan_in_a,
  output wire [3:0]  scan_in_b,
  output wire [3:0]  scan_in_c,
  output wire        replica_scan_en,

  // Shared logic chains 4 and 5
  output wire        shared_shift,
  output wire [1:0]  shared_scan_in,
  input  wire [1:0]  shared_scan_out,

  // GPIO towards the voters
  input  wire [15:0] gpio_out_a,
  input  wire [15:0] gpio_out_b,
  input  wire [15:0] gpio_out_c,
  input  wire [15:0] gpio_oe_a,
  input  wire [15:0] gpio_oe_b,
  input  wire [15:0] gpio_oe_c,
  output wire [15:0] vote_out_a,
  output wire [15:0] vote_out_b,
  output wire [15:0] vote_out_c,
  output wire [15:0] vote_oe_a,
  output wire [15:0] vote_oe_b,
  output wire [15:0] vote_oe_c
);

  // SHIFT ENABLES
  assign replica_scan_en = test_mode & scan_en;
  assign shared_shift    = test_mode & scan_en;

  // ROTATION FEED
  // One majority per replica, so that a single upset gate reaches one replica only.
  wire [3:0] feed_a;
  wire [3:0] feed_b;
  wire [3:0] feed_c;

  rotation_vote u_feed_a (.rot_a(rot_out_a), .rot_b(rot_out_b), .rot_c(rot_out_c), .invert(inject_a), .feed(feed_a));
  rotation_vote u_feed_b (.rot_a(rot_out_a), .rot_b(rot_out_b), .rot_c(rot_out_c), .invert(inject_b), .feed(feed_b));
  rotation_vote u_feed_c (.rot_a(rot_out_a), .rot_b(rot_out_b), .rot_c(rot_out_c), .invert(inject_c), .feed(feed_c));

  // MANUFACTURING CHAINS 0 TO 3
  // Chain k runs through A, B and C in that order.
  assign scan_in_a = test_mode ? scan_pins[3:0] : feed_a;
  assign scan_in_b = test_mode ? scan_out_a     : feed_b;
  assign scan_in_c = test_mode ? scan_out_b     : feed_c;

  assign shared_scan_in = scan_pins[5:4];

  // SCAN OUTPUT MUXES
  // gpio[11:6] carry the six chain ends and gpio[5:0] are inputs in test mode.
  wire [5:0] chain_ends = {shared_scan_out, scan_out_c};

  assign vote_out_a = test_mode ? {gpio_out_a[15:12], chain_ends, gpio_out_a[5:0]} : gpio_out_a;
  assign vote_out_b = test_mode ? {gpio_out_b[15:12], chain_ends, gpio_out_b[5:0]} : gpio_out_b;
  assign vote_out_c = test_mode ? {gpio_out_c[15:12], chain_ends, gpio_out_c[5:0]} : gpio_out_c;

  assign vote_oe_a = test_mode ? {gpio_oe_a[15:12], 6'b111111, 6'b000000} : gpio_oe_a;
  assign vote_oe_b = test_mode ? {gpio_oe_b[15:12], 6'b111111, 6'b000000} : gpio_oe_b;
  assign vote_oe_c = test_mode ? {gpio_oe_c[15:12], 6'b111111, 6'b000000} : gpio_oe_c;

endmodule
