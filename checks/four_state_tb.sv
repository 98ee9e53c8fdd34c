// Starts the chip from unknown state, resets it and watches every control output at the pins for X and Z.
`timescale 1ns/1ps
module four_state_tb;

  localparam RESET_LENGTH = 50.0;        // shortest rst_n low time of the specification
  localparam AFTER_CYCLES = 1100;        // past the SRAM clear and STATUS.ready at 1,031 cycles

  // PINS
  reg         clk = 1'b0;
  reg         rst_n = 1'bx;
  reg         spi_sck = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg         bus_wait_n = 1'b1;
  reg  [3:0]  irq = 4'h0;
  wire [15:0] bus_ad;
  wire [15:0] gpio;
  wire        bus_ale;
  wire        bus_oe_n;
  wire        bus_we_n;
  wire [1:0]  bus_cs_n;
  wire        bus_clk_out;
  wire        spi_miso;
  wire        err;

  // PULLS
  // Every output pin has a weak pull that the sampler turns from low to high. A driven pin keeps its level, a
  // released one follows the pull, and an unknown driver shows X under both.
  reg pull_level = 1'b0;

  assign (weak0, weak1) bus_ad      = {16{pull_level}};
  assign (weak0, weak1) gpio        = {16{pull_level}};
  assign (weak0, weak1) bus_ale     = pull_level;
  assign (weak0, weak1) bus_oe_n    = pull_level;
  assign (weak0, weak1) bus_we_n    = pull_level;
  assign (weak0, weak1) bus_cs_n    = {2{pull_level}};
  assign (weak0, weak1) bus_clk_out = pull_level;
  assign (weak0, weak1) spi_miso    = pull_level;
  assign (weak0, weak1) err         = pull_level;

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

  always #5 clk = ~clk;

  initial begin
    #100_000;
    $fatal(1, "FOUR STATE FAIL: time-out");
  end

  // PIN SAMPLER
  // Pins are read on the falling clk edge, half a period away from the edges that change them.
  localparam CONTROL_PINS = 8;

  // Reset states of the specification: the bus idle, bus_clk_out stopped low, err low. MISO has none outside a frame.
  string  control_names [0:CONTROL_PINS-1] = '{"bus_ale", "bus_oe_n", "bus_we_n", "bus_cs_n[0]", "bus_cs_n[1]",
                                               "bus_clk_out", "err", "spi_miso"};
  string  control_reset [0:CONTROL_PINS-1] = '{"0", "1", "1", "1", "1", "0", "0", ""};
  reg     [CONTROL_PINS-1:0] control_low;
  reg     [CONTROL_PINS-1:0] control_high;
  reg     [15:0] bus_ad_low;
  reg     [15:0] bus_ad_high;
  reg     [15:0] gpio_low;
  reg     [15:0] gpio_high;

  reg     checking = 1'b0;
  string  phase = "";
  integer samples = 0;
  integer failures = 0;
  integer unknown_at_start = 0;
  integer gates_watched = 0;      // kit clock gates, counted by their bound monitors
  bit     reported [string];

  function automatic [CONTROL_PINS-1:0] control_pins();
    control_pins = {spi_miso, err, bus_clk_out, bus_cs_n[1], bus_cs_n[0], bus_we_n, bus_oe_n, bus_ale};
  endfunction

  task automatic read_pins();
    pull_level = 1'b0;
    #0.5;
    control_low = control_pins();
    bus_ad_low = bus_ad;
    gpio_low = gpio;
    pull_level = 1'b1;
    #0.5;
    control_high = control_pins();
    bus_ad_high = bus_ad;
    gpio_high = gpio;
    pull_level = 1'b0;
  endtask

  // A pin is driven when it reads the same 0 or 1 under both pulls, released (Z) when it follows the pull, and
  // unknown otherwise. An empty reset state means that only X and Z are checked. Each pin reports its first fault.
  task automatic judge(input string name, input logic low, input logic high, input string reset_state);
    string state;
    begin
      if (low === high && (low === 1'b0 || low === 1'b1))
        state = (low === 1'b1) ? "1" : "0";
      else if (low === 1'b0 && high === 1'b1)
        state = "Z";
      else
        state = "X";

      if (state == "X" || (state == "Z" && reset_state != "Z") || (reset_state != "" && state != reset_state)) begin
        failures = failures + 1;
        if (!reported.exists(name)) begin
          reported[name] = 1;
          $display("FAIL %0s is %0s %0s, at %0.1f ns (reads %b with the pull low, %b with it high; reset state %0s)",
                   name, state, phase, $realtime, low, high, reset_state == "" ? "0 or 1" : reset_state);
        end
      end
    end
  endtask

  integer pin;

  always @(negedge clk) begin
    if (checking) begin
      read_pins();
      samples = samples + 1;
      for (pin = 0; pin < CONTROL_PINS; pin = pin + 1)
        judge(control_names[pin], control_low[pin], control_high[pin], control_reset[pin]);
      for (pin = 0; pin < 16; pin = pin + 1) begin
        judge($sformatf("bus_ad[%0d]", pin), bus_ad_low[pin], bus_ad_high[pin], "Z");
        judge($sformatf("gpio[%0d]", pin), gpio_low[pin], gpio_high[pin], "Z");
      end
    end
  end

  // SPI READ
  // One ID read after reset, so that MISO is also seen inside a frame.
  task automatic spi_read_id(output [31:0] read_data);
    reg [47:0] frame_bits;
    integer    edge_number;
    begin
      frame_bits = {8'h00, 8'h00, 32'h0};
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

  reg [31:0] identity;
  integer    start_pin;

  initial begin
    // UNKNOWN START
    // rst_n itself is unknown for three cycles. The outputs must be unknown then too, or the run did not start
    // from X and proves nothing.
    repeat (3) @(posedge clk);
    @(negedge clk);
    read_pins();
    for (start_pin = 0; start_pin < CONTROL_PINS; start_pin = start_pin + 1)
      if (control_low[start_pin] !== control_high[start_pin] ||
          (control_low[start_pin] !== 1'b0 && control_low[start_pin] !== 1'b1))
        unknown_at_start = unknown_at_start + 1;
    $display("START %0d of %0d control outputs unknown before reset", unknown_at_start, CONTROL_PINS);
    if (unknown_at_start == 0)
      $fatal(1, "FOUR STATE FAIL: every control output is known before reset, so the run did not start from X");

    // RESET
    // rst_n is low for the shortest time of the specification with clk running. Reset acts at once, so the pins are
    // checked while it is low as well.
    #2;
    rst_n = 1'b0;
    phase = "during reset";
    checking = 1'b1;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    phase = "after reset";

    repeat (AFTER_CYCLES) @(posedge clk);

    phase = "in an SPI read after reset";
    spi_read_id(identity);
    $display("ID %h", identity);
    if (identity !== 32'h52465431) begin
      failures = failures + 1;
      $display("FAIL ID reads %h over SPI after reset, 52465431 expected", identity);
    end
    repeat (10) @(posedge clk);
    checking = 1'b0;
    @(negedge clk);

    $display("%0d samples of %0d pins", samples, CONTROL_PINS + 32);
    $display("%0d clock gates watched for an unknown enable", gates_watched);
    if (gates_watched == 0) begin
      failures = failures + 1;
      $display("FAIL no clock gate was watched, so the gate monitor is not bound");
    end
    if (failures == 0)
      $display("FOUR STATE PASS");
    else
      $fatal(1, "FOUR STATE FAIL: %0d pin samples or gate enables unknown, released or off their reset state", failures);
    $finish;
  end

endmodule
