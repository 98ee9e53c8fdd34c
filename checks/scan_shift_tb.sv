// Shifts the six manufacturing chains of the chip through its pins and compares the three replicas' bit order.
`timescale 1ns/1ps
module scan_shift_tb;

`include "chain_length.vh"

  localparam SHIFT_CYCLES = 4096;
  localparam WINDOW       = 64;          // pattern bits that mark a chain's end
  localparam PROGRAM_SIZE = 19;

  localparam [6:0] REG_ID        = 7'h00;
  localparam [6:0] REG_CONFIG    = 7'h01;
  localparam [6:0] REG_STATUS    = 7'h02;
  localparam [6:0] REG_LOAD_ADDR = 7'h10;
  localparam [6:0] REG_LOAD_DATA = 7'h11;

  // PINS
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         spi_sck = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg         bus_wait_n = 1'b1;
  reg  [3:0]  irq = 4'h0;
  reg  [5:0]  scan_pins = 6'b0;
  wire [15:0] bus_ad;
  wire [15:0] gpio;
  wire        bus_ale;
  wire        bus_oe_n;
  wire        bus_we_n;
  wire [1:0]  bus_cs_n;
  wire        bus_clk_out;
  wire        spi_miso;
  wire        err;

  // Undriven pins settle low, as on a board with pull-downs.
  assign (weak0, weak1) bus_ad = 16'h0000;
  assign (weak0, weak1) gpio   = 16'h0000;
  assign gpio[5:0] = scan_pins;

  rosefinch dut (
    .bus_ad      (bus_ad),
    .bus_ale     (bus_ale),
    .bus_oe_n    (bus_oe_n),
    .bus_we_n    (bus_we_n),
    .bus_wait_n  (bus_wait_n),
    .bus_cs_n    (bus_cs_n),
    .bus_clk_out (bus_clk_out),
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .gpio        (gpio),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .err         (err)
  );

  // CLOCK
  // A cleared enable lets the current period finish, so the clock always stops low.
  real half_period = 5.0;
  reg  clock_enable = 1'b1;

  always begin
    if (clock_enable) begin
      clk = 1'b1;
      #(half_period);
      clk = 1'b0;
      #(half_period);
    end else begin
      @(clock_enable);
    end
  end

  // WATCHDOG
  initial begin
    #2_000_000;
    $fatal(1, "SCAN SHIFT FAIL: time-out");
  end

  // PROGRAM
  // A loop that scrambles x3 with shifts and XORs, stores it into the data SRAM, loads it back and writes a sum
  // to GPIO_OUT, so that pipeline, register file, data SRAM and port stage all hold varied values.
  reg [31:0] program_words [0:PROGRAM_SIZE-1];

  initial begin
    program_words[0]  = 32'h000100b7;    // lui   x1, 0x10
    program_words[1]  = 32'h00020137;    // lui   x2, 0x20
    program_words[2]  = 32'h3c5aa1b7;    // lui   x3, 0x3c5aa
    program_words[3]  = 32'he1718193;    // addi  x3, x3, -489
    program_words[4]  = 32'h00000213;    // addi  x4, x0, 0
    program_words[5]  = 32'h00120213;    // loop: addi x4, x4, 1
    program_words[6]  = 32'h00d19293;    // slli  x5, x3, 13
    program_words[7]  = 32'h0051c1b3;    // xor   x3, x3, x5
    program_words[8]  = 32'h0111d293;    // srli  x5, x3, 17
    program_words[9]  = 32'h0051c1b3;    // xor   x3, x3, x5
    program_words[10] = 32'h00519293;    // slli  x5, x3, 5
    program_words[11] = 32'h0051c1b3;    // xor   x3, x3, x5
    program_words[12] = 32'h1fc27313;    // andi  x6, x4, 0x1fc
    program_words[13] = 32'h006083b3;    // add   x7, x1, x6
    program_words[14] = 32'h0033a023;    // sw    x3, 0(x7)
    program_words[15] = 32'h0003a403;    // lw    x8, 0(x7)
    program_words[16] = 32'h004404b3;    // add   x9, x8, x4
    program_words[17] = 32'h00912023;    // sw    x9, 0(x2)
    program_words[18] = 32'hfcdff06f;    // jal   x0, loop
  end

  // SPI MASTER
  // Mode 0 at 10 MHz. MISO is sampled just before the rising edges 17 to 48.
  task automatic spi_frame(input [7:0] command, input [31:0] write_data, output [31:0] read_data);
    reg [47:0] frame_bits;
    integer    edge_number;
    begin
      frame_bits = {command, 8'h00, write_data};
      read_data = 32'h0;
      spi_cs_n = 1'b0;
      spi_mosi = frame_bits[47];
      #50;
      for (edge_number = 1; edge_number <= 48; edge_number = edge_number + 1) begin
        if (edge_number >= 17)
          read_data[48 - edge_number] = spi_miso;
        spi_sck = 1'b1;
        #50;
        spi_sck = 1'b0;
        if (edge_number < 48)
          spi_mosi = frame_bits[47 - edge_number];
        #50;
      end
      spi_cs_n = 1'b1;
      #150;
    end
  endtask

  task automatic spi_read(input [6:0] register, output [31:0] value);
    spi_frame({1'b0, register}, 32'h0, value);
  endtask

  task automatic spi_write(input [6:0] register, input [31:0] value);
    reg [31:0] ignored;
    spi_frame({1'b1, register}, value, ignored);
  endtask

  // SHIFT RECORD
  reg  [5:0]  shift_in  [0:SHIFT_CYCLES-1];
  reg  [5:0]  shift_out [0:SHIFT_CYCLES-1];
  integer     expected_length [0:3];
  integer     measured_length [0:5];
  integer     failures = 0;

  task automatic problem(input string text);
    begin
      $display("FAIL %0s", text);
      failures = failures + 1;
    end
  endtask

  // First cycle d at which the chain's output repeats the pattern that entered at cycle 0.
  task automatic find_length(input integer chain, output integer length);
    integer offset;
    integer index;
    integer matched;
    begin
      length = -1;
      for (offset = 1; offset + WINDOW <= SHIFT_CYCLES && length < 0; offset = offset + 1) begin
        matched = 1;
        for (index = 0; index < WINDOW && matched; index = index + 1)
          if (shift_out[offset + index][chain] !== shift_in[index][chain])
            matched = 0;
        if (matched)
          length = offset;
      end
    end
  endtask

  integer    chain;
  integer    cycle;
  integer    position;
  integer    replica_length;
  integer    tail_length;
  integer    unknown_bits;
  integer    pattern_errors;
  integer    differ_ab;
  integer    differ_cb;
  integer    ones_segment;
  integer    ones_tail;
  reg [15:0] lfsr [0:5];
  reg [31:0] value;
  reg        bit_a;
  reg        bit_b;
  reg        bit_c;

  initial begin
    // EXPECTED LENGTHS
    // The replica's own chain lengths come from the chain check of the same RTL or netlist.
    for (chain = 0; chain < 4; chain = chain + 1)
      expected_length[chain] = -1;
    void'($value$plusargs("replica_chain_0=%d", expected_length[0]));
    void'($value$plusargs("replica_chain_1=%d", expected_length[1]));
    void'($value$plusargs("replica_chain_2=%d", expected_length[2]));
    void'($value$plusargs("replica_chain_3=%d", expected_length[3]));
    for (chain = 0; chain < 4; chain = chain + 1)
      if (expected_length[chain] <= ROTATE_LENGTH)
        $fatal(1, "SCAN SHIFT FAIL: no replica chain length given for chain %0d (+replica_chain_%0d=N)", chain, chain);

    // RESET AND PROGRAM LOAD
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    #200;

    spi_read(REG_ID, value);
    if (value !== 32'h52465431)
      $fatal(1, "SCAN SHIFT FAIL: ID reads %h over SPI", value);

    value = 32'h0;
    for (cycle = 0; cycle < 40 && value[9] !== 1'b1; cycle = cycle + 1)
      spi_read(REG_STATUS, value);
    if (value[9] !== 1'b1)
      $fatal(1, "SCAN SHIFT FAIL: STATUS.ready not set after reset (STATUS %h)", value);

    spi_write(REG_LOAD_ADDR, 32'h0);
    for (cycle = 0; cycle < PROGRAM_SIZE; cycle = cycle + 1)
      spi_write(REG_LOAD_DATA, program_words[cycle]);
    spi_write(REG_CONFIG, 32'h1);

    // FUNCTIONAL RUN
    #3000;
    spi_read(REG_STATUS, value);
    $display("STATUS %h after the program started", value);
    if (value[11] !== 1'b1 || value[12] !== 1'b0)
      $fatal(1, "SCAN SHIFT FAIL: the program is not running (STATUS %h)", value);
    #3000;

    // ENTER SHIFT
    // The clock stops low before test_mode and scan_en rise, so the state of the run is what shifts out.
    clock_enable = 1'b0;
    #40;
    test_mode = 1'b1;
    scan_en = 1'b1;
    half_period = 20.0;
    #40;
    $display("SHIFT START at %0.1f ns", $realtime);

    // SHIFT
    // Outputs are read and inputs changed while clk is low, between the rising edges that shift.
    lfsr[0] = 16'hACE1;
    lfsr[1] = 16'h1D2B;
    lfsr[2] = 16'h7F35;
    lfsr[3] = 16'hB4C6;
    lfsr[4] = 16'h5A17;
    lfsr[5] = 16'hE359;
    for (cycle = 0; cycle < SHIFT_CYCLES; cycle = cycle + 1) begin
      shift_out[cycle] = gpio[11:6];
      for (chain = 0; chain < 6; chain = chain + 1) begin
        shift_in[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      scan_pins = shift_in[cycle];
      if (cycle == 0)
        clock_enable = 1'b1;
      @(negedge clk);
    end

    // CHAIN LENGTHS AND PATTERN
    for (chain = 0; chain < 6; chain = chain + 1) begin
      find_length(chain, measured_length[chain]);
      if (measured_length[chain] < 0) begin
        problem($sformatf("chain %0d: the shifted-in pattern never reached gpio[%0d] in %0d cycles", chain, chain + 6,
                          SHIFT_CYCLES));
      end else begin
        pattern_errors = 0;
        for (cycle = 0; cycle + measured_length[chain] < SHIFT_CYCLES; cycle = cycle + 1)
          if (shift_out[cycle + measured_length[chain]][chain] !== shift_in[cycle][chain])
            pattern_errors = pattern_errors + 1;
        $display("CHAIN %0d length %0d, pattern of %0d bits out unchanged: %0s", chain, measured_length[chain],
                 SHIFT_CYCLES - measured_length[chain], pattern_errors == 0 ? "yes" : "no");
        if (pattern_errors != 0)
          problem($sformatf("chain %0d: %0d pattern bits changed on the way through", chain, pattern_errors));

        unknown_bits = 0;
        for (cycle = 0; cycle < measured_length[chain]; cycle = cycle + 1)
          if (shift_out[cycle][chain] !== 1'b0 && shift_out[cycle][chain] !== 1'b1)
            unknown_bits = unknown_bits + 1;
        if (unknown_bits != 0)
          problem($sformatf("chain %0d: %0d bits of the captured state are X or Z", chain, unknown_bits));
      end
    end

    // REPLICA CHAINS
    // Chain k leaves replica C first, then B, then A. Within a block the tail comes out first, then the rotated
    // segment, each last flop first.
    for (chain = 0; chain < 4; chain = chain + 1) begin
      replica_length = expected_length[chain];
      tail_length = replica_length - ROTATE_LENGTH;
      if (measured_length[chain] != 3 * replica_length) begin
        problem($sformatf("chain %0d: length %0d, expected 3 x %0d = %0d", chain, measured_length[chain],
                          replica_length, 3 * replica_length));
      end else begin
        differ_ab = 0;
        differ_cb = 0;
        ones_segment = 0;
        ones_tail = 0;
        for (position = 0; position < replica_length; position = position + 1) begin
          bit_c = shift_out[position][chain];
          bit_b = shift_out[replica_length + position][chain];
          bit_a = shift_out[2 * replica_length + position][chain];
          if (bit_a !== bit_b)
            differ_ab = differ_ab + 1;
          if (bit_c !== bit_b)
            differ_cb = differ_cb + 1;
          if (bit_b === 1'b1 && position < tail_length)
            ones_tail = ones_tail + 1;
          if (bit_b === 1'b1 && position >= tail_length)
            ones_segment = ones_segment + 1;
        end
        $display("CHAIN %0d replicas: A differs from B in %0d bits, C from B in %0d; ones in B %0d of %0d in the rotated segment, %0d of %0d in the tail",
                 chain, differ_ab, differ_cb, ones_segment, ROTATE_LENGTH, ones_tail, tail_length);
        if (differ_ab != 0 || differ_cb != 0)
          problem($sformatf("chain %0d: the three replica blocks differ, so their bit order is not one", chain));
        if (ones_segment == 0 || ones_segment == ROTATE_LENGTH)
          problem($sformatf("chain %0d: the rotated segment holds a constant, so the run proves no bit order", chain));
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $fatal(1, "SCAN SHIFT FAIL: %0d problems", failures);
    $finish;
  end

endmodule
