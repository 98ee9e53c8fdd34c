// Rosefinch-TMR chip top: pad ring, three replicas, voters and the shared control logic.

module rosefinch (
  inout  wire [15:0] bus_ad,
  output wire        bus_ale,
  output wire        bus_oe_n,
  output wire        bus_we_n,
  input  wire        bus_wait_n,
  output wire [1:0]  bus_cs_n,
  output wire        bus_clk_out,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  inout  wire [15:0] gpio,
  input  wire [3:0]  irq,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire        err
);

`include "revision.vh"

  // PAD SIDE NETS
  wire        clk_in;
  wire        rst_n_in;
  wire        spi_sck_in;
  wire        spi_cs_n_in;
  wire        spi_mosi_in;
  wire        spi_miso_out;
  wire [15:0] bus_ad_in;
  wire [15:0] bus_ad_voted;
  wire [15:0] bus_ad_oe_voted;
  wire        bus_ale_voted;
  wire        bus_oe_n_voted;
  wire        bus_we_n_voted;
  wire [1:0]  bus_cs_n_voted;
  wire        bus_wait_n_in;
  wire        bus_clk_forward;
  wire [15:0] gpio_in;
  wire [15:0] gpio_voted;
  wire [15:0] gpio_oe_voted;
  wire [3:0]  irq_in;
  wire        test_mode_in;
  wire        scan_en_in;
  wire        err_out;
  wire        err_next;
  wire        capped_next;

  // CLOCKS, RESET AND MODES
  wire        rst_n_core;
  wire        bus_clk;
  wire        bus_tick;
  wire        shared_shift;
  wire        replica_scan_en;
  wire [1:0]  shared_scan_in;
  wire [1:0]  shared_scan_out;

  // REPLICA CONTROLS
  wire        run;
  wire        rotate;
  wire        replay;
  wire        bus_idle;
  wire        forward_enable;
  wire        bist_clk_en;
  wire        bist_en;
  wire [3:0]  scan_in_a;
  wire [3:0]  scan_in_b;
  wire [3:0]  scan_in_c;
  wire [3:0]  scan_out_a;
  wire [3:0]  scan_out_b;
  wire [3:0]  scan_out_c;
  wire [3:0]  rot_out_a;
  wire [3:0]  rot_out_b;
  wire [3:0]  rot_out_c;
  wire [3:0]  inject_a;
  wire [3:0]  inject_b;
  wire [3:0]  inject_c;

  // REPLICA OUTPUTS
  wire [15:0] bus_ad_out_a;
  wire [15:0] bus_ad_out_b;
  wire [15:0] bus_ad_out_c;
  wire [15:0] bus_ad_oe_a;
  wire [15:0] bus_ad_oe_b;
  wire [15:0] bus_ad_oe_c;
  wire        bus_ale_a;
  wire        bus_ale_b;
  wire        bus_ale_c;
  wire        bus_oe_n_a;
  wire        bus_oe_n_b;
  wire        bus_oe_n_c;
  wire        bus_we_n_a;
  wire        bus_we_n_b;
  wire        bus_we_n_c;
  wire [1:0]  bus_cs_n_a;
  wire [1:0]  bus_cs_n_b;
  wire [1:0]  bus_cs_n_c;
  wire [15:0] gpio_out_a;
  wire [15:0] gpio_out_b;
  wire [15:0] gpio_out_c;
  wire [15:0] gpio_oe_a;
  wire [15:0] gpio_oe_b;
  wire [15:0] gpio_oe_c;

  // BIST PORTS
  wire [2:0]  bist_i_men;
  wire [2:0]  bist_i_wen;
  wire [2:0]  bist_i_ren;
  wire [9:0]  bist_i_addr_a;
  wire [9:0]  bist_i_addr_b;
  wire [9:0]  bist_i_addr_c;
  wire [31:0] bist_i_din;
  wire [31:0] bist_i_dout_a;
  wire [31:0] bist_i_dout_b;
  wire [31:0] bist_i_dout_c;
  wire [2:0]  bist_d_men;
  wire [2:0]  bist_d_wen;
  wire [2:0]  bist_d_ren;
  wire [8:0]  bist_d_addr_a;
  wire [8:0]  bist_d_addr_b;
  wire [8:0]  bist_d_addr_c;
  wire [31:0] bist_d_din;
  wire [31:0] bist_d_dout_a;
  wire [31:0] bist_d_dout_b;
  wire [31:0] bist_d_dout_c;

  // PADS
  // SOUTH EDGE, WEST TO EAST
  (* keep *) pad_io_vss u_pad_south_iovss_0 ();
  (* keep *) pad_io_vdd u_pad_south_iovdd_0 ();
  pad_bidir u_pad_bus_ad_0 (.pad(bus_ad[0]), .data_out(bus_ad_voted[0]), .output_enable(bus_ad_oe_voted[0]), .data_in(bus_ad_in[0]));
  pad_bidir u_pad_bus_ad_1 (.pad(bus_ad[1]), .data_out(bus_ad_voted[1]), .output_enable(bus_ad_oe_voted[1]), .data_in(bus_ad_in[1]));
  pad_bidir u_pad_bus_ad_2 (.pad(bus_ad[2]), .data_out(bus_ad_voted[2]), .output_enable(bus_ad_oe_voted[2]), .data_in(bus_ad_in[2]));
  pad_bidir u_pad_bus_ad_3 (.pad(bus_ad[3]), .data_out(bus_ad_voted[3]), .output_enable(bus_ad_oe_voted[3]), .data_in(bus_ad_in[3]));
  pad_bidir u_pad_bus_ad_4 (.pad(bus_ad[4]), .data_out(bus_ad_voted[4]), .output_enable(bus_ad_oe_voted[4]), .data_in(bus_ad_in[4]));
  pad_bidir u_pad_bus_ad_5 (.pad(bus_ad[5]), .data_out(bus_ad_voted[5]), .output_enable(bus_ad_oe_voted[5]), .data_in(bus_ad_in[5]));
  pad_bidir u_pad_bus_ad_6 (.pad(bus_ad[6]), .data_out(bus_ad_voted[6]), .output_enable(bus_ad_oe_voted[6]), .data_in(bus_ad_in[6]));
  pad_bidir u_pad_bus_ad_7 (.pad(bus_ad[7]), .data_out(bus_ad_voted[7]), .output_enable(bus_ad_oe_voted[7]), .data_in(bus_ad_in[7]));
  (* keep *) pad_core_vss u_pad_south_vss ();
  (* keep *) pad_core_vdd u_pad_south_vdd ();
  pad_bidir u_pad_bus_ad_8 (.pad(bus_ad[8]), .data_out(bus_ad_voted[8]), .output_enable(bus_ad_oe_voted[8]), .data_in(bus_ad_in[8]));
  pad_bidir u_pad_bus_ad_9 (.pad(bus_ad[9]), .data_out(bus_ad_voted[9]), .output_enable(bus_ad_oe_voted[9]), .data_in(bus_ad_in[9]));
  pad_bidir u_pad_bus_ad_10 (.pad(bus_ad[10]), .data_out(bus_ad_voted[10]), .output_enable(bus_ad_oe_voted[10]), .data_in(bus_ad_in[10]));
  pad_bidir u_pad_bus_ad_11 (.pad(bus_ad[11]), .data_out(bus_ad_voted[11]), .output_enable(bus_ad_oe_voted[11]), .data_in(bus_ad_in[11]));
  pad_bidir u_pad_bus_ad_12 (.pad(bus_ad[12]), .data_out(bus_ad_voted[12]), .output_enable(bus_ad_oe_voted[12]), .data_in(bus_ad_in[12]));
  pad_bidir u_pad_bus_ad_13 (.pad(bus_ad[13]), .data_out(bus_ad_voted[13]), .output_enable(bus_ad_oe_voted[13]), .data_in(bus_ad_in[13]));
  pad_bidir u_pad_bus_ad_14 (.pad(bus_ad[14]), .data_out(bus_ad_voted[14]), .output_enable(bus_ad_oe_voted[14]), .data_in(bus_ad_in[14]));
  pad_bidir u_pad_bus_ad_15 (.pad(bus_ad[15]), .data_out(bus_ad_voted[15]), .output_enable(bus_ad_oe_voted[15]), .data_in(bus_ad_in[15]));
  (* keep *) pad_io_vss u_pad_south_iovss_1 ();
  (* keep *) pad_io_vdd u_pad_south_iovdd_1 ();
  pad_output u_pad_bus_ale (.pad(bus_ale), .data_out(bus_ale_voted));
  pad_output u_pad_bus_oe_n (.pad(bus_oe_n), .data_out(bus_oe_n_voted));
  pad_output u_pad_bus_we_n (.pad(bus_we_n), .data_out(bus_we_n_voted));
  pad_input u_pad_bus_wait_n (.pad(bus_wait_n), .data_in(bus_wait_n_in));
  pad_output u_pad_bus_cs_n_0 (.pad(bus_cs_n[0]), .data_out(bus_cs_n_voted[0]));
  pad_output u_pad_bus_cs_n_1 (.pad(bus_cs_n[1]), .data_out(bus_cs_n_voted[1]));
  pad_output u_pad_bus_clk_out (.pad(bus_clk_out), .data_out(bus_clk_forward));

  // WEST EDGE, SOUTH TO NORTH
  (* keep *) pad_core_vss u_pad_west_vss ();
  (* keep *) pad_core_vdd u_pad_west_vdd ();
  pad_input u_pad_clk (.pad(clk), .data_in(clk_in));
  pad_input u_pad_rst_n (.pad(rst_n), .data_in(rst_n_in));
  (* keep *) pad_io_vss u_pad_west_iovss ();
  (* keep *) pad_io_vdd u_pad_west_iovdd ();
  pad_input u_pad_spi_sck (.pad(spi_sck), .data_in(spi_sck_in));
  pad_input u_pad_spi_cs_n (.pad(spi_cs_n), .data_in(spi_cs_n_in));
  pad_input u_pad_spi_mosi (.pad(spi_mosi), .data_in(spi_mosi_in));
  pad_output u_pad_spi_miso (.pad(spi_miso), .data_out(spi_miso_out));

  // NORTH EDGE, WEST TO EAST
  pad_bidir u_pad_gpio_0 (.pad(gpio[0]), .data_out(gpio_voted[0]), .output_enable(gpio_oe_voted[0]), .data_in(gpio_in[0]));
  pad_bidir u_pad_gpio_1 (.pad(gpio[1]), .data_out(gpio_voted[1]), .output_enable(gpio_oe_voted[1]), .data_in(gpio_in[1]));
  pad_bidir u_pad_gpio_2 (.pad(gpio[2]), .data_out(gpio_voted[2]), .output_enable(gpio_oe_voted[2]), .data_in(gpio_in[2]));
  pad_bidir u_pad_gpio_3 (.pad(gpio[3]), .data_out(gpio_voted[3]), .output_enable(gpio_oe_voted[3]), .data_in(gpio_in[3]));
  pad_bidir u_pad_gpio_4 (.pad(gpio[4]), .data_out(gpio_voted[4]), .output_enable(gpio_oe_voted[4]), .data_in(gpio_in[4]));
  pad_bidir u_pad_gpio_5 (.pad(gpio[5]), .data_out(gpio_voted[5]), .output_enable(gpio_oe_voted[5]), .data_in(gpio_in[5]));
  pad_bidir u_pad_gpio_6 (.pad(gpio[6]), .data_out(gpio_voted[6]), .output_enable(gpio_oe_voted[6]), .data_in(gpio_in[6]));
  pad_bidir u_pad_gpio_7 (.pad(gpio[7]), .data_out(gpio_voted[7]), .output_enable(gpio_oe_voted[7]), .data_in(gpio_in[7]));
  (* keep *) pad_core_vss u_pad_north_vss ();
  (* keep *) pad_core_vdd u_pad_north_vdd ();
  pad_bidir u_pad_gpio_8 (.pad(gpio[8]), .data_out(gpio_voted[8]), .output_enable(gpio_oe_voted[8]), .data_in(gpio_in[8]));
  pad_bidir u_pad_gpio_9 (.pad(gpio[9]), .data_out(gpio_voted[9]), .output_enable(gpio_oe_voted[9]), .data_in(gpio_in[9]));
  pad_bidir u_pad_gpio_10 (.pad(gpio[10]), .data_out(gpio_voted[10]), .output_enable(gpio_oe_voted[10]), .data_in(gpio_in[10]));
  pad_bidir u_pad_gpio_11 (.pad(gpio[11]), .data_out(gpio_voted[11]), .output_enable(gpio_oe_voted[11]), .data_in(gpio_in[11]));
  pad_bidir u_pad_gpio_12 (.pad(gpio[12]), .data_out(gpio_voted[12]), .output_enable(gpio_oe_voted[12]), .data_in(gpio_in[12]));
  pad_bidir u_pad_gpio_13 (.pad(gpio[13]), .data_out(gpio_voted[13]), .output_enable(gpio_oe_voted[13]), .data_in(gpio_in[13]));
  pad_bidir u_pad_gpio_14 (.pad(gpio[14]), .data_out(gpio_voted[14]), .output_enable(gpio_oe_voted[14]), .data_in(gpio_in[14]));
  pad_bidir u_pad_gpio_15 (.pad(gpio[15]), .data_out(gpio_voted[15]), .output_enable(gpio_oe_voted[15]), .data_in(gpio_in[15]));
  (* keep *) pad_io_vss u_pad_north_iovss ();
  (* keep *) pad_io_vdd u_pad_north_iovdd ();
  pad_input u_pad_irq_0 (.pad(irq[0]), .data_in(irq_in[0]));
  pad_input u_pad_irq_1 (.pad(irq[1]), .data_in(irq_in[1]));
  pad_input u_pad_irq_2 (.pad(irq[2]), .data_in(irq_in[2]));
  pad_input u_pad_irq_3 (.pad(irq[3]), .data_in(irq_in[3]));

  // EAST EDGE, SOUTH TO NORTH
  pad_input u_pad_test_mode (.pad(test_mode), .data_in(test_mode_in));
  pad_input u_pad_scan_en (.pad(scan_en), .data_in(scan_en_in));
  pad_output u_pad_err (.pad(err), .data_out(err_out));
  (* keep *) pad_core_vss u_pad_east_vss ();
  (* keep *) pad_core_vdd u_pad_east_vdd ();
  (* keep *) pad_io_vss u_pad_east_iovss ();
  (* keep *) pad_io_vdd u_pad_east_iovdd ();

  // CLOCK AND RESET UNIT
  wire chain_clock_reset;

  clock_reset_unit u_clock_reset (
    .clk           (clk_in),
    .rst_n_pad     (rst_n_in),
    .test_mode     (test_mode_in),
    .forward_enable(forward_enable),
    .rst_n_core    (rst_n_core),
    .bus_tick      (bus_tick),
    .bus_clk       (bus_clk),
    .bus_clk_out   (bus_clk_forward),
    .scan_shift    (shared_shift),
    .scan_in       (shared_scan_in[1]),
    .scan_out      (chain_clock_reset)
  );

  // REPLICAS
  // Every bus, GPIO and interrupt input goes straight from its pad to all three replicas.

  replica u_replica_a (
    .clk         (clk_in),
    .bus_clk     (bus_clk),
    .rst_n       (rst_n_core),
    .test_mode   (test_mode_in),
    .scan_en     (replica_scan_en),
    .scan_in     (scan_in_a),
    .scan_out    (scan_out_a),
    .rot_out     (rot_out_a),
    .run         (run),
    .rotate      (rotate),
    .replay      (replay),
    .bus_phase   (bus_tick),
    .bus_idle    (bus_idle),
    .bus_ad_out  (bus_ad_out_a),
    .bus_ad_oe   (bus_ad_oe_a),
    .bus_ale     (bus_ale_a),
    .bus_oe_n    (bus_oe_n_a),
    .bus_we_n    (bus_we_n_a),
    .bus_cs_n    (bus_cs_n_a),
    .bus_ad_in   (bus_ad_in),
    .bus_wait_n  (bus_wait_n_in),
    .gpio_out    (gpio_out_a),
    .gpio_oe     (gpio_oe_a),
    .gpio_in     (gpio_in),
    .irq_in      (irq_in),
    .bist_clk_en (bist_clk_en),
    .bist_i_en   (bist_en),
    .bist_i_men  (bist_i_men[0]),
    .bist_i_wen  (bist_i_wen[0]),
    .bist_i_ren  (bist_i_ren[0]),
    .bist_i_addr (bist_i_addr_a),
    .bist_i_din  (bist_i_din),
    .bist_i_dout (bist_i_dout_a),
    .bist_d_en   (bist_en),
    .bist_d_men  (bist_d_men[0]),
    .bist_d_wen  (bist_d_wen[0]),
    .bist_d_ren  (bist_d_ren[0]),
    .bist_d_addr (bist_d_addr_a),
    .bist_d_din  (bist_d_din),
    .bist_d_dout (bist_d_dout_a)
  );

  replica u_replica_b (
    .clk         (clk_in),
    .bus_clk     (bus_clk),
    .rst_n       (rst_n_core),
    .test_mode   (test_mode_in),
    .scan_en     (replica_scan_en),
    .scan_in     (scan_in_b),
    .scan_out    (scan_out_b),
    .rot_out     (rot_out_b),
    .run         (run),
    .rotate      (rotate),
    .replay      (replay),
    .bus_phase   (bus_tick),
    .bus_idle    (bus_idle),
    .bus_ad_out  (bus_ad_out_b),
    .bus_ad_oe   (bus_ad_oe_b),
    .bus_ale     (bus_ale_b),
    .bus_oe_n    (bus_oe_n_b),
    .bus_we_n    (bus_we_n_b),
    .bus_cs_n    (bus_cs_n_b),
    .bus_ad_in   (bus_ad_in),
    .bus_wait_n  (bus_wait_n_in),
    .gpio_out    (gpio_out_b),
    .gpio_oe     (gpio_oe_b),
    .gpio_in     (gpio_in),
    .irq_in      (irq_in),
    .bist_clk_en (bist_clk_en),
    .bist_i_en   (bist_en),
    .bist_i_men  (bist_i_men[1]),
    .bist_i_wen  (bist_i_wen[1]),
    .bist_i_ren  (bist_i_ren[1]),
    .bist_i_addr (bist_i_addr_b),
    .bist_i_din  (bist_i_din),
    .bist_i_dout (bist_i_dout_b),
    .bist_d_en   (bist_en),
    .bist_d_men  (bist_d_men[1]),
    .bist_d_wen  (bist_d_wen[1]),
    .bist_d_ren  (bist_d_ren[1]),
    .bist_d_addr (bist_d_addr_b),
    .bist_d_din  (bist_d_din),
    .bist_d_dout (bist_d_dout_b)
  );

  replica u_replica_c (
    .clk         (clk_in),
    .bus_clk     (bus_clk),
    .rst_n       (rst_n_core),
    .test_mode   (test_mode_in),
    .scan_en     (replica_scan_en),
    .scan_in     (scan_in_c),
    .scan_out    (scan_out_c),
    .rot_out     (rot_out_c),
    .run         (run),
    .rotate      (rotate),
    .replay      (replay),
    .bus_phase   (bus_tick),
    .bus_idle    (bus_idle),
    .bus_ad_out  (bus_ad_out_c),
    .bus_ad_oe   (bus_ad_oe_c),
    .bus_ale     (bus_ale_c),
    .bus_oe_n    (bus_oe_n_c),
    .bus_we_n    (bus_we_n_c),
    .bus_cs_n    (bus_cs_n_c),
    .bus_ad_in   (bus_ad_in),
    .bus_wait_n  (bus_wait_n_in),
    .gpio_out    (gpio_out_c),
    .gpio_oe     (gpio_oe_c),
    .gpio_in     (gpio_in),
    .irq_in      (irq_in),
    .bist_clk_en (bist_clk_en),
    .bist_i_en   (bist_en),
    .bist_i_men  (bist_i_men[2]),
    .bist_i_wen  (bist_i_wen[2]),
    .bist_i_ren  (bist_i_ren[2]),
    .bist_i_addr (bist_i_addr_c),
    .bist_i_din  (bist_i_din),
    .bist_i_dout (bist_i_dout_c),
    .bist_d_en   (bist_en),
    .bist_d_men  (bist_d_men[2]),
    .bist_d_wen  (bist_d_wen[2]),
    .bist_d_ren  (bist_d_ren[2]),
    .bist_d_addr (bist_d_addr_c),
    .bist_d_din  (bist_d_din),
    .bist_d_dout (bist_d_dout_c)
  );

  // VOTERS
  // Each majority drives its pad cell with nothing in between.
  wire [2:0] outvoted_bus_ad;
  wire [2:0] outvoted_bus_ad_oe;
  wire [2:0] outvoted_bus_ale;
  wire [2:0] outvoted_bus_oe_n;
  wire [2:0] outvoted_bus_we_n;
  wire [2:0] outvoted_bus_cs_n;
  wire [2:0] outvoted_gpio;
  wire [2:0] outvoted_gpio_oe;

  wire [15:0] vote_gpio_a;
  wire [15:0] vote_gpio_b;
  wire [15:0] vote_gpio_c;
  wire [15:0] vote_gpio_oe_a;
  wire [15:0] vote_gpio_oe_b;
  wire [15:0] vote_gpio_oe_c;

  voter #(.WIDTH(16)) u_vote_bus_ad (
    .in_a(bus_ad_out_a), .in_b(bus_ad_out_b), .in_c(bus_ad_out_c), .voted(bus_ad_voted),
    .outvoted_a(outvoted_bus_ad[0]), .outvoted_b(outvoted_bus_ad[1]), .outvoted_c(outvoted_bus_ad[2])
  );

  voter #(.WIDTH(16)) u_vote_bus_ad_oe (
    .in_a(bus_ad_oe_a), .in_b(bus_ad_oe_b), .in_c(bus_ad_oe_c), .voted(bus_ad_oe_voted),
    .outvoted_a(outvoted_bus_ad_oe[0]), .outvoted_b(outvoted_bus_ad_oe[1]), .outvoted_c(outvoted_bus_ad_oe[2])
  );

  voter #(.WIDTH(1)) u_vote_bus_ale (
    .in_a(bus_ale_a), .in_b(bus_ale_b), .in_c(bus_ale_c), .voted(bus_ale_voted),
    .outvoted_a(outvoted_bus_ale[0]), .outvoted_b(outvoted_bus_ale[1]), .outvoted_c(outvoted_bus_ale[2])
  );

  voter #(.WIDTH(1)) u_vote_bus_oe_n (
    .in_a(bus_oe_n_a), .in_b(bus_oe_n_b), .in_c(bus_oe_n_c), .voted(bus_oe_n_voted),
    .outvoted_a(outvoted_bus_oe_n[0]), .outvoted_b(outvoted_bus_oe_n[1]), .outvoted_c(outvoted_bus_oe_n[2])
  );

  voter #(.WIDTH(1)) u_vote_bus_we_n (
    .in_a(bus_we_n_a), .in_b(bus_we_n_b), .in_c(bus_we_n_c), .voted(bus_we_n_voted),
    .outvoted_a(outvoted_bus_we_n[0]), .outvoted_b(outvoted_bus_we_n[1]), .outvoted_c(outvoted_bus_we_n[2])
  );

  voter #(.WIDTH(2)) u_vote_bus_cs_n (
    .in_a(bus_cs_n_a), .in_b(bus_cs_n_b), .in_c(bus_cs_n_c), .voted(bus_cs_n_voted),
    .outvoted_a(outvoted_bus_cs_n[0]), .outvoted_b(outvoted_bus_cs_n[1]), .outvoted_c(outvoted_bus_cs_n[2])
  );

  voter #(.WIDTH(16)) u_vote_gpio (
    .in_a(vote_gpio_a), .in_b(vote_gpio_b), .in_c(vote_gpio_c), .voted(gpio_voted),
    .outvoted_a(outvoted_gpio[0]), .outvoted_b(outvoted_gpio[1]), .outvoted_c(outvoted_gpio[2])
  );

  voter #(.WIDTH(16)) u_vote_gpio_oe (
    .in_a(vote_gpio_oe_a), .in_b(vote_gpio_oe_b), .in_c(vote_gpio_oe_c), .voted(gpio_oe_voted),
    .outvoted_a(outvoted_gpio_oe[0]), .outvoted_b(outvoted_gpio_oe[1]), .outvoted_c(outvoted_gpio_oe[2])
  );

  wire [2:0] outvoted = outvoted_bus_ad | outvoted_bus_ad_oe | outvoted_bus_ale | outvoted_bus_oe_n |
                        outvoted_bus_we_n | outvoted_bus_cs_n | outvoted_gpio | outvoted_gpio_oe;

  // TEST CONTROL
  test_control u_test_control (
    .test_mode      (test_mode_in),
    .scan_en        (scan_en_in),
    .scan_pins      (gpio_in[5:0]),
    .scan_out_a     (scan_out_a),
    .scan_out_b     (scan_out_b),
    .scan_out_c     (scan_out_c),
    .rot_out_a      (rot_out_a),
    .rot_out_b      (rot_out_b),
    .rot_out_c      (rot_out_c),
    .inject_a       (inject_a),
    .inject_b       (inject_b),
    .inject_c       (inject_c),
    .scan_in_a      (scan_in_a),
    .scan_in_b      (scan_in_b),
    .scan_in_c      (scan_in_c),
    .replica_scan_en(replica_scan_en),
    .shared_shift   (shared_shift),
    .shared_scan_in (shared_scan_in),
    .shared_scan_out(shared_scan_out),
    .gpio_out_a     (gpio_out_a),
    .gpio_out_b     (gpio_out_b),
    .gpio_out_c     (gpio_out_c),
    .gpio_oe_a      (gpio_oe_a),
    .gpio_oe_b      (gpio_oe_b),
    .gpio_oe_c      (gpio_oe_c),
    .vote_out_a     (vote_gpio_a),
    .vote_out_b     (vote_gpio_b),
    .vote_out_c     (vote_gpio_c),
    .vote_oe_a      (vote_gpio_oe_a),
    .vote_oe_b      (vote_gpio_oe_b),
    .vote_oe_c      (vote_gpio_oe_c)
  );

  // MISMATCH MONITOR
  wire [2:0]  flag;
  wire        watch;
  wire [2:0]  count_clear;
  wire [15:0] count_a;
  wire [15:0] count_b;
  wire [15:0] count_c;
  wire        chain_monitor;

  mismatch_monitor u_mismatch_monitor (
    .clk        (clk_in),
    .bus_clk    (bus_clk),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_in),
    .outvoted   (outvoted),
    .watch      (watch),
    .count_clear(count_clear),
    .flag       (flag),
    .count_a    (count_a),
    .count_b    (count_b),
    .count_c    (count_c),
    .scan_shift (shared_shift),
    .scan_in    (chain_clock_reset),
    .scan_out   (chain_monitor)
  );

  // SPI PORT
  // The SPI domain runs on clk in test mode so that its flops can shift.
  wire        spi_clock;
  wire        read_request;
  wire        write_toggle;
  wire [7:0]  spi_command;
  wire [31:0] spi_write_data;
  wire        read_ack;
  wire [31:0] read_data;
  wire        chain_spi_port;

  clock_mux u_spi_clock_mux (
    .clk0   (spi_sck_in),
    .clk1   (clk_in),
    .select (test_mode_in),
    .clk_out(spi_clock)
  );

  spi_port u_spi_port (
    .spi_clock   (spi_clock),
    .rst_n       (rst_n_core),
    .test_mode   (test_mode_in),
    .spi_cs_n    (spi_cs_n_in),
    .spi_mosi    (spi_mosi_in),
    .spi_miso    (spi_miso_out),
    .read_request(read_request),
    .write_toggle(write_toggle),
    .command     (spi_command),
    .write_data  (spi_write_data),
    .read_ack    (read_ack),
    .read_data   (read_data),
    .scan_shift  (shared_shift),
    .scan_in     (chain_monitor),
    .scan_out    (chain_spi_port)
  );

  // SPI REGISTERS
  wire        request;
  wire [3:0]  request_code;
  wire [1:0]  request_source;
  wire [1:0]  request_target;
  wire        request_chain;
  wire        request_macro;
  wire        auto_resync;
  wire        err_clear;
  wire        accept;
  wire [2:0]  state_code;
  wire [1:0]  last_faulty;
  wire        unrecoverable;
  wire        ready;
  wire        bist_busy;
  wire        run_enable;
  wire [10:0] resync_cycles;
  wire        complete;
  wire [2:0]  complete_operation;
  wire [5:0]  bist_fail;
  wire [9:0]  fail_addr_0;
  wire [9:0]  fail_addr_1;
  wire [9:0]  fail_addr_2;
  wire [9:0]  fail_addr_3;
  wire [9:0]  fail_addr_4;
  wire [9:0]  fail_addr_5;
  wire        march_complete;
  wire [31:0] readback_word;
  wire [9:0]  load_word;
  wire [1:0]  load_replica;
  wire [9:0]  inject_position;
  wire [4:0]  inject_select;
  wire        period_write;
  wire [7:0]  period_value;
  wire        scrub_count_clear;
  wire        repair_count_clear;
  wire [7:0]  scrub_period;
  wire [7:0]  scrub_count;
  wire [7:0]  repair_count;
  wire        scrub_capped;
  wire [7:0]  metal_revision;
  wire        chain_spi_registers;

  // The revision's bits come from tie cells that a metal change can swap.
  metal_revision #(
    .REVISION (METAL_REVISION)
  ) u_metal_revision (
    .revision (metal_revision)
  );

  spi_registers u_spi_registers (
    .clk               (clk_in),
    .rst_n             (rst_n_core),
    .rst_n_pad         (rst_n_in),
    .spi_cs_n          (spi_cs_n_in),
    .read_request      (read_request),
    .write_toggle      (write_toggle),
    .command           (spi_command),
    .write_data        (spi_write_data),
    .read_ack          (read_ack),
    .read_data         (read_data),
    .request           (request),
    .request_code      (request_code),
    .request_source    (request_source),
    .request_target    (request_target),
    .request_chain     (request_chain),
    .request_macro     (request_macro),
    .auto_resync       (auto_resync),
    .err_clear         (err_clear),
    .accept            (accept),
    .state_code        (state_code),
    .last_faulty       (last_faulty),
    .unrecoverable     (unrecoverable),
    .ready             (ready),
    .bist_busy         (bist_busy),
    .running           (run),
    .run_enable        (run_enable),
    .resync_cycles     (resync_cycles),
    .complete          (complete),
    .complete_operation(complete_operation),
    .count_a           (count_a),
    .count_b           (count_b),
    .count_c           (count_c),
    .count_clear       (count_clear),
    .fail              (bist_fail),
    .fail_addr_0       (fail_addr_0),
    .fail_addr_1       (fail_addr_1),
    .fail_addr_2       (fail_addr_2),
    .fail_addr_3       (fail_addr_3),
    .fail_addr_4       (fail_addr_4),
    .fail_addr_5       (fail_addr_5),
    .march_complete    (march_complete),
    .readback_word     (readback_word),
    .load_word         (load_word),
    .load_replica      (load_replica),
    .inject_position   (inject_position),
    .inject_select     (inject_select),
    .period_write      (period_write),
    .period_value      (period_value),
    .scrub_count_clear (scrub_count_clear),
    .repair_count_clear(repair_count_clear),
    .scrub_period      (scrub_period),
    .scrub_count       (scrub_count),
    .repair_count      (repair_count),
    .scrub_capped      (scrub_capped),
    .metal_revision    (metal_revision),
    .test_mode         (test_mode_in),
    .scan_shift        (shared_shift),
    .scan_in           (chain_spi_port),
    .scan_out          (chain_spi_registers)
  );

  // BIST CONTROLLER
  wire        bist_start;
  wire [2:0]  bist_operation;
  wire        bist_macro;
  wire        bist_abort;
  wire [2:0]  bist_source;
  wire [2:0]  bist_target;
  wire [9:0]  bist_position;
  wire [4:0]  bist_flip_bit;
  wire        bist_done;
  wire        copy_fault;
  wire [1:0]  repair;
  wire        repair_hold;
  wire        sequence_active;
  wire        chain_bist;

  // Load and read back take the LOAD_ADDR word, a flip takes the injection address
  wire [9:0] bist_word = (bist_operation == 3'd6) ? bist_position : load_word;

  bist_controller u_bist_controller (
    .clk            (clk_in),
    .rst_n          (rst_n_core),
    .start          (bist_start),
    .operation      (bist_operation),
    .macro          (bist_macro),
    .abort          (bist_abort),
    .repair_hold    (repair_hold),
    .complete       (complete),
    .sequence_active(sequence_active),
    .source         (bist_source),
    .target         (bist_target),
    .word_address   (bist_word),
    .flip_bit       (bist_flip_bit),
    .load_data      (read_data),
    .read_replica   (load_replica),
    .done           (bist_done),
    .copy_fault     (copy_fault),
    .repair         (repair),
    .fail           (bist_fail),
    .fail_addr_0    (fail_addr_0),
    .fail_addr_1    (fail_addr_1),
    .fail_addr_2    (fail_addr_2),
    .fail_addr_3    (fail_addr_3),
    .fail_addr_4    (fail_addr_4),
    .fail_addr_5    (fail_addr_5),
    .march_complete (march_complete),
    .readback_word  (readback_word),
    .bist_i_dout_a  (bist_i_dout_a),
    .bist_i_dout_b  (bist_i_dout_b),
    .bist_i_dout_c  (bist_i_dout_c),
    .bist_i_men     (bist_i_men),
    .bist_i_wen     (bist_i_wen),
    .bist_i_ren     (bist_i_ren),
    .bist_i_addr_a  (bist_i_addr_a),
    .bist_i_addr_b  (bist_i_addr_b),
    .bist_i_addr_c  (bist_i_addr_c),
    .bist_i_din     (bist_i_din),
    .bist_d_dout_a  (bist_d_dout_a),
    .bist_d_dout_b  (bist_d_dout_b),
    .bist_d_dout_c  (bist_d_dout_c),
    .bist_d_men     (bist_d_men),
    .bist_d_wen     (bist_d_wen),
    .bist_d_ren     (bist_d_ren),
    .bist_d_addr_a  (bist_d_addr_a),
    .bist_d_addr_b  (bist_d_addr_b),
    .bist_d_addr_c  (bist_d_addr_c),
    .bist_d_din     (bist_d_din),
    .test_mode      (test_mode_in),
    .scan_shift     (shared_shift),
    .scan_in        (shared_scan_in[0]),
    .scan_out       (chain_bist)
  );

  // RECOVERY SEQUENCER
  wire        scrub_request;
  wire [2:0]  scrub_source;
  wire [2:0]  scrub_target;
  wire        copy_stop;
  wire        scrub_start;
  wire        recovery_start;
  wire        copying;
  wire        copy_release;
  wire        chain_sequencer;

  recovery_sequencer u_recovery_sequencer (
    .clk               (clk_in),
    .rst_n             (rst_n_core),
    .bus_phase         (bus_tick),
    .flag              (flag),
    .watch             (watch),
    .request           (request),
    .request_code      (request_code),
    .request_source    (request_source),
    .request_target    (request_target),
    .request_chain     (request_chain),
    .request_macro     (request_macro),
    .inject_position   (inject_position),
    .inject_select     (inject_select),
    .auto_resync       (auto_resync),
    .err_clear         (err_clear),
    .accept            (accept),
    .scrub_request     (scrub_request),
    .scrub_source      (scrub_source),
    .scrub_target      (scrub_target),
    .copy_stop         (copy_stop),
    .scrub_start       (scrub_start),
    .recovery_start    (recovery_start),
    .copying           (copying),
    .copy_release      (copy_release),
    .bist_start        (bist_start),
    .bist_operation    (bist_operation),
    .bist_macro        (bist_macro),
    .bist_abort        (bist_abort),
    .bist_source       (bist_source),
    .bist_target       (bist_target),
    .bist_position     (bist_position),
    .bist_flip_bit     (bist_flip_bit),
    .bist_done         (bist_done),
    .copy_fault        (copy_fault),
    .complete          (complete),
    .complete_operation(complete_operation),
    .active            (sequence_active),
    .run               (run),
    .rotate            (rotate),
    .replay            (replay),
    .bist_clk_en       (bist_clk_en),
    .bist_en           (bist_en),
    .bus_idle          (bus_idle),
    .forward_enable    (forward_enable),
    .inject_a          (inject_a),
    .inject_b          (inject_b),
    .inject_c          (inject_c),
    .err_next          (err_next),
    .state_code        (state_code),
    .last_faulty       (last_faulty),
    .unrecoverable     (unrecoverable),
    .ready             (ready),
    .bist_busy         (bist_busy),
    .run_enable        (run_enable),
    .resync_cycles     (resync_cycles),
    .test_mode         (test_mode_in),
    .scan_shift        (shared_shift),
    .scan_in           (chain_bist),
    .scan_out          (chain_sequencer)
  );

  // SCRUB TIMER
  // Its flops follow the sequencer on chain 4.
  wire chain_scrub_timer;

  scrub_timer u_scrub_timer (
    .clk               (clk_in),
    .rst_n             (rst_n_core),
    .sequencer_idle    (watch),
    .run_enable        (run_enable),
    .auto_resync       (auto_resync),
    .scrub_request     (scrub_request),
    .scrub_source      (scrub_source),
    .scrub_target      (scrub_target),
    .scrub_start       (scrub_start),
    .recovery_start    (recovery_start),
    .copying           (copying),
    .copy_release      (copy_release),
    .repair            (repair),
    .copy_stop         (copy_stop),
    .repair_hold       (repair_hold),
    .period_write      (period_write),
    .period_value      (period_value),
    .scrub_count_clear (scrub_count_clear),
    .repair_count_clear(repair_count_clear),
    .scrub_period      (scrub_period),
    .scrub_count       (scrub_count),
    .repair_count      (repair_count),
    .scrub_capped      (scrub_capped),
    .capped_next       (capped_next),
    .test_mode         (test_mode_in),
    .scan_shift        (shared_shift),
    .scan_in           (chain_sequencer),
    .scan_out          (chain_scrub_timer)
  );

  // SPARE FLOPS
  // Four spares end chain 4 and three chain 5, ahead of the err register, for a later metal-only change.
  wire [2:0] chain_spare_4;
  wire [2:0] chain_spare_5;

  spare_flop u_spare_4_0 (.clk(clk_in), .rst_n(rst_n_core), .scan_shift(shared_shift), .scan_in(chain_scrub_timer), .q(chain_spare_4[0]));
  spare_flop u_spare_4_1 (.clk(clk_in), .rst_n(rst_n_core), .scan_shift(shared_shift), .scan_in(chain_spare_4[0]), .q(chain_spare_4[1]));
  spare_flop u_spare_4_2 (.clk(clk_in), .rst_n(rst_n_core), .scan_shift(shared_shift), .scan_in(chain_spare_4[1]), .q(chain_spare_4[2]));
  spare_flop u_spare_4_3 (.clk(clk_in), .rst_n(rst_n_core), .scan_shift(shared_shift), .scan_in(chain_spare_4[2]), .q(shared_scan_out[0]));

  spare_flop u_spare_5_0 (.clk(clk_in), .rst_n(rst_n_core), .scan_shift(shared_shift), .scan_in(chain_spi_registers), .q(chain_spare_5[0]));
  spare_flop u_spare_5_1 (.clk(clk_in), .rst_n(rst_n_core), .scan_shift(shared_shift), .scan_in(chain_spare_5[0]), .q(chain_spare_5[1]));
  spare_flop u_spare_5_2 (.clk(clk_in), .rst_n(rst_n_core), .scan_shift(shared_shift), .scan_in(chain_spare_5[1]), .q(chain_spare_5[2]));

  // ERR PIN
  // High while the sequencer holds err or STATUS bit 13 is set, registered on the edge that moves either.
  error_register u_error_register (
    .clk           (clk_in),
    .rst_n         (rst_n_core),
    .sequencer_next(err_next),
    .capped_next   (capped_next),
    .scan_shift    (shared_shift),
    .scan_in       (chain_spare_5[2]),
    .err           (err_out)
  );

  assign shared_scan_out[1] = err_out;

endmodule
