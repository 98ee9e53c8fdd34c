// Measures the replica's scan chains: rotated segment and whole chain length.
`timescale 1ns/1ps
module chain_check_tb;

`include "chain_length.vh"

  localparam LIMIT = 4 * ROTATE_LENGTH + 1000;

  reg         clk = 1'b0;
  reg         bus_clk_enable = 1'b0;
  reg         rst_n = 1'b0;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [3:0]  scan_in = 4'b0;
  reg         rotate = 1'b0;
  wire [3:0]  scan_out;
  wire [3:0]  rot_out;
  wire        bus_clk = clk & bus_clk_enable;

  integer     failures = 0;
  integer     chain;
  integer     cycle;
  integer     rotated_length [0:3];
  integer     chain_length [0:3];

  always #5 clk = ~clk;

  replica dut (
    .clk         (clk),
    .bus_clk     (bus_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .rot_out     (rot_out),
    .run         (1'b0),
    .rotate      (rotate),
    .replay      (1'b0),
    .bus_phase   (1'b0),
    .bus_idle    (1'b0),
    .bus_ad_out  (),
    .bus_ad_oe   (),
    .bus_ale     (),
    .bus_oe_n    (),
    .bus_we_n    (),
    .bus_cs_n    (),
    .bus_ad_in   (16'h0000),
    .bus_wait_n  (1'b1),
    .gpio_out    (),
    .gpio_oe     (),
    .gpio_in     (16'h0000),
    .irq_in      (4'h0),
    .bist_clk_en (1'b0),
    .bist_i_en   (1'b0),
    .bist_i_men  (1'b0),
    .bist_i_wen  (1'b0),
    .bist_i_ren  (1'b0),
    .bist_i_addr (10'h000),
    .bist_i_din  (32'h0),
    .bist_i_dout (),
    .bist_d_en   (1'b0),
    .bist_d_men  (1'b0),
    .bist_d_wen  (1'b0),
    .bist_d_ren  (1'b0),
    .bist_d_addr (9'h000),
    .bist_d_din  (32'h0),
    .bist_d_dout ()
  );

  // Inputs change on the falling edge, away from the gated clocks' rising edges.
  task automatic flush(input integer cycles);
    integer count;
    begin
      scan_in = 4'b0;
      for (count = 0; count < cycles; count = count + 1)
        @(negedge clk);
    end
  endtask

  // A single one enters every chain together; each tap is watched for it.
  task automatic measure(input is_rotation, output integer length0, output integer length1,
                         output integer length2, output integer length3);
    integer found [0:3];
    reg [3:0] tap;
    begin
      for (chain = 0; chain < 4; chain = chain + 1)
        found[chain] = -1;
      @(negedge clk);
      scan_in = 4'b1111;
      @(negedge clk);
      scan_in = 4'b0000;
      for (cycle = 1; cycle <= LIMIT; cycle = cycle + 1) begin
        tap = is_rotation ? rot_out : scan_out;
        for (chain = 0; chain < 4; chain = chain + 1)
          if (tap[chain] === 1'b1 && found[chain] < 0)
            found[chain] = cycle;
        @(negedge clk);
      end
      length0 = found[0];
      length1 = found[1];
      length2 = found[2];
      length3 = found[3];
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // ROTATED SEGMENTS
    // Only the core gate is open, as in a resync rotation, so a segment flop on
    // any other gate stops the marker.
    rotate = 1'b1;
    flush(LIMIT);
    measure(1'b1, rotated_length[0], rotated_length[1], rotated_length[2], rotated_length[3]);
    rotate = 1'b0;

    // WHOLE CHAINS
    test_mode = 1'b1;
    bus_clk_enable = 1'b1;
    scan_en = 1'b1;
    flush(LIMIT);
    measure(1'b0, chain_length[0], chain_length[1], chain_length[2], chain_length[3]);

    for (chain = 0; chain < 4; chain = chain + 1) begin
      $display("CHAIN %0d rotated %0d total %0d", chain, rotated_length[chain], chain_length[chain]);
      if (rotated_length[chain] != ROTATE_LENGTH) begin
        $display("FAIL chain %0d rotated segment is %0d flops, expected %0d", chain, rotated_length[chain], ROTATE_LENGTH);
        failures = failures + 1;
      end
      if (chain_length[chain] <= ROTATE_LENGTH) begin
        $display("FAIL chain %0d does not reach scan_out after its rotated segment", chain);
        failures = failures + 1;
      end
    end

    if (failures == 0)
      $display("CHAIN CHECK PASS");
    else
      $error("CHAIN CHECK FAIL: %0d problems", failures);
    $finish;
  end

endmodule
