`timescale 1ns/1ps

module rosefinch_tb;
  import rv32_model_pkg::*;

  // SPI REGISTERS
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CONFIG = 7'h01;
  localparam bit [6:0] REG_STATUS = 7'h02;
  localparam bit [6:0] REG_MISMATCH_A = 7'h03;
  localparam bit [6:0] REG_RESYNC_CYCLES = 7'h06;
  localparam bit [6:0] REG_RESYNC_CMD = 7'h07;
  localparam bit [6:0] REG_BIST_CTRL = 7'h08;
  localparam bit [6:0] REG_BIST_RESULT = 7'h09;
  localparam bit [6:0] REG_BIST_FAIL_ADDR_0 = 7'h0A;
  localparam bit [6:0] REG_LOAD_ADDR = 7'h10;
  localparam bit [6:0] REG_LOAD_DATA = 7'h11;
  localparam bit [6:0] REG_INJECT_ADDR = 7'h12;
  localparam bit [6:0] REG_INJECT_CTRL = 7'h13;
  localparam bit [6:0] REG_ERR_CLEAR = 7'h14;
  localparam bit [6:0] REG_CHAIN_LENGTH = 7'h15;
  localparam bit [6:0] REG_REVISION = 7'h19;

  localparam bit [31:0] ID_VALUE = 32'h5246_5431;

  // An ECO that changes METAL_REVISION changes the value that the bench expects
`include "revision.vh"
  localparam bit [31:0] REVISION_VALUE = {16'h0000, METAL_REVISION, BASE_REVISION};

  localparam bit [31:0] CONFIG_RESET = 32'h2;
  localparam int STATUS_UNRECOVERABLE = 8;
  localparam int STATUS_READY = 9;
  localparam int STATUS_BIST_BUSY = 10;
  localparam int STATUS_RUNNING = 11;
  localparam int STATUS_REFUSED = 12;
  localparam int RESYNC_BASE = 1036;
  localparam int RESYNC_LIMIT = 1600;
  localparam int REPAIR_COST = 8;
  localparam bit [31:0] RESETS_LAST_ACCESS = 32'h1000_0008;  // last bus access of a pass of the resets program

  // PINS
  logic clk = 0;
  logic rst_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  wire spi_sck, spi_cs_n, spi_mosi, spi_miso;
  wire [15:0] bus_ad;
  wire bus_ale, bus_oe_n, bus_we_n, bus_wait_n, bus_clk_out;
  wire [1:0] bus_cs_n;
  wire [15:0] gpio;
  wire [3:0] irq;
  wire err;

  rosefinch dut (
    .clk(clk), .rst_n(rst_n),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .bus_ad(bus_ad), .bus_ale(bus_ale), .bus_oe_n(bus_oe_n), .bus_we_n(bus_we_n),
    .bus_wait_n(bus_wait_n), .bus_cs_n(bus_cs_n), .bus_clk_out(bus_clk_out),
    .gpio(gpio), .irq(irq), .test_mode(test_mode), .scan_en(scan_en), .err(err)
  );

  bus_model board (
    .clk(clk), .bus_clk_out(bus_clk_out), .bus_ad(bus_ad), .bus_ale(bus_ale),
    .bus_oe_n(bus_oe_n), .bus_we_n(bus_we_n), .bus_cs_n(bus_cs_n), .bus_wait_n(bus_wait_n),
    .gpio(gpio), .irq(irq)
  );

  spi_master spi (.spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso));

  // CLOCK
  real period = 10.0;
  bit clock_held = 0;   // holds clk low, as a tester may in test mode

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = clock_held ? 1'b0 : ~clk;
  end

  // $rtoi truncates, where a cast to int would round a second time
  function automatic int cycles(realtime duration);
    return $rtoi(duration / period + 0.5);
  endfunction

  // REFERENCE MODEL AND PROGRAM IMAGE
  rv32_model model = new();
  bit [31:0] image[0:1540];
  int image_instructions;
  int image_data;
  int unsigned step_budget = 2_000_000;
  int unsigned markers_taken;
  bit verbose;
  string following_test;                 // run that +then starts after this one

  task automatic read_image(string name);
    string cases = "tests/cases/";
    string path;
    void'($value$plusargs("cases=%s", cases));
    foreach (image[i]) image[i] = 0;
    path = {cases, name, ".hex"};
    $readmemh(path, image);
    image_instructions = image[1536][15:0];
    image_data = image[1536][31:16];
    if (image_instructions == 0)
      bench_fail({"program image missing or empty: ", path});
  endtask

  // BUS ACCESSES AGAINST THE MODEL
  bit comparing = 0;
  int unsigned compared;
  bit [31:0] last_address;
  bit [31:0] marker_value[$];
  realtime marker_time[$];
  longint unsigned marker_retired[$];
  bit end_seen;
  bit watching;
  bit [31:0] watched_data;
  realtime watched_writes[$];            // starts of bus writes that carry watched_data

  always @(posedge clk) begin
    while (board.completed.size() != 0)
      check_access(board.completed.pop_front());
  end

  function automatic string describe(bus_access_t access);
    return $sformatf("%s cs%0d %08h data %08h", access.write ? "write" : "read ", access.chip_select,
                     access.address, access.data);
  endfunction

  function automatic bit same_access(bus_access_t expected, bus_access_t seen);
    return expected.chip_select == seen.chip_select && expected.address == seen.address
           && expected.write == seen.write && expected.data == seen.data;
  endfunction

  function automatic void restart_model();
    model.reset();
    for (int i = 0; i < image_instructions; i++) model.imem[i] = image[i];
    for (int i = 0; i < image_data; i++) model.dmem[i] = image[1024 + i];
  endfunction

  function automatic void check_access(board_access_t seen);
    bus_access_t expected;
    if (!comparing)
      bench_fail({"bus access while no program runs: ", describe(seen.access)});
    if (!model.advance_to_bus(step_budget))
      bench_fail({"bus access where the model makes none: ", describe(seen.access), model.history()});
    expected = model.bus_queue.pop_front();
    if (compared == 0 && !same_access(expected, seen.access)) begin
      // The specification allows 16 registers (RV32E) as well as 32. The isa
      // program probes x16 first, so its first access tells them apart.
      model.register_count = 48 - model.register_count;
      restart_model();
      if (model.advance_to_bus(step_budget) && same_access(model.bus_queue[0], seen.access)) begin
        expected = model.bus_queue.pop_front();
        $display("the processor has %0d registers", model.register_count);
      end
      else
        model.register_count = 48 - model.register_count;
    end
    if (!same_access(expected, seen.access))
      bench_fail($sformatf("bus access %0d differs\n  seen     %s\n  expected %s%s", compared,
                           describe(seen.access), describe(expected), model.history()));
    compared++;
    last_address = seen.access.address;
    if (watching && expected.write && expected.data == watched_data)
      watched_writes.push_back(seen.start);
    if (expected.write && expected.address == BOARD_MARKER) begin
      marker_value.push_back(expected.data);
      marker_time.push_back(seen.start);
      marker_retired.push_back(expected.retired);
    end
    if (expected.write && expected.address == BOARD_END) begin
      if (expected.data != 32'h600D)
        bench_fail($sformatf("program ended with code %h", expected.data));
      end_seen = 1;
    end
  endfunction

  // GPIO OUTPUTS AGAINST THE MODEL
  // Pins that the board does not drive must show out & oe of one of the model's
  // states, in order. States may be skipped because two writes can reach the
  // pads in the same bus cycle.
  gpio_state_t gpio_current;
  int unsigned gpio_changes;

  function automatic bit [15:0] gpio_seen(bit [15:0] mask);
    bit [15:0] value;
    for (int i = 0; i < 16; i++) value[i] = gpio[i] === 1'b1;
    return value & mask;
  endfunction

  function automatic bit [15:0] observable(gpio_state_t state, bit [15:0] mask);
    return state.out & state.enable & mask;
  endfunction

  // Takes model states until one matches the pins; 0 when none does.
  function automatic bit follow_gpio(bit [15:0] value, bit [15:0] mask);
    for (int round = 0; round < 64; round++) begin
      while (model.gpio_queue.size() != 0) begin
        gpio_current = model.gpio_queue.pop_front();
        if (observable(gpio_current, mask) == value)
          return 1;
      end
      if (!model.advance_to_gpio(step_budget))
        return 0;
    end
    return 0;
  endfunction

  always @(negedge clk) begin
    if (comparing) begin
      bit [15:0] mask;
      bit [15:0] value;
      mask = ~board.drive_enable;
      value = gpio_seen(mask);
      if (value != observable(gpio_current, mask)) begin
        if (!follow_gpio(value, mask))
          bench_fail($sformatf("gpio pins %h (mask %h) match no state of the model, which is at pc %h with go lines %h%s",
                               value, mask, model.pc, model.drive_value[15:12], model.history()));
        gpio_changes++;
      end
    end
  end

  // ERR AND FORWARDED CLOCK
  // The replicas' outputs start to disagree at a bus edge, err rises three clk
  // edges later, and the bus cycle that began in between is the stretched one.
  bit monitoring = 0;
  realtime err_rise;
  realtime err_rises[$];
  realtime err_falls[$];
  realtime err_delays[$];                // from the last rise of bus_clk_out
  string err_phases[$];                  // cycle in progress three clk cycles before
  realtime err_cycle_starts[$];          // its start
  string err_next_phases[$];             // cycle in progress one clk cycle before
  realtime err_next_starts[$];
  bit [31:0] err_addresses[$];           // address of the board's last access
  realtime clock_rise;
  realtime clock_fall;
  realtime stretch_start[$];
  realtime stretch_end[$];

  always @(posedge err) if (monitoring) begin
    err_rise = $realtime;
    err_rises.push_back(err_rise);
    err_delays.push_back(err_rise - clock_rise);
    err_phases.push_back(board.phase_at(err_rise - 3 * period + 0.5));
    err_cycle_starts.push_back(board.cycle_start(err_rise - 3 * period + 0.5));
    err_next_phases.push_back(board.phase_at(err_rise - period + 0.5));
    err_next_starts.push_back(board.cycle_start(err_rise - period + 0.5));
    err_addresses.push_back(board.address);
  end

  always @(posedge bus_clk_out) clock_rise = $realtime;

  always @(negedge err) if (monitoring && err_rises.size() > err_falls.size())
    err_falls.push_back($realtime);

  always @(negedge bus_clk_out) clock_fall = $realtime;

  always @(posedge bus_clk_out) if (monitoring && $realtime - clock_fall > 4 * period) begin
    stretch_start.push_back(clock_fall);
    stretch_end.push_back($realtime);
  end

  // Bus and GPIO outputs hold while bus_clk_out is stopped. They are sampled
  // in mid cycle, so that a change at the restart edge is never taken for a
  // change in the stretch. The unrecoverable stop idles the bus on purpose,
  // and GPIO pins count only where the board leaves them to the chip.
  logic [20:0] held_bus;
  logic [15:0] held_gpio;
  bit [15:0] held_free;
  realtime held_fall = -1;
  int unsigned hold_failures;

  always @(negedge clk) begin
    logic [20:0] bus_pins;
    bit [15:0] free;
    bit changed;
    bit stopped;
    bus_pins = {bus_ad, bus_ale, bus_oe_n, bus_we_n, bus_cs_n};
    free = ~board.drive_enable;
    stopped = bus_clk_out === 1'b0 && clock_fall > clock_rise;
    changed = bus_pins !== held_bus;
    for (int i = 0; i < 16; i++)
      if (free[i] && held_free[i] && gpio[i] !== held_gpio[i]) changed = 1;
    if (monitoring && !board.abandon_allowed && stopped && held_fall == clock_fall && changed) begin
      hold_failures++;
      if (hold_failures <= 4)
        check_fail($sformatf("outputs changed while bus_clk_out was stopped: bus %h gpio %h, %h and %h before",
                             bus_pins, gpio, held_bus, held_gpio));
    end
    held_fall = stopped ? clock_fall : -1;
    held_bus = bus_pins;
    held_gpio = gpio;
    held_free = free;
  end

  function automatic void clear_monitors();
    err_rises.delete();
    err_falls.delete();
    err_phases.delete();
    err_delays.delete();
    err_cycle_starts.delete();
    err_next_phases.delete();
    err_next_starts.delete();
    err_addresses.delete();
    stretch_start.delete();
    stretch_end.delete();
  endfunction

  // SPI ACCESS
  // Every register access is made by the process below, and the tasks only
  // hand it their request and wait. Verilator builds a task into each place
  // that calls it, and with over a thousand calls a frame loop in each made
  // most of the bench's C++. The tasks that many steps share further down
  // run in processes of their own the same way. Each request is counted in
  // calls and each answer in returns, on which all of these processes wait,
  // because every further event that a process waits on costs Verilator
  // time in every evaluation.
  int unsigned calls;
  int unsigned returns;

  typedef enum {ACCESS_READ, ACCESS_WRITE, ACCESS_EXPECT, ACCESS_CHECK} access_kind_t;

  access_kind_t access_kind;
  bit [6:0] access_register;
  bit [31:0] access_mask;
  bit [31:0] access_value;
  bit [31:0] access_seen;
  string access_what;
  int unsigned access_requests;
  int unsigned access_served;

  initial forever begin
    string text;
    while (access_requests == access_served) @(calls);
    if (access_kind == ACCESS_WRITE)
      spi.write(access_register, access_value);
    else begin
      spi.read(access_register, access_seen);
      if (access_kind != ACCESS_READ && (access_seen & access_mask) != (access_value & access_mask)) begin
        text = $sformatf("%s: register %02h reads %h, %h expected under mask %h", access_what, access_register,
                         access_seen, access_value, access_mask);
        if (access_kind == ACCESS_EXPECT)
          bench_fail(text);
        else
          check_fail(text);
      end
    end
    access_served++;
    returns++;
  end

  task automatic register_access(access_kind_t kind, bit [6:0] register, bit [31:0] mask, bit [31:0] value,
                                 string what, output bit [31:0] seen);
    if (access_requests != access_served)
      bench_fail("two register accesses at once");
    access_kind = kind;
    access_register = register;
    access_mask = mask;
    access_value = value;
    access_what = what;
    access_requests++;
    calls++;
    while (access_served != access_requests) @(returns);
    seen = access_seen;
  endtask

  task automatic spi_read(bit [6:0] register, output bit [31:0] value);
    register_access(ACCESS_READ, register, 0, 0, "", value);
  endtask

  task automatic spi_write(bit [6:0] register, bit [31:0] value);
    bit [31:0] unused;
    register_access(ACCESS_WRITE, register, 0, value, "", unused);
  endtask

  task automatic expect_register(bit [6:0] register, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] unused;
    register_access(ACCESS_EXPECT, register, mask, value, what, unused);
  endtask

  task automatic expect_accepted(string what);
    expect_register(REG_STATUS, 1 << STATUS_REFUSED, 0, {what, " was refused"});
  endtask

  task automatic expect_refused(string what);
    expect_register(REG_STATUS, 1 << STATUS_REFUSED, 1 << STATUS_REFUSED, {what, " was not refused"});
  endtask

  // RESET, LOAD AND START
  // rst_n starts high for six clk cycles. A two-state simulator starts every
  // flop at zero, so the reset synchronizer must first come out of reset
  // before its falling output can reset the flops behind it.
  task automatic chip_reset(realtime low_time);
    if ($realtime < 60)
      #(60 - $realtime);
    assert_reset();
    #(low_time);
    rst_n = 1;
  endtask

  // The board judges the bus only from the first reset on.
  function automatic void assert_reset();
    comparing = 0;
    monitoring = 0;
    rst_n = 0;
    board.abort();
    board.checking = 1;
  endfunction

  task automatic wait_ready();
    bit [31:0] status;
    for (int poll = 0; poll < 20; poll++) begin
      spi_read(REG_STATUS, status);
      if (status[STATUS_READY]) return;
    end
    bench_fail("STATUS.ready not set after the memory clear");
  endtask

  task automatic load_words(int macro, int first, int count);
    spi_write(REG_LOAD_ADDR, macro << 16);
    for (int i = 0; i < count; i++)
      spi_write(REG_LOAD_DATA, image[first + i]);
  endtask

  task automatic load_program_body(string name);
    read_image(name);
    load_words(0, 0, image_instructions);
    if (image_data > 0)
      load_words(1, 1024, image_data);
    expect_accepted("program load");
  endtask

  string load_program_name;
  int unsigned load_program_requests;
  int unsigned load_program_served;

  initial forever begin
    while (load_program_requests == load_program_served) @(calls);
    load_program_body(load_program_name);
    load_program_served++;
    returns++;
  end

  task automatic load_program(string name);
    load_program_name = name;
    load_program_requests++;
    calls++;
    while (load_program_served != load_program_requests) @(returns);
  endtask

  task automatic start_program(string name);
    load_program(name);
    start_loaded(name);
  endtask

  task automatic start_loaded_body(string name = "");
    restart_model();
    board.clear();
    gpio_current.out = 0;
    gpio_current.enable = 0;
    marker_value.delete();
    marker_time.delete();
    marker_retired.delete();
    end_seen = 0;
    compared = 0;
    gpio_changes = 0;
    markers_taken = 0;
    clear_monitors();
    comparing = 1;
    monitoring = 1;
    spi_write(REG_CONFIG, 3);
    if (verbose) begin
      bit [31:0] status;
      spi_read(REG_STATUS, status);
      $display("%t: program %s started, STATUS %h", $realtime, name, status);
    end
  endtask

  string start_loaded_name;
  int unsigned start_loaded_requests;
  int unsigned start_loaded_served;

  initial forever begin
    while (start_loaded_requests == start_loaded_served) @(calls);
    start_loaded_body(start_loaded_name);
    start_loaded_served++;
    returns++;
  end

  task automatic start_loaded(string name = "");
    start_loaded_name = name;
    start_loaded_requests++;
    calls++;
    while (start_loaded_served != start_loaded_requests) @(returns);
  endtask

  task automatic boot_body(string name);
    chip_reset(100);
    wait_ready();
    start_program(name);
  endtask

  string boot_name;
  int unsigned boot_requests;
  int unsigned boot_served;

  initial forever begin
    while (boot_requests == boot_served) @(calls);
    boot_body(boot_name);
    boot_served++;
    returns++;
  end

  task automatic boot(string name);
    boot_name = name;
    boot_requests++;
    calls++;
    while (boot_served != boot_requests) @(returns);
  endtask

  // PROGRAM HANDSHAKE

  task automatic wait_marker_body(bit [31:0] value, realtime timeout = 2_000_000);
    realtime limit;
    limit = $realtime + timeout;
    while (marker_value.size() <= markers_taken && $realtime < limit)
      @(posedge clk);
    if (marker_value.size() <= markers_taken) begin
      bit [31:0] status;
      spi_read(REG_STATUS, status);
      bench_fail($sformatf("marker %0d not reached (STATUS %h, err %b, %0d bus_clk_out edges)", value, status,
                           err, board.edges));
    end
    if (marker_value[markers_taken] != value)
      bench_fail($sformatf("marker %0d reached where %0d was due", marker_value[markers_taken], value));
    markers_taken++;
  endtask

  bit [31:0] wait_marker_value;
  realtime wait_marker_timeout;
  int unsigned wait_marker_requests;
  int unsigned wait_marker_served;

  initial forever begin
    while (wait_marker_requests == wait_marker_served) @(calls);
    wait_marker_body(wait_marker_value, wait_marker_timeout);
    wait_marker_served++;
    returns++;
  end

  task automatic wait_marker(bit [31:0] value, realtime timeout = 2_000_000);
    wait_marker_value = value;
    wait_marker_timeout = timeout;
    wait_marker_requests++;
    calls++;
    while (wait_marker_served != wait_marker_requests) @(returns);
  endtask

  // Toggles the go line (gpio[15]) with a command on gpio[14:12].
  task automatic go(int command);
    bit [15:0] value;
    value = board.drive_value;
    value[15] = !value[15];
    value[14:12] = command;
    #1;
    board.drive_value = value;
    model.drive_value[15:12] = value[15:12];
  endtask

  task automatic wait_end(realtime timeout);
    realtime limit;
    limit = $realtime + timeout;
    while (!end_seen && $realtime < limit)
      @(posedge clk);
    if (!end_seen)
      bench_fail($sformatf("program did not end within %t (%0d bus accesses compared, %0d bus_clk_out edges, err %b)",
                           timeout, compared, board.edges, err));
  endtask

  // After the end marker: nothing more on the bus, nothing more in the model,
  // and the pins show the model's last gpio state.
  task automatic final_checks();
    int unsigned count;
    count = compared;
    #2000;
    if (compared != count || board.completed.size() != 0)
      bench_fail("bus access after the end of the program");
    if (model.advance_to_bus(20000))
      bench_fail({"the model makes a bus access that the chip did not: ",
                  describe(model.bus_queue[0]), model.history()});
    if (model.gpio_queue.size() != 0)
      gpio_current = model.gpio_queue[$];
    if (gpio_seen(~board.drive_enable) != (gpio_current.out & gpio_current.enable & ~board.drive_enable))
      bench_fail("gpio pins differ from the model at the end");
    $display("compared %0d bus accesses and %0d gpio changes with the model", compared, gpio_changes);
  endtask

  task automatic expect_quiet();
    bit [31:0] value;
    for (int replica = 0; replica < 3; replica++)
      expect_register(REG_MISMATCH_A + replica, 32'hFFFF_FFFF, 0, "mismatch counter");
    expect_register(REG_STATUS, 32'h107, 0, "status after a quiet run");
    if (err_rises.size() != 0)
      bench_fail("err rose in a run without faults");
  endtask

  // A failed check that lets the run go on, so that the later checks are
  // still made. The run still ends as failed.
  int unsigned failures;

  function automatic void check_fail(string text);
    $display("BENCH FAIL at %t: %s", $realtime, text);
    failures++;
  endfunction

  task automatic pass();
    $display("run ended at %t", $realtime);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  endtask

  // RECOVERY RECORDS
  typedef struct {
    bit [31:0] mismatch[3];
    bit [31:0] resync_cycles;
    bit [31:0] status;
    int err_count;
  } snapshot_t;

  bit [31:0] chain_length;
  int resync_maximum;
  scrub_model scrub_state;
  realtime last_err_rise;
  realtime last_stretch_start;
  realtime last_restart;
  realtime last_cycle_start;
  string last_next_phase;
  realtime last_next_start;
  string recovery_log[$];

  task automatic take_snapshot_body(output snapshot_t snapshot);
    for (int replica = 0; replica < 3; replica++)
      spi_read(REG_MISMATCH_A + replica, snapshot.mismatch[replica]);
    spi_read(REG_RESYNC_CYCLES, snapshot.resync_cycles);
    spi_read(REG_STATUS, snapshot.status);
    snapshot.err_count = err_rises.size();
  endtask

  snapshot_t take_snapshot_snapshot;
  int unsigned take_snapshot_requests;
  int unsigned take_snapshot_served;

  initial forever begin
    while (take_snapshot_requests == take_snapshot_served) @(calls);
    take_snapshot_body(take_snapshot_snapshot);
    take_snapshot_served++;
    returns++;
  end

  task automatic take_snapshot(output snapshot_t snapshot);
    take_snapshot_requests++;
    calls++;
    while (take_snapshot_served != take_snapshot_requests) @(returns);
    snapshot = take_snapshot_snapshot;
  endtask

  function automatic string replica_name(int replica);
    return replica == 1 ? "A" : replica == 2 ? "B" : "C";
  endfunction

  // Checks one recovery of the replica (1 A, 2 B, 3 C) and returns the phase
  // of the bus cycle in which the disagreement arrived. RESYNC_CYCLES counts
  // from the first cycle of the disagreement, three clk edges before err
  // rises, to the restart of bus_clk_out.
  task automatic check_recovery_body(int replica, snapshot_t earlier, snapshot_t later, int repairs,
                                     output string phase);
    int resync, low, high, last, limit;
    realtime rise;
    for (int other = 1; other <= 3; other++) begin
      int expected;
      expected = earlier.mismatch[other - 1] + (other == replica ? 1 : 0);
      if (later.mismatch[other - 1] != expected)
        check_fail($sformatf("MISMATCH_%s is %0d, %0d expected", replica_name(other),
                             later.mismatch[other - 1], expected));
    end
    if (later.err_count != earlier.err_count + 1)
      bench_fail($sformatf("%0d err pulses for one disagreement", later.err_count - earlier.err_count));
    if (later.status[5:4] != replica || later.status[2:0] != 0 || later.status[STATUS_UNRECOVERABLE]
        || !later.status[STATUS_RUNNING])
      bench_fail($sformatf("STATUS %h after the recovery of replica %s", later.status, replica_name(replica)));
    last = err_rises.size() - 1;
    if (err_falls.size() != err_rises.size())
      bench_fail("err still high after the recovery");
    resync = later.resync_cycles;
    rise = err_rises[last];
    high = cycles(err_falls[last] - rise);
    low = -1;
    foreach (stretch_end[i])
      if (stretch_start[i] > rise - 3 * period && stretch_start[i] < rise + 3 * period) begin
        low = cycles(stretch_end[i] - stretch_start[i]);
        last_stretch_start = stretch_start[i];
        last_restart = stretch_end[i];
      end
    last_err_rise = err_rises[last];
    last_cycle_start = err_cycle_starts[last];
    last_next_phase = err_next_phases[last];
    last_next_start = err_next_starts[last];
    phase = err_phases[last];
    limit = RESYNC_BASE + chain_length + REPAIR_COST * repairs;
    recovery_log.push_back($sformatf("replica %s: flag in %s, err %0.1f ns after bus_clk_out rose, RESYNC_CYCLES %0d, bus_clk_out low %0d, err high %0d cycles",
                                     replica_name(replica), phase, err_delays[last], resync, low, high));
    $display("recovery of %s", recovery_log[$]);
    if (resync == 0 || resync > limit || resync > RESYNC_LIMIT)
      check_fail($sformatf("RESYNC_CYCLES %0d over the limit %0d", resync, limit < RESYNC_LIMIT ? limit : RESYNC_LIMIT));
    if (low < 0)
      bench_fail("no stretched bus_clk_out cycle around the rise of err");
    if (last_stretch_start - rise > 0.5 || rise - last_stretch_start > 0.5)
      check_fail($sformatf("bus_clk_out stopped %0.1f ns after err rose, at the same clk edge expected",
                           last_stretch_start - rise));
    if (cycles(last_restart - rise) + 3 != resync)
      check_fail($sformatf("%0d clk edges from the rise of err to the restart of bus_clk_out, RESYNC_CYCLES %0d, %0d expected",
                           cycles(last_restart - rise), resync, cycles(last_restart - rise) + 3));
    if (err_falls[last] - last_restart > 0.5 || last_restart - err_falls[last] > 0.5)
      check_fail($sformatf("err fell %0.1f ns after bus_clk_out restarted, at the release edge expected",
                           err_falls[last] - last_restart));
    if (resync > resync_maximum)
      resync_maximum = resync;
  endtask

  int check_recovery_replica;
  snapshot_t check_recovery_earlier;
  snapshot_t check_recovery_later;
  int check_recovery_repairs;
  string check_recovery_phase;
  int unsigned check_recovery_requests;
  int unsigned check_recovery_served;

  initial forever begin
    while (check_recovery_requests == check_recovery_served) @(calls);
    check_recovery_body(check_recovery_replica, check_recovery_earlier, check_recovery_later, check_recovery_repairs,
                        check_recovery_phase);
    check_recovery_served++;
    returns++;
  end

  task automatic check_recovery(int replica, snapshot_t earlier, snapshot_t later, int repairs, output string phase);
    check_recovery_replica = replica;
    check_recovery_earlier = earlier;
    check_recovery_later = later;
    check_recovery_repairs = repairs;
    check_recovery_requests++;
    calls++;
    while (check_recovery_served != check_recovery_requests) @(returns);
    phase = check_recovery_phase;
  endtask

  // FAULT PROGRAM STEPS
  // The program waits at checkpoint 1. The bench writes INJECT_ADDR, lets the
  // program run its traffic loop and writes INJECT_CTRL meanwhile, then lets
  // it run table A (command 1) or table B (command 2) and its dump, and finds
  // it back at checkpoint 1.
  task automatic fault_step_body(bit [31:0] inject_address, bit [31:0] inject_control, int command);
    spi_write(REG_INJECT_ADDR, inject_address);
    go(1);
    spi_write(REG_INJECT_CTRL, inject_control);
    expect_accepted("INJECT_CTRL");
    wait_marker(2);
    go(command);
    wait_marker(1);
  endtask

  bit [31:0] fault_step_inject_address;
  bit [31:0] fault_step_inject_control;
  int fault_step_command;
  int unsigned fault_step_requests;
  int unsigned fault_step_served;

  initial forever begin
    while (fault_step_requests == fault_step_served) @(calls);
    fault_step_body(fault_step_inject_address, fault_step_inject_control, fault_step_command);
    fault_step_served++;
    returns++;
  end

  task automatic fault_step(bit [31:0] inject_address, bit [31:0] inject_control, int command);
    fault_step_inject_address = inject_address;
    fault_step_inject_control = inject_control;
    fault_step_command = command;
    fault_step_requests++;
    calls++;
    while (fault_step_served != fault_step_requests) @(returns);
  endtask

  task automatic sram_fault(int replica, bit data_macro, int word, int bit_number, int command,
                            int repairs, output string phase);
    snapshot_t earlier, later;
    take_snapshot(earlier);
    fault_step((bit_number << 16) | word, (1 << 8) | (data_macro << 4) | replica, command);
    take_snapshot(later);
    check_recovery(replica, earlier, later, repairs, phase);
  endtask

  // Inverts chain positions of one replica until one of them reaches the bus.
  // A position that holds a flop which the program never reads shows nothing,
  // and the next injection's rotation clears it.
  task automatic chain_fault(int replica, int command, int repairs, int seed);
    snapshot_t earlier, later;
    string phase;
    for (int attempt = 0; attempt < 8; attempt++) begin
      int chain, position;
      chain = (attempt + seed) % 4;
      position = (chain_length * (2 * attempt + 1 + seed)) / 17 % chain_length;
      take_snapshot(earlier);
      fault_step((chain << 16) | position, (1 << 9) | replica, command);
      take_snapshot(later);
      if (later.mismatch[replica - 1] != earlier.mismatch[replica - 1] || later.err_count != earlier.err_count) begin
        $display("chain %0d cycle %0d of replica %s reached the bus", chain, position, replica_name(replica));
        check_recovery(replica, earlier, later, repairs, phase);
        return;
      end
      $display("chain %0d cycle %0d of replica %s left no trace on the bus", chain, position, replica_name(replica));
    end
    bench_fail("no chain injection reached the bus in eight attempts");
  endtask

  task automatic read_chain_length();
    spi_read(REG_CHAIN_LENGTH, chain_length);
    $display("CHAIN_LENGTH %0d", chain_length);
    if (chain_length == 0 || chain_length > 540)
      bench_fail("CHAIN_LENGTH outside 1 to 540");
  endtask

  task automatic finish_fault_program();
    go(0);
    wait_end(200_000);
    final_checks();
    if (resync_maximum > 0 && following_test == "")
      $display("FIGURE resync_cycles %0d", resync_maximum);
  endtask

  function automatic int table_a_word(int entry, int field);
    return image[1538] + 3 * entry + field;
  endfunction

  function automatic int table_b_word(int entry);
    return image[1539] + entry;
  endfunction

  // READ BACK OF SRAM WORDS
  task automatic read_back(int replica, int macro, int word, output bit [31:0] value);
    spi_write(REG_LOAD_ADDR, ((replica - 1) << 20) | (macro << 16) | word);
    spi_read(REG_LOAD_DATA, value);
  endtask

  // RUNS
  task automatic run_isa();
    boot("isa");
    wait_end(5_000_000);
    final_checks();
    expect_quiet();
    $display("model took %0d traps", model.traps);
  endtask

  task automatic run_workload();
    int instructions, elapsed, ipc;
    boot("workload");
    wait_end(5_000_000);
    final_checks();
    expect_quiet();
    if (marker_value.size() != 2)
      bench_fail("workload markers missing");
    instructions = marker_retired[1] - marker_retired[0];
    elapsed = cycles(marker_time[1] - marker_time[0]);
    ipc = (longint'(instructions) * 1000) / elapsed;
    $display("workload: %0d instructions in %0d cycles", instructions, elapsed);
    $display("FIGURE ipc_permille %0d", ipc);

    // Power window: the sustained section between the two marker writes
    $display("FIGURE workload_start_ns %0d", longint'(marker_time[0]));
    $display("FIGURE workload_end_ns %0d", longint'(marker_time[1]));
    if (ipc < 900)
      $display("ipc_permille %0d is below the goal of 900", ipc);
  endtask

  task automatic run_bus();
    board.wait_mode = 1;
    board.wait_noise = 1;
    boot("bus");
    wait_end(5_000_000);
    final_checks();
    expect_quiet();
    foreach (board.waits_seen_d1[i])
      $display("wait states %0d: %0d before D1, %0d before D2", i, board.waits_seen_d1[i], board.waits_seen_d2[i]);
    $display("cs0: %0d reads %0d writes, cs1: %0d reads %0d writes", board.reads_by_select[0],
             board.writes_by_select[0], board.reads_by_select[1], board.writes_by_select[1]);
    for (int i = 0; i < 4; i++)
      if (i != 2 && (board.waits_seen_d1[i] == 0 || board.waits_seen_d2[i] == 0))
        bench_fail($sformatf("no access with %0d wait states", i));
    for (int select = 0; select < 2; select++)
      if (board.reads_by_select[select] == 0 || board.writes_by_select[select] == 0)
        bench_fail($sformatf("no read or no write on cs%0d", select));
  endtask

  task automatic run_irq();
    boot("irq");
    wait_end(5_000_000);
    final_checks();
    expect_quiet();
    if (gpio_changes < 5)
      bench_fail("too few gpio changes seen");
    $display("model took %0d traps", model.traps);
  endtask

  task automatic run_march();
    bit [31:0] value;
    int macro_words[2] = '{1024, 512};

    // A frame that starts as rst_n rises, before the first clk edge, is
    // dropped whole: neither taken nor refused. The next frame is served.
    @(negedge clk);
    chip_reset(100);
    spi_write(REG_CONFIG, 3);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the frame after one dropped at reset");
    expect_register(REG_STATUS, (1 << STATUS_REFUSED) | (1 << STATUS_RUNNING), 0,
                    "STATUS after a frame dropped at reset");
    expect_register(REG_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "CONFIG after a frame dropped at reset");

    // run, then a load, refused before ready, each in a frame that starts
    // after the first clk edge behind the rise of rst_n
    for (int attempt = 0; attempt < 2; attempt++) begin
      @(negedge clk);
      chip_reset(100);
      @(posedge clk);
      #1;
      spi_write(attempt == 0 ? REG_CONFIG : REG_LOAD_DATA, attempt == 0 ? 32'h3 : 32'hDEAD_BEEF);
      spi_read(REG_STATUS, value);
      if (value[STATUS_READY])
        bench_fail("ready set within 6 us of reset, before the memory clear can end");
      if (!value[STATUS_REFUSED])
        check_fail($sformatf("%s before ready did not set STATUS bit 12 (STATUS %h)",
                             attempt == 0 ? "run" : "LOAD_DATA", value));
      wait_ready();
      if (attempt == 0) begin
        expect_register(REG_STATUS, 1 << STATUS_RUNNING, 0, "STATUS after run was set before ready");
        expect_register(REG_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "CONFIG after run was refused");
      end
    end
    expect_register(REG_LOAD_ADDR, 32'hFFFF_FFFF, 0, "LOAD_ADDR after a LOAD_DATA refused before ready");

    // REVISION, and writes that change neither it nor STATUS bit 12, set here by the refused LOAD_DATA
    expect_register(REG_REVISION, 32'hFFFF_FFFF, REVISION_VALUE, "REVISION after reset");
    spi_write(REG_REVISION, ~REVISION_VALUE);
    expect_register(REG_REVISION, 32'hFFFF_FFFF, REVISION_VALUE, "REVISION after a write");
    expect_register(REG_STATUS, 1 << STATUS_REFUSED, 1 << STATUS_REFUSED, "STATUS bit 12 after a write of REVISION");
    for (int replica = 1; replica <= 3; replica++)
      for (int macro = 0; macro < 2; macro++)
        foreach (macro_words[i]) begin
          int word;
          word = i == 0 ? 0 : macro_words[macro] - 1;
          read_back(replica, macro, word, value);
          if (value != 0)
            bench_fail($sformatf("replica %s macro %0d word %0d is %h after the clear",
                                 replica_name(replica), macro, word, value));
        end

    // March test on all six macros
    spi_write(REG_BIST_CTRL, 1);
    expect_accepted("BIST_CTRL");
    expect_register(REG_STATUS, 1 << STATUS_BIST_BUSY, 1 << STATUS_BIST_BUSY, "STATUS during the March test");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during the March test");
    for (int poll = 0; poll < 200; poll++) begin
      spi_read(REG_BIST_CTRL, value);
      if (value[1]) break;
    end
    if (!value[1] || value[0])
      bench_fail($sformatf("March test not done: BIST_CTRL %h", value));

    // every failing macro is named before the run ends
    spi_read(REG_BIST_RESULT, value);
    for (int macro = 0; macro < 6; macro++) begin
      bit [31:0] address;
      spi_read(REG_BIST_FAIL_ADDR_0 + macro, address);
      if (value[macro] || address[31])
        check_fail($sformatf("March test failed in replica %s %s SRAM (macro %0d) at word %0d: BIST_RESULT %h, BIST_FAIL_ADDR_%0d %h",
                             replica_name(macro / 2 + 1), macro % 2 ? "data" : "instruction", macro, address[9:0],
                             value, macro, address));
    end
    if ((value & 32'h13F) != 32'h100)
      bench_fail($sformatf("BIST_RESULT %h after the March test, %h expected", value, 32'h100));
    expect_register(REG_STATUS, 1 << STATUS_BIST_BUSY, 0, "STATUS after the March test");
    $display("March test passed on all six macros");

    // zero again, load and read back from every replica
    spi_write(REG_BIST_CTRL, 2);
    for (int poll = 0; poll < 20; poll++) begin
      spi_read(REG_BIST_CTRL, value);
      if (value[1] && !value[0]) break;
    end
    load_program("march");
    for (int replica = 1; replica <= 3; replica++) begin
      for (int i = 0; i < image_instructions; i++) begin
        read_back(replica, 0, i, value);
        if (value != image[i])
          bench_fail($sformatf("replica %s instruction word %0d reads %h, %h loaded", replica_name(replica), i, value, image[i]));
      end
      for (int i = 0; i < image_data; i++) begin
        read_back(replica, 1, i, value);
        if (value != image[1024 + i])
          bench_fail($sformatf("replica %s data word %0d reads %h, %h loaded", replica_name(replica), i, value, image[1024 + i]));
      end
      read_back(replica, 1, image_data, value);
      if (value != 0)
        bench_fail("data word after the program is not zero after the clear");
    end
    $display("program read back from all three replicas");
    spi_write(REG_REVISION, 32'h0000_0000);
    expect_register(REG_STATUS, 1 << STATUS_REFUSED, 0, "STATUS bit 12 after a write of REVISION");
    expect_register(REG_REVISION, 32'hFFFF_FFFF, REVISION_VALUE, "REVISION after a write of 0");
    start_loaded();
    wait_end(1_000_000);
    final_checks();
    expect_quiet();
  endtask

  task automatic run_resync(int replica);
    string phase;
    board.wait_mode = 1;
    boot("fault");
    read_chain_length();
    wait_marker(1);
    sram_fault(replica, 1, table_a_word(5, 1), 9, 1, 0, phase);
    sram_fault(replica, 0, image[1537], 20, 1, 0, phase);
    chain_fault(replica, 1, 0, replica);
    if (replica == 2)
      scrub_by_command();
    clear_mismatch(replica);
    corrupt_replica(replica);
  endtask

  // FLOPS AND MEMORY CORRUPTED TOGETHER
  // A table B data word and the table B store instruction are upset in one
  // replica, and a chain position of that replica is inverted during a pass
  // over table A, which reads neither word. The recovery that the flop starts
  // must repair all three, so the pass over table B that follows shows no
  // second disagreement. The chain attempts that leave no trace are cleared
  // by the rotation of the next one.
  // Runs with the fault program stopped at marker 1 and its image read, and ends the program.
  task automatic corrupt_replica(int replica);
    snapshot_t earlier, later;
    bit [31:0] words[3];
    bit [31:0] data_value, code_value;
    int data_word, data_bit, code_word, code_bit, pins;
    string name;
    name = replica_name(replica);
    data_word = table_b_word(9);
    data_bit = 6 * replica + 1;
    code_word = image[1540];
    code_bit = 28;                       // offset bit 8 of the store, which moves it off its address
    data_value = image[1024 + data_word];
    code_value = image[code_word];
    watched_data = data_value;
    watched_writes.delete();
    watching = 1;
    take_snapshot(earlier);

    // latent upsets, in the one replica only
    fault_step((data_bit << 16) | data_word, (1 << 8) | (1 << 4) | replica, 1);
    fault_step((code_bit << 16) | code_word, (1 << 8) | replica, 1);
    if (err_rises.size() != earlier.err_count || watched_writes.size() != 0)
      bench_fail("a latent upset was read before the flop upset");
    words = '{data_value, data_value, data_value};
    words[replica - 1] ^= 1 << data_bit;
    expect_words(1, data_word, words, "latent data upset");
    words = '{code_value, code_value, code_value};
    words[replica - 1] ^= 1 << code_bit;
    expect_words(0, code_word, words, "latent instruction upset");
    $display("corruption of replica %s: data word %0d bit %0d and instruction word %0d bit %0d read back upset in %s alone",
             name, data_word, data_bit, code_word, code_bit, name);

    // flop upset and its recovery
    chain_fault(replica, 1, 0, replica + 3);
    pins = cycles(last_restart - last_err_rise) + 3;
    if (pins > RESYNC_LIMIT)
      check_fail($sformatf("recovery of %0d cycles at the pins, over %0d", pins, RESYNC_LIMIT));

    // table B reads both latent words, then the program ends
    go(1);
    wait_marker(2);
    go(2);
    wait_marker(1);
    finish_fault_program();
    watching = 0;

    // one event for all three upsets
    take_snapshot(later);
    for (int other = 1; other <= 3; other++)
      if (later.mismatch[other - 1] != earlier.mismatch[other - 1] + (other == replica ? 1 : 0))
        check_fail($sformatf("MISMATCH_%s went from %0d to %0d over the corruption of %s", replica_name(other),
                             earlier.mismatch[other - 1], later.mismatch[other - 1], name));
    if (later.err_count != earlier.err_count + 1)
      check_fail($sformatf("%0d err pulses over the corruption of %s, one expected", later.err_count - earlier.err_count,
                           name));
    $display("corruption of replica %s counted: MISMATCH_A %0d to %0d, MISMATCH_B %0d to %0d, MISMATCH_C %0d to %0d, %0d err pulses, RESYNC_CYCLES %0d, %0d cycles at the pins",
             name, earlier.mismatch[0], later.mismatch[0], earlier.mismatch[1], later.mismatch[1], earlier.mismatch[2],
             later.mismatch[2], later.err_count - earlier.err_count, later.resync_cycles, pins);

    // latent words read after the release
    if (watched_writes.size() == 0)
      check_fail($sformatf("table B data word %0d (%h) never reached the bus", data_word, data_value));
    else if (watched_writes[0] < last_restart)
      check_fail($sformatf("table B data word %0d reached the bus at %t, before the release at %t", data_word,
                           watched_writes[0], last_restart));
    else
      $display("corruption of replica %s: table B data word %0d written to the bus %0d times, first at %t, %0d cycles after the release",
               name, data_word, watched_writes.size(), watched_writes[0], cycles(watched_writes[0] - last_restart));

    // words repaired in the faulty replica
    words = '{data_value, data_value, data_value};
    expect_words(1, data_word, words, "repaired data word");
    words = '{code_value, code_value, code_value};
    expect_words(0, code_word, words, "repaired instruction word");
    $display("corruption of replica %s: repaired, data word %0d and instruction word %0d equal in A, B and C", name,
             data_word, code_word);
  endtask

  // Writes to the other counters leave the replica's count alone, and a
  // write of its own clears it, whatever the value written.
  task automatic clear_mismatch(int replica);
    snapshot_t earlier;
    take_snapshot(earlier);
    if (earlier.mismatch[replica - 1] == 0)
      bench_fail($sformatf("MISMATCH_%s is 0 before the clear", replica_name(replica)));
    for (int other = 1; other <= 3; other++)
      if (other != replica)
        spi_write(REG_MISMATCH_A + other - 1, 32'hFFFF_FFFF);
    expect_register(REG_MISMATCH_A + replica - 1, 32'hFFFF_FFFF, earlier.mismatch[replica - 1],
                    "MISMATCH after writes to the other counters");
    spi_write(REG_MISMATCH_A + replica - 1, 32'h0000_5A5A);
    expect_accepted("MISMATCH write");
    for (int other = 1; other <= 3; other++)
      expect_register(REG_MISMATCH_A + other - 1, 32'hFFFF_FFFF, 0, "MISMATCH after the clear");
  endtask

  // A RESYNC_CMD from A into B, used as a scrub, overwrites latent upsets in
  // B. It counts no mismatch and leaves err low. The accepting edge is not
  // seen at the pins. RESYNC_CYCLES counts from two edges before it, and it
  // is the stop edge or the bus edge before, so the count lies 2 or 3 above
  // the time that bus_clk_out stays low.
  task automatic scrub_by_command();
    snapshot_t earlier, later;
    bit [31:0] words[3];
    int low;
    fault_step((4 << 16) | 500, (1 << 8) | (1 << 4) | 2, 1);
    fault_step((9 << 16) | 900, (1 << 8) | 2, 1);
    words = '{0, 1 << 4, 0};
    expect_words(1, 500, words, "latent upset in B");
    words = '{0, 1 << 9, 0};
    expect_words(0, 900, words, "latent upset in B");
    take_snapshot(earlier);
    go(1);
    spi_write(REG_RESYNC_CMD, (2 << 4) | 1);
    expect_accepted("RESYNC_CMD");
    wait_marker(2);
    go(1);
    wait_marker(1);
    take_snapshot(later);
    if (later.mismatch[0] != earlier.mismatch[0] || later.mismatch[1] != earlier.mismatch[1]
        || later.mismatch[2] != earlier.mismatch[2] || later.err_count != earlier.err_count)
      bench_fail("a resync command counted a mismatch or raised err");
    low = -1;
    if (stretch_end.size() != 0)
      low = cycles(stretch_end[$] - stretch_start[$]);
    $display("RESYNC_CMD scrub of B: RESYNC_CYCLES %0d, bus_clk_out low %0d cycles", later.resync_cycles, low);
    if (low < 0 || later.resync_cycles < low + 2 || later.resync_cycles > low + 3
        || later.resync_cycles > RESYNC_BASE + chain_length)
      check_fail($sformatf("RESYNC_CYCLES %0d after a resync command that stopped bus_clk_out for %0d cycles",
                           later.resync_cycles, low));
    words = '{0, 0, 0};
    expect_words(1, 500, words, "scrubbed word");
    expect_words(0, 900, words, "scrubbed word");
  endtask

  // Upsets of table A words make one replica disagree in a chosen phase.
  // Entries 12 to 15 get three wait states before each data phase, so that
  // the stretched cycle is one that the board also repeats with bus_wait_n.
  // The gpio word of entry 14 disagrees after its bus write, in an idle cycle.
  task automatic run_flag_phases();
    string phase;
    string phase_names[7] = '{"A1", "A2", "D1", "D2", "D1 waited", "D2 waited", "idle"};
    string next_names[7] = '{"A2", "D1", "D2", "idle", "D1 repeat", "D2 repeat", ""};
    int entry[7] = '{0, 1, 2, 3, 12, 13, 14};
    int field[7] = '{0, 0, 1, 1, 1, 1, 2};
    int bit_number[7] = '{20, 4, 3, 19, 6, 22, 2};
    board.wait_mode = 2;
    boot("fault");
    read_chain_length();
    wait_marker(1);
    foreach (phase_names[i]) begin
      sram_fault(1 + i % 3, 1, table_a_word(entry[i], field[i]), bit_number[i], 1, 0, phase);
      $display("disagreement in %s: err rose %0.1f ns after that cycle began, the %s cycle after it stretched",
               phase, last_err_rise - last_cycle_start, last_next_phase);
      if (phase != phase_names[i]) begin
        check_fail($sformatf("disagreement seen in %s, %s intended", phase, phase_names[i]));
        continue;
      end
      if (last_err_rise - last_cycle_start - 3 * period > 0.5 || last_err_rise - last_cycle_start - 3 * period < -0.5)
        check_fail($sformatf("err rose %0.1f ns after the bus edge that began the %s cycle, at the third clk edge expected",
                             last_err_rise - last_cycle_start, phase));
      if (last_next_start - last_cycle_start - 2 * period > 0.5 || last_next_start - last_cycle_start - 2 * period < -0.5)
        check_fail($sformatf("bus_clk_out rose %0.1f ns after the %s cycle began, once more at the next bus edge expected",
                             last_next_start - last_cycle_start, phase));
      if (next_names[i] != "" && last_next_phase != next_names[i])
        check_fail($sformatf("a %s cycle was stretched after a disagreement in %s, %s expected", last_next_phase, phase,
                             next_names[i]));
    end
    walk_voted_bits();
    finish_fault_program();
  endtask

  // Every bus_ad bit (D1 write data) and every driven GPIO bit of every
  // replica disagrees alone once. Each must start one recovery in the D1
  // cycle, or the idle cycle, of the table A write that carries it. A bit
  // that goes unflagged shows later, in the register dump.
  task automatic walk_voted_bits();
    snapshot_t earlier, later;
    for (int replica = 1; replica <= 3; replica++) begin
      take_snapshot(earlier);
      for (int bit_number = 0; bit_number < 24; bit_number++) begin
        int entry, pulses;
        bit [31:0] pointer;
        string expected_phase;
        entry = bit_number % 12;
        pointer = image[1024 + table_a_word(entry, 0)];
        expected_phase = bit_number < 16 ? "D1" : "idle";
        pulses = err_rises.size();
        if (bit_number < 16)
          fault_step((bit_number << 16) | table_a_word(entry, 1), (1 << 8) | (1 << 4) | replica, 1);
        else
          fault_step(((bit_number - 16) << 16) | table_a_word(entry, 2), (1 << 8) | (1 << 4) | replica, 1);
        if (err_rises.size() != pulses + 1 || err_phases[$] != expected_phase || err_addresses[$] != pointer)
          check_fail($sformatf("%s bit %0d of %s: %0d err pulses, the last from %s of the access to %h, one from %s of the access to %h expected",
                               bit_number < 16 ? "bus_ad" : "gpio", bit_number % 16, replica_name(replica),
                               err_rises.size() - pulses, err_phases[$], err_addresses[$], expected_phase, pointer));
      end
      take_snapshot(later);
      for (int other = 1; other <= 3; other++)
        if (later.mismatch[other - 1] != earlier.mismatch[other - 1] + (other == replica ? 24 : 0))
          bench_fail($sformatf("MISMATCH_%s went from %0d to %0d while bus_ad and gpio bits of %s disagreed one by one",
                               replica_name(other), earlier.mismatch[other - 1], later.mismatch[other - 1],
                               replica_name(replica)));
      if (later.err_count != earlier.err_count + 24)
        bench_fail($sformatf("%0d err pulses for 24 single bits of %s", later.err_count - earlier.err_count,
                             replica_name(replica)));
    end
    $display("every bus_ad bit and gpio bits 7 to 0 of every replica were flagged alone");
  endtask

  task automatic expect_unrecoverable_body(int replicas_outvoted[$], snapshot_t earlier);
    snapshot_t later;
    bit [31:0] status;
    bit capped;
    int falls;
    for (int poll = 0; poll < 10; poll++) begin
      spi_read(REG_STATUS, status);
      if (status[STATUS_UNRECOVERABLE]) break;
    end
    if (err !== 1'b1)
      bench_fail("err is not high after an unrecoverable event");
    if (bus_ale !== 1'b0 || bus_cs_n !== 2'b11 || bus_oe_n !== 1'b1 || bus_we_n !== 1'b1)
      bench_fail("bus outputs not idle after an unrecoverable event");
    comparing = 0;
    take_snapshot(later);
    if (!later.status[STATUS_UNRECOVERABLE] || later.status[2:0] != 7 || later.status[STATUS_RUNNING])
      bench_fail($sformatf("STATUS %h after an unrecoverable event", later.status));
    foreach (replicas_outvoted[i])
      if (later.mismatch[replicas_outvoted[i] - 1] != earlier.mismatch[replicas_outvoted[i] - 1] + 1)
        bench_fail($sformatf("MISMATCH_%s not counted", replica_name(replicas_outvoted[i])));
    // ERR_CLEAR drops only the sequencer's hold, and STATUS bit 13 of a capped scrub keeps err high
    capped = scrub_state != null && scrub_state.capped;
    falls = err_falls.size();
    spi_write(REG_ERR_CLEAR, 1);
    #200;
    if (!capped && err !== 1'b0)
      bench_fail("ERR_CLEAR did not drop err");
    if (capped && (err !== 1'b1 || err_falls.size() != falls))
      bench_fail("err fell at ERR_CLEAR while STATUS bit 13 was set");
    expect_register(REG_STATUS, (1 << STATUS_UNRECOVERABLE) | (1 << STATUS_RUNNING), 0, "STATUS after ERR_CLEAR");
    #2000;
    board.abandon_allowed = 0;
  endtask

  int expect_unrecoverable_replicas_outvoted[$];
  snapshot_t expect_unrecoverable_earlier;
  int unsigned expect_unrecoverable_requests;
  int unsigned expect_unrecoverable_served;

  initial forever begin
    while (expect_unrecoverable_requests == expect_unrecoverable_served) @(calls);
    expect_unrecoverable_body(expect_unrecoverable_replicas_outvoted, expect_unrecoverable_earlier);
    expect_unrecoverable_served++;
    returns++;
  end

  task automatic expect_unrecoverable(int replicas_outvoted[$], snapshot_t earlier);
    expect_unrecoverable_replicas_outvoted = replicas_outvoted;
    expect_unrecoverable_earlier = earlier;
    expect_unrecoverable_requests++;
    calls++;
    while (expect_unrecoverable_served != expect_unrecoverable_requests) @(returns);
  endtask

  // Stops the replicas by clearing run, reads one SRAM word (macro 0
  // instruction, 1 data) from every replica and starts them again.
  task automatic expect_words_body(int macro, int word, bit [31:0] expected[3], string what);
    bit [31:0] value;
    spi_write(REG_CONFIG, 2);
    expect_register(REG_STATUS, 1 << STATUS_RUNNING, 0, "STATUS after run was cleared");
    for (int replica = 1; replica <= 3; replica++) begin
      read_back(replica, macro, word, value);
      if (value != expected[replica - 1])
        bench_fail($sformatf("%s: %s word %0d reads %h in replica %s, %h expected", what,
                             macro == 0 ? "instruction" : "data", word, value, replica_name(replica),
                             expected[replica - 1]));
    end
    spi_write(REG_CONFIG, 3);
  endtask

  int expect_words_macro;
  int expect_words_word;
  bit [31:0] expect_words_expected[3];
  string expect_words_what;
  int unsigned expect_words_requests;
  int unsigned expect_words_served;

  initial forever begin
    while (expect_words_requests == expect_words_served) @(calls);
    expect_words_body(expect_words_macro, expect_words_word, expect_words_expected, expect_words_what);
    expect_words_served++;
    returns++;
  end

  task automatic expect_words(int macro, int word, bit [31:0] expected[3], string what);
    expect_words_macro = macro;
    expect_words_word = word;
    expect_words_expected = expected;
    expect_words_what = what;
    expect_words_requests++;
    calls++;
    while (expect_words_served != expect_words_requests) @(returns);
  endtask

  task automatic run_repair_unrecoverable();
    snapshot_t earlier;
    bit [31:0] words[3];
    int latent;
    int outvoted[$];
    string phase;
    bit [31:0] plain, repaired;

    // A latent upset in a healthy replica is repaired by the recovery of B:
    // a data word of the source A, whose stream ends 512 cycles before the
    // other, an instruction word of A in mid stream, and the last instruction
    // word of C, the other healthy replica.
    board.wait_mode = 1;
    boot("fault");
    read_chain_length();
    latent = table_b_word(5);
    wait_marker(1);
    sram_fault(2, 1, table_a_word(6, 1), 5, 1, 0, phase);
    spi_read(REG_RESYNC_CYCLES, plain);
    fault_step((7 << 16) | latent, (1 << 8) | (1 << 4) | 1, 1);
    words = '{image[1024 + latent] ^ (1 << 7), image[1024 + latent], image[1024 + latent]};
    expect_words(1, latent, words, "latent upset in A");
    chain_fault(2, 1, 1, 0);
    spi_read(REG_RESYNC_CYCLES, repaired);
    if (repaired != plain)
      check_fail($sformatf("a data word repair made the recovery %0d cycles long, %0d without it", repaired, plain));
    for (int attempt = 0; attempt < 2; attempt++) begin
      int word, holder, expected_cycles;
      word = attempt == 0 ? 1000 : 1023;
      holder = attempt == 0 ? 1 : 3;
      expected_cycles = attempt == 0 ? 4 : 2;  // mid stream, last word
      fault_step((attempt << 16) | word, (1 << 8) | holder, 1);
      words = '{0, 0, 0};
      words[holder - 1] = 1 << attempt;
      expect_words(0, word, words, "latent upset");
      sram_fault(2, 1, table_a_word(7 + attempt, 1), 3, 1, 1, phase);
      spi_read(REG_RESYNC_CYCLES, repaired);
      $display("repair of instruction word %0d in %s added %0d cycles to the recovery", word,
               replica_name(holder), repaired - plain);
      if (repaired - plain != expected_cycles)
        check_fail($sformatf("repair of instruction word %0d added %0d cycles, %0d expected", word, repaired - plain,
                             expected_cycles));
      else if (attempt == 0)
        $display("FIGURE repair_cycles %0d", repaired - plain);
      words = '{0, 0, 0};
      expect_words(0, word, words, "repaired instruction word");
    end
    take_snapshot(earlier);
    go(1);
    wait_marker(2);
    go(2);
    wait_marker(1);
    expect_register(REG_MISMATCH_A, 32'hFFFF_FFFF, earlier.mismatch[0], "MISMATCH_A after table B");
    go(0);
    wait_end(200_000);
    final_checks();
    words = '{image[1024 + latent], image[1024 + latent], image[1024 + latent]};
    expect_words(1, latent, words, "repaired word");
    $display("latent upset repaired: word %0d reads %h in A, B and C", latent, words[0]);

    // two replicas outvoted in one event
    boot("fault");
    wait_marker(1);
    take_snapshot(earlier);
    spi_write(REG_INJECT_ADDR, (3 << 16) | table_a_word(4, 1));
    spi_write(REG_INJECT_CTRL, (1 << 8) | (1 << 4) | 2);
    expect_accepted("INJECT_CTRL");
    spi_write(REG_INJECT_ADDR, (5 << 16) | table_a_word(4, 1));
    spi_write(REG_INJECT_CTRL, (1 << 8) | (1 << 4) | 3);
    expect_accepted("INJECT_CTRL");
    go(1);
    wait_marker(2);
    board.abandon_allowed = 1;
    go(1);
    outvoted = '{2, 3};
    expect_unrecoverable(outvoted, earlier);
    $display("two replicas outvoted in one event: unrecoverable, ERR_CLEAR drops err");

    // one word differs in all three replicas
    boot("fault");
    read_chain_length();
    latent = table_b_word(3);
    wait_marker(1);
    spi_write(REG_INJECT_ADDR, (1 << 16) | latent);
    spi_write(REG_INJECT_CTRL, (1 << 8) | (1 << 4) | 1);
    expect_accepted("INJECT_CTRL");
    spi_write(REG_INJECT_ADDR, (9 << 16) | latent);
    spi_write(REG_INJECT_CTRL, (1 << 8) | (1 << 4) | 2);
    expect_accepted("INJECT_CTRL");
    words = '{image[1024 + latent] ^ (1 << 1), image[1024 + latent] ^ (1 << 9), image[1024 + latent]};
    expect_words(1, latent, words, "two latent upsets");
    take_snapshot(earlier);
    board.abandon_allowed = 1;
    unrecoverable_chain_fault(3, earlier);
    $display("one word different in all three replicas: unrecoverable, ERR_CLEAR drops err");
  endtask

  // Chain injections into C until one reaches the bus; the copy then finds
  // the latent word different in all three replicas.
  task automatic unrecoverable_chain_fault(int replica, snapshot_t earlier);
    int outvoted[$];
    for (int attempt = 0; attempt < 8; attempt++) begin
      int chain, position;
      chain = (attempt + 1) % 4;
      position = (chain_length * (2 * attempt + 2)) / 17 % chain_length;
      spi_write(REG_INJECT_ADDR, (chain << 16) | position);
      go(1);
      spi_write(REG_INJECT_CTRL, (1 << 9) | replica);
      for (int wait_step = 0; wait_step < 400 && err !== 1'b1; wait_step++)
        #100;
      if (err === 1'b1) begin
        $display("chain %0d cycle %0d of replica %s reached the bus", chain, position, replica_name(replica));
        outvoted = '{replica};
        expect_unrecoverable(outvoted, earlier);
        return;
      end
      wait_marker(2);
      go(1);
      for (int wait_step = 0; wait_step < 400 && err !== 1'b1 && marker_value.size() <= markers_taken; wait_step++)
        #100;
      if (err === 1'b1) begin
        $display("chain %0d cycle %0d of replica %s reached the bus", chain, position, replica_name(replica));
        outvoted = '{replica};
        expect_unrecoverable(outvoted, earlier);
        return;
      end
      wait_marker(1);
      $display("chain %0d cycle %0d of replica %s left no trace on the bus", chain, position, replica_name(replica));
    end
    bench_fail("no chain injection reached the bus in eight attempts");
  endtask

  // RESET RUN HELPERS
  // Starts a read in the first clk cycle after the reset synchronizer lets go,
  // which is the second clk edge after rst_n rises.
  task automatic read_after_release(bit [6:0] register, output bit [31:0] value);
    @(posedge clk);
    @(posedge clk);
    #1;
    spi_read(register, value);
  endtask

  task automatic cut_frame(bit [6:0] register, bit [31:0] value, int edge_count);
    bit [31:0] unused;
    spi.frame({1'b1, register}, value, unused, edge_count, 0);
    spi.spi_cs_n = 1;
    #100;
  endtask

  task automatic check_idle_in_reset();
    #1;
    if (bus_ale !== 1'b0 || bus_cs_n !== 2'b11 || bus_oe_n !== 1'b1 || bus_we_n !== 1'b1)
      bench_fail("bus outputs not idle at once in reset");
    if (bus_clk_out !== 1'b0)
      bench_fail("bus_clk_out not low in reset");
    if (err !== 1'b0)
      bench_fail("err not low in reset");
  endtask

  task automatic wait_accesses(int count);
    int unsigned target;
    target = compared + count;
    for (int step = 0; step < 100_000 && compared < target; step++)
      @(posedge clk);
    if (compared < target)
      bench_fail("program traffic stopped");
  endtask

  task automatic wait_access_to(bit [31:0] address);
    for (int count = 0; count < 16; count++) begin
      wait_accesses(1);
      if (last_address == address) return;
    end
    bench_fail($sformatf("no access to %h in 16 accesses", address));
  endtask

  task automatic run_resets();
    bit [31:0] value, earlier;

    // random start, then both resets together at their minimum lengths
    rst_n = 1;
    #200;
    @(posedge clk);
    #3;
    assert_reset();
    check_idle_in_reset();
    #49;
    rst_n = 1;
    read_after_release(REG_ID, value);
    if (value != ID_VALUE)
      bench_fail($sformatf("ID reads %h in the first frame after reset", value));
    expect_register(REG_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "CONFIG after reset");
    wait_ready();
    start_program("resets");
    wait_accesses(6);
    $display("first bus accesses after release match the model");

    // spi_cs_n alone in mid traffic: cut frames write nothing
    spi_read(REG_LOAD_ADDR, earlier);
    for (int i = 0; i < 3; i++) begin
      int edge_counts[3] = '{8, 30, 47};
      cut_frame(REG_LOAD_ADDR, 32'h0001_2345 + i, edge_counts[i]);
      spi_read(REG_LOAD_ADDR, value);
      if (value != earlier)
        bench_fail($sformatf("a frame cut after %0d edges wrote LOAD_ADDR (%h)", edge_counts[i], value));
    end
    for (int delay = 5; delay < 70; delay += 13) begin
      cut_frame(REG_LOAD_ADDR, 32'h0000_0300 + delay, 48);
      spi_read(REG_LOAD_ADDR, value);
      if (value != 32'h300 + delay)
        bench_fail($sformatf("a whole frame ended %0d ns after its last edge wrote %h", delay, value));
    end
    cut_frame(REG_LOAD_ADDR, 32'h0000_0055, 52);
    expect_register(REG_LOAD_ADDR, 32'hFFFF_FFFF, 32'h55, "LOAD_ADDR after a frame of 52 edges");
    wait_accesses(6);
    $display("spi_cs_n resets in mid traffic: cut frames dropped, whole frames kept");

    // rst_n alone in mid traffic
    for (int offset = 0; offset < 4; offset++) begin
      wait_accesses(3 + offset);
      #(offset * 7 + 2);
      assert_reset();
      check_idle_in_reset();
      #49;
      rst_n = 1;
      read_after_release(REG_CONFIG, value);
      if (value != CONFIG_RESET)
        bench_fail($sformatf("CONFIG reads %h in the first frame after reset", value));
      wait_ready();
      start_program("resets");
      wait_accesses(5);
    end
    $display("rst_n in mid traffic: bus idle at once, restart matches the model");

    // rst_n released during a frame: the frame is dropped, the next is served
    assert_reset();
    spi.check_miso = 0;
    fork
      cut_frame(REG_LOAD_ADDR, 32'h0000_0155, 48);
      begin
        #(50 + 10 * 101);
        rst_n = 1;
      end
    join
    spi.check_miso = 1;
    expect_register(REG_LOAD_ADDR, 32'hFFFF_FFFF, 0, "LOAD_ADDR after a frame under way at reset release");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a dropped frame");

    // rst_n released after a whole frame in reset
    assert_reset();
    spi.check_miso = 0;
    cut_frame(REG_LOAD_ADDR, 32'h0000_0077, 48);
    spi.check_miso = 1;
    rst_n = 1;
    read_after_release(REG_LOAD_ADDR, value);
    if (value != 0)
      bench_fail("a frame made in reset wrote LOAD_ADDR");

    // rst_n released before a frame
    assert_reset();
    #50;
    rst_n = 1;
    @(posedge clk);
    @(posedge clk);
    #1;
    spi_write(REG_LOAD_ADDR, 32'h0000_0123);
    expect_register(REG_LOAD_ADDR, 32'hFFFF_FFFF, 32'h123, "LOAD_ADDR written in the first cycle after reset");
    $display("rst_n released before, during and after a frame");

    // rst_n in each clk cycle after the last edge of a write frame
    for (int delay = 0; delay < 8; delay++) begin
      bit [31:0] unused;
      spi.frame({1'b1, REG_LOAD_ADDR}, 32'h0000_0200 + delay, unused, 48, 0);
      #(delay * 10 + 3);
      assert_reset();
      spi.spi_cs_n = 1;
      #50;
      rst_n = 1;
      #50;
      read_after_release(REG_LOAD_ADDR, value);
      if (value != 0)
        bench_fail($sformatf("LOAD_ADDR %h after a reset %0d ns behind the last edge", value, delay * 10 + 3));
    end
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after resets behind frames");

    // STATUS.ready is set 1,031 clk cycles after rst_n rises. A read takes
    // the register within five cycles of edge 8 of its frame, so a read
    // whose edge 8 falls 1,025 cycles after the rise finds it clear and one
    // whose edge 8 falls 1,031 cycles after it finds it set.
    for (int attempt = 0; attempt < 2; attempt++) begin
      @(negedge clk);
      assert_reset();
      #50;
      rst_n = 1;
      #((attempt == 0 ? 1025 : 1031) * period - spi.low_time - 7 * (spi.high_time + spi.low_time));
      spi_read(REG_STATUS, value);
      if (value[STATUS_READY] != attempt)
        bench_fail($sformatf("STATUS.ready is %0d when read %0d cycles after rst_n rose", value[STATUS_READY],
                             attempt == 0 ? 1025 : 1031));
    end
    $display("STATUS.ready clear 1,025 cycles and set 1,031 cycles after rst_n rises");

    // the chip runs normally afterwards
    wait_ready();
    start_program("resets");
    wait_accesses(8);
    $display("resets in each cycle behind a frame: registers at reset values, chip runs");

    // scan shift from a stopped program, capture and reset in test mode, then a
    // reset back to the mission
    scan_check();
    capture_check();
    test_mode_reset_check();
    chip_reset(50);
    wait_ready();
    start_program("resets");
    wait_accesses(8);
    $display("after test mode and a reset the program runs again");

    restoring_shift();
    chip_reset(50);
    wait_ready();
    start_program("resets");
    wait_accesses(8);
  endtask

  // TEST MODE
  // The replicas are stopped in lockstep first, so chain k shifts out the
  // same bits from C, B and A in turn. The pattern shifted in is sparse, so
  // that the sequencer bits which pass A_BIST_EN make no access next to a
  // change of it.
  localparam int SCAN_SHIFTS = 2400;
  int scan_length[6];

  task automatic scan_check();
    bit [5:0] sent[SCAN_SHIFTS];
    bit [5:0] seen[SCAN_SHIFTS];
    bit [31:0] noise;
    int length[6];
    read_chain_length();

    // The frame starts at the last bus access of a pass of the program, so
    // that the replicas stop in its data SRAM burst, with the fetch address
    // moving on and a data SRAM access in flight in most cycles.
    wait_access_to(RESETS_LAST_ACCESS);
    spi_write(REG_CONFIG, 2);
    expect_register(REG_STATUS, 1 << STATUS_RUNNING, 0, "STATUS after run was cleared");
    comparing = 0;
    monitoring = 0;
    board.checking = 0;
    board.abort();
    board.drive_enable = 16'h003F;
    board.drive_value = 0;
    noise = 32'h6B8B_4567;

    // shift, sampling the chain ends before each edge. The first sample
    // waits 1 ns for the pads to turn to the scan outputs.
    @(negedge clk);
    test_mode = 1;
    scan_en = 1;
    #1;
    for (int n = 0; n < SCAN_SHIFTS; n++) begin
      for (int chain = 0; chain < 6; chain++) begin
        noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
        sent[n][chain] = &noise[3:0] && n < SCAN_SHIFTS - 1200;
        seen[n][chain] = gpio[6 + chain];
      end
      board.drive_value[5:0] = sent[n];
      @(negedge clk);
    end
    scan_en = 0;
    test_mode = 0;
    board.drive_enable = 16'hFFFF;

    // a chain of n flops returns at sample m what was sent at m - n
    foreach (length[chain]) begin
      length[chain] = -1;
      for (int candidate = 1; candidate < SCAN_SHIFTS - 1300 && length[chain] < 0; candidate++) begin
        bit same;
        same = 1;
        for (int m = candidate; m < SCAN_SHIFTS && same; m++)
          if (seen[m][chain] !== sent[m - candidate][chain]) same = 0;
        if (same) length[chain] = candidate;
      end
      if (length[chain] < 0)
        bench_fail($sformatf("scan chain %0d: what was shifted in never came out", chain));
    end
    $display("scan chains 0 to 5: %0d, %0d, %0d, %0d, %0d and %0d flip-flops", length[0], length[1],
             length[2], length[3], length[4], length[5]);
    scan_length = length;

    // one bit order and one state in all three replicas
    for (int chain = 0; chain < 4; chain++) begin
      int part;
      int ones;
      part = length[chain] / 3;
      if (length[chain] % 3 != 0 || part < chain_length)
        bench_fail($sformatf("scan chain %0d has %0d flip-flops, not three parts of at least L = %0d", chain,
                             length[chain], chain_length));
      ones = 0;
      for (int i = 0; i < part; i++) begin
        ones += seen[i][chain];
        if (seen[i][chain] !== seen[part + i][chain] || seen[i][chain] !== seen[2 * part + i][chain])
          bench_fail($sformatf("scan chain %0d: bit %0d of its %0d differs between the replicas (C %b, B %b, A %b)",
                               chain, i, part, seen[i][chain], seen[part + i][chain], seen[2 * part + i][chain]));
      end
      if (ones == 0 || ones == part)
        bench_fail($sformatf("scan chain %0d: the stopped state shifts out as %0d ones in %0d, no bit order is seen",
                             chain, ones, part));
    end
    $display("scan chains 0 to 3: one bit order and one state in the three replicas");
  endtask

  // CAPTURE AND RESET IN TEST MODE
  // Three replicas that hold one state and see the same inputs must take the
  // same next state, and a reset must bring all three to their reset values.
  // Both are checked from the replica parts of chains 0 to 3, which are split
  // as the scan check found them.
  function automatic void compare_parts(bit [5:0] seen[$], string what);
    for (int chain = 0; chain < 4; chain++) begin
      int part;
      part = scan_length[chain] / 3;
      for (int i = 0; i < part; i++)
        if (seen[i][chain] !== seen[part + i][chain] || seen[i][chain] !== seen[2 * part + i][chain])
          bench_fail($sformatf("scan chain %0d: bit %0d of its %0d differs between the replicas %s (C %b, B %b, A %b)",
                               chain, i, part, what, seen[i][chain], seen[part + i][chain],
                               seen[2 * part + i][chain]));
    end
  endfunction

  // Shifts every chain by the longest chain's length. Chains 0 to 3 end with
  // one pattern in each replica part, in which a bit is 1 with a chance of
  // eighths / 8. Chains 4 and 5 take their own output after random bits, so
  // that the shared logic keeps its state. With every_chain set, all six
  // chains are filled with ones (eighths 8) or zeros (eighths 0).
  task automatic shift_parts(bit [31:0] seed, int eighths, bit every_chain, output bit [5:0] seen[$]);
    bit [31:0] noise;
    bit pattern[4][$];
    int shifts;
    noise = seed;
    shifts = 0;
    foreach (scan_length[chain])
      if (scan_length[chain] > shifts) shifts = scan_length[chain];
    for (int chain = 0; chain < 4; chain++)
      for (int i = 0; i < scan_length[chain] / 3; i++) begin
        repeat (3) noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
        pattern[chain].push_back(noise[2:0] < eighths);
      end
    seen.delete();
    for (int n = 0; n < shifts; n++) begin
      bit [5:0] feed;
      bit [5:0] sample;
      for (int chain = 0; chain < 6; chain++)
        sample[chain] = gpio[6 + chain];
      seen.push_back(sample);
      for (int chain = 0; chain < 6; chain++) begin
        int head;
        head = shifts - scan_length[chain];
        noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
        if (every_chain)
          feed[chain] = eighths != 0;
        else if (n < head)
          feed[chain] = noise[0];
        else if (chain < 4)
          feed[chain] = pattern[chain][(n - head) % (scan_length[chain] / 3)];
        else
          feed[chain] = seen[n - head][chain];
      end
      board.drive_value[5:0] = feed;
      @(negedge clk);
    end
  endtask

  // The replicas are stopped, so the shared logic makes no SRAM access in a
  // capture cycle. Each pass loads one pattern into every replica and lets
  // scan_en fall for a single clk edge. The bus clock phase, which the
  // capture copies follow, turns over at each capture, so two passes of
  // random patterns and two of zeros meet both phases with each. The dense
  // passes that follow reach states that need several control bits high at
  // once, such as a write-back of a load.
  localparam int CAPTURE_PASSES = 52;

  task automatic capture_check();
    bit [5:0] seen[$];
    int eighths;
    comparing = 0;
    monitoring = 0;
    board.checking = 0;
    board.abort();
    board.drive_enable = 16'h003F;
    board.drive_value = 0;
    @(negedge clk);
    test_mode = 1;
    scan_en = 1;
    #1;
    for (int pass = 0; pass <= CAPTURE_PASSES; pass++) begin
      eighths = pass < 2 ? 4 : pass < 4 ? 0 : 6;
      if (pass == CAPTURE_PASSES)
        eighths = 8;
      shift_parts(32'h1B87_3593 ^ (pass * 32'h9E37_79B9), eighths, pass == CAPTURE_PASSES, seen);
      if (pass > 0)
        compare_parts(seen, $sformatf("after capture %0d", pass));
      if (pass < CAPTURE_PASSES) begin
        scan_en = 0;
        @(negedge clk);
        scan_en = 1;
      end
    end
    $display("scan chains 0 to 3: %0d capture cycles in test mode left the replicas alike", CAPTURE_PASSES);
  endtask

  // A reset must bring every flip-flop to its reset value whatever it held,
  // so the chains must read the same after a reset from all ones as after one
  // from all zeros. clk is held while rst_n is low, so that no flip-flop can
  // take a new value other than through the reset. This runs in test mode
  // after capture_check, with every chain full of ones, and the chip leaves
  // test mode in reset, since the shifts scramble the shared logic.
  task automatic held_reset(output bit [5:0] seen[$]);
    @(posedge clk);
    clock_held = 1;
    #(2.25 * period);
    rst_n = 0;
    #(6 * period);
    rst_n = 1;
    #(2 * period);
    clock_held = 0;
    shift_parts(32'h7C4A_2E19, 0, 1, seen);
  endtask

  task automatic test_mode_reset_check();
    bit [5:0] after_ones[$];
    bit [5:0] after_zeros[$];
    held_reset(after_ones);
    held_reset(after_zeros);
    for (int chain = 0; chain < 6; chain++)
      for (int i = 0; i < scan_length[chain]; i++)
        if (after_ones[i][chain] !== after_zeros[i][chain])
          bench_fail($sformatf("scan chain %0d: flip-flop %0d from the output reads %b after a reset from ones and %b after one from zeros",
                               chain, i, after_ones[i][chain], after_zeros[i][chain]));
    $display("scan chains 0 to 5: a reset in test mode gives one state from all ones and from all zeros");
    clock_held = 1;
    #(2 * period);
    assert_reset();
    test_mode = 0;
    scan_en = 0;
    board.drive_enable = 16'hFFFF;
    board.drive_value = 0;
    #(period);
    clock_held = 0;
  endtask

  // A shift that feeds every chain its own output back, so that the last
  // scan_length[k] bits shifted in are the ones shifted out first, leaves
  // every flip-flop as it was. Chains shorter than the longest take random
  // bits ahead of their own, which walk the shared logic through arbitrary
  // states. No SRAM port may make an access while scan_en is high, so the
  // words read back afterwards, without a reset, must be the loaded ones.
  localparam int RESTORE_INSTRUCTION_WORDS = 96;
  localparam int RESTORE_DATA_WORDS = 16;

  task automatic restoring_shift();
    bit [5:0] seen[$];
    bit [31:0] noise;
    bit [31:0] value;
    int shifts;
    int differences;
    shifts = 0;
    foreach (scan_length[chain])
      if (scan_length[chain] > shifts) shifts = scan_length[chain];
    spi_write(REG_CONFIG, 2);
    expect_register(REG_STATUS, 1 << STATUS_RUNNING, 0, "STATUS after run was cleared");
    comparing = 0;
    monitoring = 0;
    board.checking = 0;
    board.abort();
    board.drive_enable = 16'h003F;
    board.drive_value = 0;
    noise = 32'h2545_F491;

    @(negedge clk);
    test_mode = 1;
    scan_en = 1;
    #1;
    for (int n = 0; n < shifts; n++) begin
      bit [5:0] feed;
      bit [5:0] sample;
      for (int chain = 0; chain < 6; chain++)
        sample[chain] = gpio[6 + chain];
      seen.push_back(sample);
      for (int chain = 0; chain < 6; chain++) begin
        int head;
        noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
        head = shifts - scan_length[chain];
        feed[chain] = n < head ? noise[0] : seen[n - head][chain];
      end
      board.drive_value[5:0] = feed;
      @(negedge clk);
    end
    scan_en = 0;
    test_mode = 0;
    board.drive_enable = 16'hFFFF;
    board.drive_value = 0;
    #200;

    // the chip is back in its stopped state, with its program
    expect_register(REG_STATUS, (1 << STATUS_READY) | (1 << STATUS_RUNNING) | (1 << STATUS_UNRECOVERABLE) | 32'h7,
                    1 << STATUS_READY, "STATUS after a restoring scan shift");
    expect_register(REG_CONFIG, 32'hFFFF_FFFF, 32'h2, "CONFIG after a restoring scan shift");
    differences = 0;
    for (int replica = 1; replica <= 3; replica++) begin
      for (int word = 0; word < RESTORE_INSTRUCTION_WORDS; word++) begin
        read_back(replica, 0, word, value);
        if (value != (word < image_instructions ? image[word] : 32'd0)) begin
          differences++;
          if (differences <= 4)
            check_fail($sformatf("replica %s instruction word %0d reads %h after a scan shift, %h loaded",
                                 replica_name(replica), word, value,
                                 word < image_instructions ? image[word] : 32'd0));
        end
      end
      for (int word = 0; word < RESTORE_DATA_WORDS; word++) begin
        read_back(replica, 1, word, value);
        if (value != 0) begin
          differences++;
          if (differences <= 4)
            check_fail($sformatf("replica %s data word %0d reads %h after a scan shift, 0 expected",
                                 replica_name(replica), word, value));
        end
      end
    end
    if (differences != 0)
      bench_fail($sformatf("%0d SRAM words changed by a scan shift", differences));
    else
      $display("a restoring scan shift of %0d cycles left the state and the SRAM words as they were", shifts);
  endtask

  // CONFLICTS OF THE SPI PORT
  task automatic run_spin();
    snapshot_t earlier, later;
    bit [31:0] value;
    board.wait_mode = 1;
    boot("fault");
    read_chain_length();
    wait_marker(1);

    // unused addresses, refused writes while running
    expect_register(7'h16, 32'hFFFF_FFFF, 0, "unused address 16");
    spi_write(7'h7F, 32'hFFFF_FFFF);
    expect_register(7'h7F, 32'hFFFF_FFFF, 0, "unused address 7F after a write");
    spi_write(REG_LOAD_DATA, 32'h1234_5678);
    expect_refused("LOAD_DATA while running");
    spi_write(REG_CONFIG, 3);
    expect_accepted("CONFIG");
    spi_write(REG_BIST_CTRL, 1);
    expect_refused("BIST_CTRL while running");
    spi_write(REG_RESYNC_CMD, (1 << 4) | 1);
    expect_refused("RESYNC_CMD with source equal to target");

    // resync command in traffic, and a command during it
    take_snapshot(earlier);
    go(1);
    spi_write(REG_RESYNC_CMD, (3 << 4) | 1);
    spi_write(REG_INJECT_CTRL, (1 << 8) | 2);
    expect_refused("INJECT_CTRL during a resync");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read after a resync command");
    wait_marker(2);
    go(1);
    wait_marker(1);
    take_snapshot(later);
    for (int replica = 0; replica < 3; replica++)
      if (later.mismatch[replica] != earlier.mismatch[replica])
        bench_fail("a resync command counted a mismatch");
    if (later.resync_cycles == 0 || later.resync_cycles > RESYNC_BASE + chain_length)
      bench_fail($sformatf("RESYNC_CYCLES %0d after a resync command", later.resync_cycles));
    $display("resync command A to C: RESYNC_CYCLES %0d", later.resync_cycles);

    // stop by run, commands while stopped, restart
    spi_write(REG_CONFIG, 2);
    expect_register(REG_STATUS, 1 << STATUS_RUNNING, 0, "STATUS after run was cleared");
    spi_write(REG_RESYNC_CMD, (3 << 4) | 1);
    expect_refused("RESYNC_CMD while stopped");
    spi_write(REG_INJECT_CTRL, (1 << 8) | 2);
    expect_refused("INJECT_CTRL while stopped");
    read_back(1, 0, 0, value);
    if (value != image[0])
      bench_fail("read back while stopped failed");
    spi_write(REG_CONFIG, 3);
    expect_register(REG_STATUS, 1 << STATUS_RUNNING, 1 << STATUS_RUNNING, "STATUS after run was set");

    // a disagreement with auto_resync clear is counted, the replicas run on
    spi_write(REG_CONFIG, 1);
    take_snapshot(earlier);
    fault_step((6 << 16) | table_a_word(7, 1), (1 << 8) | (1 << 4) | 3, 1);
    take_snapshot(later);
    if (later.mismatch[2] == earlier.mismatch[2] || later.err_count == earlier.err_count)
      bench_fail("disagreement with auto_resync clear not counted or not shown on err");
    if (later.resync_cycles != earlier.resync_cycles || !later.status[STATUS_RUNNING])
      bench_fail("a recovery ran with auto_resync clear");
    $display("auto_resync clear: MISMATCH_C %0d, replicas kept running", later.mismatch[2]);

    // a resync command repairs C
    spi_write(REG_RESYNC_CMD, (3 << 4) | 1);
    expect_accepted("RESYNC_CMD");
    spi_write(REG_CONFIG, 3);
    take_snapshot(earlier);
    go(1);
    wait_marker(2);
    go(1);
    wait_marker(1);
    take_snapshot(later);
    if (later.mismatch[2] != earlier.mismatch[2])
      bench_fail("replica C still disagrees after the resync command");
    finish_fault_program();

    for (int phase = 0; phase < 2; phase++)
      two_replicas_without_resync(phase);
  endtask

  // Two replicas that disagree with auto_resync clear keep running and keep
  // err high. Setting auto_resync then ends the event as unrecoverable. The
  // write is made at both clk phases, so that the sequencer takes it once in
  // a cycle that ends on a bus edge and once in one that does not.
  // Waits for the first rise of clk at or after this time step. The SPI
  // access process hands a task back behind the clk edge of its own time
  // step, where a plain @(posedge clk) would take the next one.
  realtime clk_rise = -1;

  always @(posedge clk) clk_rise = $realtime;

  task automatic rise_from_now();
    if (clk_rise != $realtime)
      @(posedge clk);
  endtask

  task automatic two_replicas_without_resync(int phase);
    snapshot_t earlier, later;
    int outvoted[$];
    boot("fault");
    wait_marker(1);
    spi_write(REG_CONFIG, 1);
    take_snapshot(earlier);
    for (int replica = 2; replica <= 3; replica++) begin
      spi_write(REG_INJECT_ADDR, ((replica - 1) << 16) | table_a_word(15, 2));
      spi_write(REG_INJECT_CTRL, (1 << 8) | (1 << 4) | replica);
      expect_accepted("INJECT_CTRL");
    end
    go(1);
    wait_marker(2);
    go(1);
    wait_marker(1);
    take_snapshot(later);
    if (later.mismatch[0] != earlier.mismatch[0] || later.mismatch[1] != earlier.mismatch[1] + 1
        || later.mismatch[2] != earlier.mismatch[2] + 1)
      bench_fail($sformatf("MISMATCH %0d, %0d and %0d after B and C disagreed with auto_resync clear",
                           later.mismatch[0], later.mismatch[1], later.mismatch[2]));
    if (err !== 1'b1 || !later.status[STATUS_RUNNING] || later.status[STATUS_UNRECOVERABLE])
      bench_fail($sformatf("err %b, STATUS %h while B and C disagree with auto_resync clear", err, later.status));
    $display("B and C disagree with auto_resync clear: counted, err high, replicas running");
    rise_from_now();
    #(1 + phase * period);
    board.abandon_allowed = 1;
    spi_write(REG_CONFIG, 3);
    outvoted = '{2, 3};
    expect_unrecoverable(outvoted, earlier);
    $display("auto_resync set while B and C disagree: unrecoverable, ERR_CLEAR drops err");
  endtask

  // SCRUB REGISTERS AND EDGES
  localparam bit [6:0] REG_SCRUB_PERIOD = 7'h16;
  localparam bit [6:0] REG_SCRUB_COUNT = 7'h17;
  localparam bit [6:0] REG_REPAIR_COUNT = 7'h18;
  localparam int STATUS_CAPPED = 13;
  localparam int SCRUB_DATA_WORD = 300;           // words that no program reads
  localparam int SCRUB_CODE_WORD = 800;
  localparam int SCRUB_LOAD_WORD = 400;
  localparam int SCRUB_PAIR_WORD = 200;           // repaired in both SRAMs in one cycle
  localparam bit [31:0] SCRUB_LOAD_VALUE = 32'h3C5A_0F96;

  // Rising edges of clk are numbered from 0, which comes half a period into
  // the run. A bus edge is one at which bus_clk_out rises, a mid edge one
  // between two.
  longint bus_edge = -1;

  function automatic longint edge_at(realtime moment);
    return longint'($floor(moment / period));
  endfunction

  function automatic realtime edge_time(longint edge_number);
    return (edge_number + 0.5) * period;
  endfunction

  function automatic bit is_mid(longint edge_number);
    return ((edge_number - bus_edge) % 2 + 2) % 2 == 1;
  endfunction

  task automatic wait_edge(longint edge_number);
    if (edge_time(edge_number) > $realtime)
      #(edge_time(edge_number) + 2.0 - $realtime);
  endtask

  // STOPS OF BUS_CLK_OUT
  // Every stop is logged when bus_clk_out restarts. The scrub runs take them
  // in order, so a stop that no step expects fails the step that meets it.
  typedef struct {
    longint fall;                        // edge at which bus_clk_out fell and stayed low
    longint restart;                     // edge at which it rose again
    string phase;                        // bus cycle that the stop stretched
  } stop_t;

  stop_t stops[$];
  int unsigned stops_taken;
  event clock_restarted;
  realtime forward_rise = -1;
  realtime forward_fall = -1;
  string forward_phase;

  always @(posedge bus_clk_out) begin
    stop_t stop;
    if (forward_rise >= 0 && $realtime - forward_rise > 2.5 * period) begin
      stop.fall = edge_at(forward_fall);
      stop.restart = edge_at($realtime);
      stop.phase = forward_phase;
      stops.push_back(stop);
      -> clock_restarted;
    end
    forward_rise = $realtime;
    bus_edge = edge_at($realtime);
  end

  always @(negedge bus_clk_out) begin
    forward_fall = $realtime;
    forward_phase = board.phase_at($realtime);
  end

  function automatic void forget_stops();
    stops.delete();
    stops_taken = 0;
    forward_rise = -1;
    forward_fall = -1;
  endfunction

  task automatic take_stop(string what, output stop_t stop, input realtime timeout = 200_000);
    realtime limit;
    limit = $realtime + timeout;
    while (stops.size() <= stops_taken && $realtime < limit)
      #(10 * period);
    if (stops.size() <= stops_taken)
      bench_fail($sformatf("%s: no stop of bus_clk_out ended within %t", what, timeout));
    stop = stops[stops_taken];
    stops_taken++;
  endtask

  function automatic bit clock_stopped();
    return forward_rise >= 0 && forward_fall > forward_rise && $realtime - forward_rise > 3 * period;
  endfunction

  function automatic void expect_no_stop(string what);
    if (stops.size() > stops_taken)
      bench_fail($sformatf("%s: bus_clk_out stopped at edge %0d and restarted at edge %0d, where no stop was due",
                           what, stops[stops_taken].fall, stops[stops_taken].restart));
    if (clock_stopped())
      bench_fail($sformatf("%s: bus_clk_out stopped at edge %0d, where no stop was due", what, edge_at(forward_fall)));
  endfunction

  task automatic wait_stopped(string what, output longint fall);
    for (int step = 0; step < 400; step++) begin
      if (clock_stopped()) begin
        fall = edge_at(forward_fall);
        return;
      end
      #(period);
    end
    bench_fail({what, ": bus_clk_out did not stop"});
  endtask

  // A request accepted at a mid edge stops bus_clk_out at that edge, and one
  // accepted at a bus edge at the mid edge after it.
  function automatic longint stop_edge_for(longint accept_edge);
    return is_mid(accept_edge) ? accept_edge : accept_edge + 1;
  endfunction

  // WRITES ON A CHOSEN EDGE
  // The clk side takes a write frame a fixed number of edges after the edge
  // that the frame starts behind. A frame started 1 ns after edge E - latency
  // is accepted at edge E.
  int spi_latency = -1;

  task automatic write_at_body(longint accept_edge, bit [6:0] register, bit [31:0] value);
    realtime start;
    start = edge_time(accept_edge - spi_latency) + 1.0;
    if (spi_latency < 0 || start < $realtime)
      bench_fail($sformatf("a write of register %02h cannot be accepted at edge %0d any more (edge %0d now)", register,
                           accept_edge, edge_at($realtime)));
    #(start - $realtime);
    spi_write(register, value);
  endtask

  longint write_at_accept_edge;
  bit [6:0] write_at_register;
  bit [31:0] write_at_value;
  int unsigned write_at_requests;
  int unsigned write_at_served;

  initial forever begin
    while (write_at_requests == write_at_served) @(calls);
    write_at_body(write_at_accept_edge, write_at_register, write_at_value);
    write_at_served++;
    returns++;
  end

  task automatic write_at(longint accept_edge, bit [6:0] register, bit [31:0] value);
    write_at_accept_edge = accept_edge;
    write_at_register = register;
    write_at_value = value;
    write_at_requests++;
    calls++;
    while (write_at_served != write_at_requests) @(returns);
  endtask

  task automatic write_soon(bit [6:0] register, bit [31:0] value, output longint accept_edge);
    accept_edge = edge_at($realtime) + 2 + spi_latency;
    write_at(accept_edge, register, value);
  endtask

  // Clearing run shows the edge that accepts a write: the replicas stop at
  // the next bus edge, so bus_clk_out falls at the accepting edge when that
  // is a mid edge and one edge later when it is a bus edge. One frame started
  // behind a bus edge and one behind a mid edge tell the two apart.
  task automatic measure_spi_latency();
    longint start, fall;
    int offset[2];
    stop_t stop;
    expect_no_stop("before the SPI latency measurement");
    for (int trial = 0; trial < 2; trial++) begin
      start = edge_at($realtime) + 3;
      if (is_mid(start) != trial)
        start++;
      #(edge_time(start) + 1.0 - $realtime);
      spi_write(REG_CONFIG, 2);
      wait_stopped("run cleared", fall);
      offset[trial] = fall - start;
      spi_write(REG_CONFIG, 3);
      take_stop("run set", stop);
    end
    spi_latency = offset[0] < offset[1] ? offset[0] : offset[1];
    if (offset[0] - offset[1] != (spi_latency % 2 == 0 ? 1 : -1))
      bench_fail($sformatf("run cleared by frames behind a bus edge and a mid edge stopped %0d and %0d edges later, which no accepting edge explains",
                           offset[0], offset[1]));
    $display("SPI writes are accepted %0d clk edges after the edge that their frame starts behind", spi_latency);
  endtask

  // PROGRAM PACING
  // A process of its own gives the program its commands, so that the bus
  // carries traffic while the scrub timer runs. At checkpoint 1 it waits
  // pace_gap and commands a burst (1), the dump when one is asked for (2) or
  // the end (0). In the fault program checkpoint 2 always goes on to table A.
  // Paused, it leaves the program at checkpoint 1, and gives one command at
  // burst_edge when that is set, so that traffic runs across a chosen edge.
  bit pacer_on;
  bit pacer_stopped = 1;
  bit pacer_waiting;
  bit pacing;
  bit pacer_fault_program;
  bit end_asked;
  realtime pace_gap = 20_000;
  int unsigned pace_requests;
  int unsigned pacer_cycles;
  int unsigned dumps_asked;
  int unsigned dumps_done;
  longint burst_edge = -1;

  function automatic bit pacer_idle();
    return pacer_on && !end_asked && dumps_done == dumps_asked && !pacing && pace_requests == 0
           && !(burst_edge >= 0 && edge_at($realtime) >= burst_edge);
  endfunction

  task automatic pacer();
    bit [31:0] marker;
    int last_command;
    last_command = -1;
    while (pacer_on) begin
      if (marker_value.size() <= markers_taken) begin
        #1000;
        continue;
      end
      marker = marker_value[markers_taken];
      markers_taken++;
      if (marker == 2) begin
        #(pace_gap / 4);
        go(1);
        continue;
      end
      pacer_cycles++;
      if (last_command == 2)
        dumps_done++;
      pacer_waiting = 1;
      do begin
        while (pacer_idle())
          #1000;
        if (pacing && !end_asked && dumps_done == dumps_asked && pace_requests == 0)
          #(pace_gap);
      end while (pacer_idle());
      if (!pacer_on)
        break;
      pacer_waiting = 0;
      if (end_asked) begin
        go(0);
        break;
      end
      if (dumps_done != dumps_asked && !pacer_fault_program) begin
        go(2);
        last_command = 2;
      end
      else begin
        if (pace_requests != 0)
          pace_requests--;
        else if (!pacing)
          burst_edge = -1;
        go(1);
        last_command = 1;
      end
    end
    pacer_waiting = 0;
    pacer_stopped = 1;
  endtask

  task automatic start_pacer(bit fault_program);
    pacer_fault_program = fault_program;
    pacer_on = 1;
    pacer_stopped = 0;
    pacing = 1;
    end_asked = 0;
    pace_requests = 0;
    dumps_asked = 0;
    dumps_done = 0;
    burst_edge = -1;
  endtask

  initial forever begin
    while (pacer_stopped) @(pacer_stopped);
    pacer();
  end

  task automatic stop_pacer();
    pacer_on = 0;
    for (int step = 0; step < 100 && !pacer_stopped; step++)
      #1000;
    if (!pacer_stopped)
      bench_fail("the pacer did not stop");
  endtask

  task automatic pause_pacer();
    pacing = 0;
    for (int step = 0; step < 2000 && !pacer_waiting; step++)
      #1000;
    if (!pacer_waiting)
      bench_fail("the program did not come back to checkpoint 1");
  endtask

  // One more pass of the program while the pacer is paused.
  task automatic pace_once();
    int unsigned cycles_before;
    cycles_before = pacer_cycles;
    pace_requests++;
    for (int step = 0; step < 2000 && pacer_cycles == cycles_before; step++)
      #1000;
    if (pacer_cycles == cycles_before)
      bench_fail("the program did not finish a pass");
  endtask

  task automatic request_dump();
    dumps_asked++;
    for (int step = 0; step < 2000 && dumps_done != dumps_asked; step++)
      #1000;
    if (dumps_done != dumps_asked)
      bench_fail("the program did not finish the dump");
  endtask

  task automatic end_paced_program();
    end_asked = 1;
    wait_end(2_000_000);
    final_checks();
    stop_pacer();
  endtask

  // EXPECTED STATE BETWEEN SEQUENCES
  snapshot_t expected;                   // MISMATCH, err pulses and STATUS bits 5:4 due now

  task automatic take_expected();
    take_snapshot(expected);
  endtask

  task automatic check_expected_body(string what);
    snapshot_t now;
    take_snapshot(now);
    for (int replica = 0; replica < 3; replica++)
      if (now.mismatch[replica] != expected.mismatch[replica])
        check_fail($sformatf("%s: MISMATCH_%s is %0d, %0d expected", what, replica_name(replica + 1),
                             now.mismatch[replica], expected.mismatch[replica]));
    if (now.err_count != expected.err_count)
      check_fail($sformatf("%s: err rose %0d times, %0d expected", what, now.err_count, expected.err_count));
    if (now.status[5:4] != expected.status[5:4])
      check_fail($sformatf("%s: STATUS bits 5:4 are %0d, %0d expected", what, now.status[5:4], expected.status[5:4]));
  endtask

  string check_expected_what;
  int unsigned check_expected_requests;
  int unsigned check_expected_served;

  initial forever begin
    while (check_expected_requests == check_expected_served) @(calls);
    check_expected_body(check_expected_what);
    check_expected_served++;
    returns++;
  end

  task automatic check_expected(string what);
    check_expected_what = what;
    check_expected_requests++;
    calls++;
    while (check_expected_served != check_expected_requests) @(returns);
  endtask

  // Like expect_register, but the run goes on, so that the later cases are
  // still made.
  task automatic check_register(bit [6:0] register, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] unused;
    register_access(ACCESS_CHECK, register, mask, value, what, unused);
  endtask

  task automatic check_counters_body(string what);
    check_register(REG_SCRUB_COUNT, 32'hFFFF_FFFF, scrub_state.scrub_count, {what, ": SCRUB_COUNT"});
    check_register(REG_REPAIR_COUNT, 32'hFFFF_FFFF, scrub_state.repair_count, {what, ": REPAIR_COUNT"});
    check_register(REG_STATUS, 1 << STATUS_CAPPED, scrub_state.capped << STATUS_CAPPED, {what, ": STATUS bit 13"});
  endtask

  string check_counters_what;
  int unsigned check_counters_requests;
  int unsigned check_counters_served;

  initial forever begin
    while (check_counters_requests == check_counters_served) @(calls);
    check_counters_body(check_counters_what);
    check_counters_served++;
    returns++;
  end

  task automatic check_counters(string what);
    check_counters_what = what;
    check_counters_requests++;
    calls++;
    while (check_counters_served != check_counters_requests) @(returns);
  endtask

  // INJECTIONS
  // INJECT_CTRL accepted at accept_edge, or soon when it is negative. The
  // injection stops bus_clk_out as a request does and releases the replicas
  // on a mid edge, whose number it returns.
  task automatic inject_at_body(longint accept_edge, int replica, bit chain, int macro, int location, int select,
                                output longint release_edge);
    stop_t stop;
    spi_write(REG_INJECT_ADDR, (select << 16) | location);
    if (accept_edge < 0)
      accept_edge = edge_at($realtime) + 2 + spi_latency;
    write_at(accept_edge, REG_INJECT_CTRL, chain ? (1 << 9) | replica : (1 << 8) | (macro << 4) | replica);
    take_stop("injection", stop);
    if (stop.fall != stop_edge_for(accept_edge))
      check_fail($sformatf("an injection accepted at edge %0d stopped bus_clk_out at edge %0d, at %0d expected",
                           accept_edge, stop.fall, stop_edge_for(accept_edge)));
    release_edge = stop.restart - 1;
    if (scrub_state != null) begin
      scrub_state.sequence_between(accept_edge, release_edge);
      if (!chain)
        scrub_state.upset(replica, macro, location, select);
    end
  endtask

  longint inject_at_accept_edge;
  int inject_at_replica;
  bit inject_at_chain;
  int inject_at_macro;
  int inject_at_location;
  int inject_at_select;
  longint inject_at_release_edge;
  int unsigned inject_at_requests;
  int unsigned inject_at_served;

  initial forever begin
    while (inject_at_requests == inject_at_served) @(calls);
    inject_at_body(inject_at_accept_edge, inject_at_replica, inject_at_chain, inject_at_macro, inject_at_location,
                   inject_at_select, inject_at_release_edge);
    inject_at_served++;
    returns++;
  end

  task automatic inject_at(longint accept_edge, int replica, bit chain, int macro, int location, int select,
                           output longint release_edge);
    inject_at_accept_edge = accept_edge;
    inject_at_replica = replica;
    inject_at_chain = chain;
    inject_at_macro = macro;
    inject_at_location = location;
    inject_at_select = select;
    inject_at_requests++;
    calls++;
    while (inject_at_served != inject_at_requests) @(returns);
    release_edge = inject_at_release_edge;
  endtask

  // SCRUB AGAINST THE MODEL
  longint last_scrub_restart = -1;
  int scrub_resync_maximum;
  longint count_write_edge = -1;         // SCRUB_COUNT write accepted during the scrub under check
  longint cap_edge_aimed = -1;           // cap edge at which that write is aimed
  longint cap_rise = -1;                 // edge at which err rose in the last capped scrub

  // Takes the next stop as the scrub that the model expects, starting at a
  // mid edge from earliest to latest. Its length at the pins must equal
  // RESYNC_CYCLES and the model's length; MISMATCH and STATUS bits 5:4 stay
  // as they were; SCRUB_COUNT, REPAIR_COUNT, STATUS bit 13 and err follow the
  // model. With capped_repairs set, the copy is expected to stop at the cap
  // after that many repairs, before the words that the model tracks, and the
  // length is held to 1,600 cycles only.
  task automatic check_scrub_body(string what, longint earliest, longint latest, output stop_t stop,
                                  input int capped_repairs = -1);
    int target, source, length, expected_length;
    int repairs[2];
    bit [31:0] resync;
    longint counted_from, not_counted, last_restart_before, release_edge, rise;
    string since;
    int rises;
    bit capped_before;
    target = scrub_state.next_target;
    counted_from = scrub_state.timer_start;
    not_counted = scrub_state.lost_cycles;
    source = scrub_state.source_of(target);
    capped_before = scrub_state.capped;
    take_stop(what, stop, edge_time(latest + 3000) - $realtime);
    release_edge = stop.restart - 1;
    rises = 0;
    foreach (err_rises[i])
      if (edge_at(err_rises[i]) >= stop.fall && edge_at(err_rises[i]) <= stop.restart) begin
        rises++;
        rise = edge_at(err_rises[i]);
      end
    length = stop.restart - stop.fall;
    if (stop.fall < earliest || stop.fall > latest || !is_mid(stop.fall))
      check_fail($sformatf("%s: bus_clk_out stopped at edge %0d (%s edge), at the mid edge %0d%s expected", what,
                           stop.fall, is_mid(stop.fall) ? "a mid" : "a bus", earliest,
                           latest == earliest ? "" : $sformatf(" to %0d", latest)));
    if (capped_repairs >= 0) begin
      repairs = '{0, capped_repairs};
      expected_length = -1;
    end
    else begin
      if (scrub_state.copy(target, source, repairs) != 1)
        bench_fail({what, ": the model finds a word that differs in all three replicas"});
      expected_length = scrub_state.scrub_length(repairs);
    end
    spi_read(REG_RESYNC_CYCLES, resync);
    since = "";
    if (last_scrub_restart >= 0 && counted_from == last_scrub_restart + 4)
      since = $sformatf(", %0d edges after the restart before it", stop.fall - last_scrub_restart);
    $display("scrub of %s from %s: stopped at edge %0d in the %s cycle%s (timer counting from edge %0d, %0d cycles not counted), restarted after %0d cycles, RESYNC_CYCLES %0d, %0d words repaired",
             replica_name(target), replica_name(source), stop.fall, stop.phase, since,
             counted_from, not_counted, length, resync, repairs[0] + repairs[1]);
    if (resync != length)
      check_fail($sformatf("%s: RESYNC_CYCLES %0d, but %0d edges from the stop to the restart of bus_clk_out", what,
                           resync, length));
    if (capped_repairs < 0 && expected_length < 0)
      check_fail($sformatf("%s: no length is given for %0d instruction and %0d data words repaired", what, repairs[0],
                           repairs[1]));
    else if (expected_length >= 0 && length != expected_length)
      check_fail($sformatf("%s: %0d cycles from the stop to the restart, %0d expected with %0d instruction and %0d data words repaired",
                           what, length, expected_length, repairs[0], repairs[1]));
    if (length > RESYNC_LIMIT)
      check_fail($sformatf("%s: %0d cycles, over %0d", what, length, RESYNC_LIMIT));
    // err rises with STATUS bit 13 at the cap edge. The copy stops one cycle
    // later, and the rotation, replay and release that follow take L + 3
    // edges and one more where that edge is a bus edge, so the cap edge lies
    // L + 4 or L + 5 edges before the release edge.
    if (capped_repairs >= 0 && !capped_before) begin
      if (rises != 1)
        check_fail($sformatf("%s: err rose %0d times in a capped scrub, once expected", what, rises));
      else begin
        cap_rise = rise;
        $display("%s: err rose at edge %0d, %0d edges after the stop and %0d before the release", what, rise,
                 rise - stop.fall, release_edge - rise);
        if (release_edge - rise < chain_length + 4 || release_edge - rise > chain_length + 5)
          check_fail($sformatf("%s: err rose at edge %0d, %0d edges before the release edge %0d, where the cap edge lies L + 4 or L + 5 (%0d or %0d) before it",
                               what, rise, release_edge - rise, release_edge, chain_length + 4, chain_length + 5));
        if (cap_edge_aimed >= 0 && rise != cap_edge_aimed)
          check_fail($sformatf("%s: err rose at edge %0d, at the edge of the SCRUB_COUNT write %0d expected", what,
                               rise, cap_edge_aimed));
        expected.err_count++;
      end
    end
    scrub_state.count_repairs(repairs[0] + repairs[1]);
    if (capped_repairs >= 0)
      scrub_state.capped = 1;
    scrub_state.scrub_released(release_edge);

    // A write at the release edge loses that edge's increment. A write clears
    // STATUS bit 13 unless the cap comes at its edge or after it.
    if (count_write_edge >= 0) begin
      scrub_state.scrub_count = count_write_edge >= release_edge ? 0 : 1;
      if (capped_repairs >= 0 && cap_edge_aimed < 0)
        bench_fail({what, ": a SCRUB_COUNT write during a capped scrub needs the edge of the cap"});
      scrub_state.capped = capped_repairs >= 0 && count_write_edge <= cap_edge_aimed;
      $display("%s: SCRUB_COUNT written at edge %0d, %0d edges before the release edge", what, count_write_edge,
               release_edge - count_write_edge);
      count_write_edge = -1;
    end
    if (err !== scrub_state.capped)
      check_fail($sformatf("%s: err is %b after the release, with STATUS bit 13 at %0d in the model", what, err,
                           scrub_state.capped));
    last_restart_before = last_scrub_restart;
    last_scrub_restart = stop.restart;
    check_expected(what);
    check_register(REG_STATUS, 32'h0000_0907, 32'h0000_0800, {what, ": STATUS after the release"});
    check_counters(what);
    if (resync > scrub_resync_maximum)
      scrub_resync_maximum = resync;
    if (since != "" && stop.fall == earliest && earliest == latest)
      $display("FIGURE scrub_interval_cycles %0d", stop.fall - last_restart_before - not_counted);
  endtask

  string check_scrub_what;
  longint check_scrub_earliest;
  longint check_scrub_latest;
  stop_t check_scrub_stop;
  int check_scrub_capped_repairs;
  int unsigned check_scrub_requests;
  int unsigned check_scrub_served;

  initial forever begin
    while (check_scrub_requests == check_scrub_served) @(calls);
    check_scrub_body(check_scrub_what, check_scrub_earliest, check_scrub_latest, check_scrub_stop,
                     check_scrub_capped_repairs);
    check_scrub_served++;
    returns++;
  end

  task automatic check_scrub(string what, longint earliest, longint latest, output stop_t stop,
                             input int capped_repairs = -1);
    check_scrub_what = what;
    check_scrub_earliest = earliest;
    check_scrub_latest = latest;
    check_scrub_capped_repairs = capped_repairs;
    check_scrub_requests++;
    calls++;
    while (check_scrub_served != check_scrub_requests) @(returns);
    stop = check_scrub_stop;
  endtask

  // Waits until shortly before the mid edge at which the model starts the
  // next scrub, with no stop on the way. With rest set, the program is left
  // at checkpoint 1 first. With traffic set as well, it is commanded 300
  // edges before that edge, so that bus accesses run across it.
  task automatic approach_scrub(string what, output longint start, input bit rest = 0, input bit traffic = 0);
    start = scrub_state.start_edge(bus_edge);
    if (rest || traffic) begin
      wait_edge(start - 60_000);
      pause_pacer();
    end
    wait_edge(start - 5000);
    expect_no_stop({"before ", what});
    if (traffic)
      burst_edge = start - 300;
  endtask

  // Boots a program for a scrub run and measures the SPI latency once.
  task automatic scrub_boot_body(string name);
    if (!pacer_stopped)
      stop_pacer();
    chip_reset(100);
    wait_ready();
    check_register(REG_SCRUB_PERIOD, 32'hFFFF_FFFF, 0, "SCRUB_PERIOD after reset");
    check_register(REG_SCRUB_COUNT, 32'hFFFF_FFFF, 0, "SCRUB_COUNT after reset");
    check_register(REG_REPAIR_COUNT, 32'hFFFF_FFFF, 0, "REPAIR_COUNT after reset");
    check_register(REG_STATUS, 1 << STATUS_CAPPED, 0, "STATUS bit 13 after reset");
    forget_stops();
    start_program(name);
    while (forward_rise < 0)
      #(period);
    read_chain_length();
    if (scrub_state == null)
      scrub_state = new(chain_length);
    else
      scrub_state.reset();
    if (spi_latency < 0)
      measure_spi_latency();
  endtask

  string scrub_boot_name;
  int unsigned scrub_boot_requests;
  int unsigned scrub_boot_served;

  initial forever begin
    while (scrub_boot_requests == scrub_boot_served) @(calls);
    scrub_boot_body(scrub_boot_name);
    scrub_boot_served++;
    returns++;
  end

  task automatic scrub_boot(string name);
    scrub_boot_name = name;
    scrub_boot_requests++;
    calls++;
    while (scrub_boot_served != scrub_boot_requests) @(returns);
  endtask

  // LATENT FLOP UPSETS
  // Chain positions of a replica are inverted, the four chains in turn from
  // the last rotation cycle down in steps of 7, until one holds a flop that no
  // burst brings to a pin and the dump does. Positions that reach a pin
  // earlier start a recovery, and those that leave no trace are cleared by
  // the rotation of the next.
  task automatic find_dormant_flop(int replica, output int chain, output int position);
    snapshot_t earlier, later;
    longint release_edge;
    stop_t stop;
    string phase;
    for (int attempt = 0; attempt < 48; attempt++) begin
      chain = 3 - attempt % 4;
      position = chain_length - 1 - 7 * (attempt / 4);
      take_snapshot(earlier);
      inject_at(-1, replica, 1, 0, position, chain, release_edge);
      #(3 * pace_gap);
      if (err_rises.size() != earlier.err_count) begin
        take_stop("recovery from a flop that reached a pin", stop);
        $display("chain %0d cycle %0d of replica %s reached a pin in traffic", chain, position, replica_name(replica));
        continue;
      end
      request_dump();
      #2000;
      if (err_rises.size() != earlier.err_count) begin
        take_stop("recovery at the dump", stop);
        take_snapshot(later);
        check_recovery(replica, earlier, later, 0, phase);
        $display("chain %0d cycle %0d of replica %s holds a flop that only the dump brings to a pin", chain, position,
                 replica_name(replica));
        return;
      end
      $display("chain %0d cycle %0d of replica %s left no trace at the dump", chain, position, replica_name(replica));
    end
    bench_fail("no chain position held a flop that only the dump shows, in 48 attempts");
  endtask

  // The dump must show no disagreement once a scrub has cleared the flop.
  task automatic expect_flop_cleared(string what);
    stop_t stop;
    int pulses;
    pulses = err_rises.size();
    request_dump();
    #2000;
    if (err_rises.size() != pulses) begin
      check_fail($sformatf("%s: the dump made err rise, so the latent flop upset survived the scrub", what));
      take_stop("recovery at the dump", stop);
      scrub_state.restart_at_release(stop.restart - 1);
      take_expected();
    end
    else
      $display("%s: the dump matched the model with no disagreement", what);
  endtask

  // A chain position of a replica whose flop drives a pin from the release
  // of its injection, found in the same order. The disagreement outlasts the
  // blank, and the recovery starts at the first mid edge after it, R + 6.
  task automatic find_visible_flop(int replica, output int chain, output int position);
    snapshot_t earlier, later;
    longint release_edge, rise;
    stop_t stop;
    string phase;
    pause_pacer();
    for (int attempt = 0; attempt < 64; attempt++) begin
      chain = 3 - attempt % 4;
      position = chain_length - 1 - 7 * (attempt / 4);
      take_snapshot(earlier);
      inject_at(-1, replica, 1, 0, position, chain, release_edge);
      #(20_000);
      if (err_rises.size() == earlier.err_count) begin
        $display("chain %0d cycle %0d of replica %s reached no pin", chain, position, replica_name(replica));
        continue;
      end
      rise = edge_at(err_rises[$]);
      take_stop("recovery from an injected flop", stop);
      take_snapshot(later);
      check_recovery(replica, earlier, later, 0, phase);
      if (rise == release_edge + 6) begin
        $display("chain %0d cycle %0d of replica %s drives a pin from the release; err rose at R + 6", chain, position,
                 replica_name(replica));
        pacing = 1;
        return;
      end
      $display("chain %0d cycle %0d of replica %s reached a pin %0d edges after the release", chain, position,
               replica_name(replica), rise - release_edge);
    end
    bench_fail("no chain position drove a pin from the release in 64 attempts");
  endtask

  task automatic read_back_words(string what, int macro, int word, bit [31:0] value);
    bit [31:0] seen;
    for (int replica = 1; replica <= 3; replica++) begin
      read_back(replica, macro, word, seen);
      if (seen != value)
        check_fail($sformatf("%s: %s word %0d reads %h in replica %s, %h expected", what,
                             macro == 0 ? "instruction" : "data", word, seen, replica_name(replica), value));
    end
  endtask

  // SCRUB RUN
  // Four scrubs at the real interval, with latent upsets for each in the two
  // replicas that it does not target. A word repaired by vote counts in
  // REPAIR_COUNT, and a word of the target is only copied over, so two
  // repairs show the target. Each word is upset again at the same place in
  // another replica, with another bit, before the next scrub. Had a scrub
  // left the first upset, the word would differ in all three replicas.
  task automatic run_scrub();
    int chain, position;
    longint edge_number, release_edge, start, rewrite;
    stop_t stop;
    board.wait_mode = 1;
    scrub_boot("scrub");
    start_pacer(0);
    find_dormant_flop(2, chain, position);
    take_expected();

    // latent upsets of B for the first scrub, then the timer
    inject_at(-1, 2, 1, 0, position, chain, release_edge);
    inject_at(-1, 2, 0, 1, SCRUB_DATA_WORD, 3, release_edge);
    write_soon(REG_SCRUB_PERIOD, 1, rewrite);
    scrub_state.write_period(1, rewrite);
    #(200_000);
    write_soon(REG_SCRUB_PERIOD, 2, edge_number);
    scrub_state.write_period(2, edge_number);
    write_soon(REG_SCRUB_PERIOD, 1, edge_number);
    scrub_state.write_period(1, edge_number);
    $display("SCRUB_PERIOD 1 written at edge %0d, then 2, and 1 again at edge %0d", rewrite, edge_number);
    check_register(REG_SCRUB_PERIOD, 32'hFFFF_FFFF, 1, "SCRUB_PERIOD");
    wait_edge(edge_number + scrub_state.interval() / 2);
    write_soon(REG_SCRUB_PERIOD, 1, rewrite);
    scrub_state.write_period(1, rewrite);
    check_counters("before the first scrub");

    // scrub of A, due at the edge of an injection into C
    approach_scrub("the first scrub", start, 1, 1);
    last_scrub_restart = edge_number;
    inject_at(start, 3, 0, 0, SCRUB_CODE_WORD, 12, release_edge);
    expect_accepted("INJECT_CTRL at the start edge of a scrub");
    check_scrub("scrub after an injection at its start edge", release_edge + 6, release_edge + 6, stop);
    pacing = 1;
    expect_flop_cleared("after the scrub of A");

    // same places, other replicas
    inject_at(-1, 3, 0, 1, SCRUB_DATA_WORD, 7, release_edge);
    inject_at(-1, 1, 0, 0, SCRUB_CODE_WORD, 14, release_edge);

    // scrub of B, started by a write that changes SCRUB_PERIOD, which is set
    // back while it runs
    approach_scrub("the second scrub", start, 1, 1);
    write_at(start, REG_SCRUB_PERIOD, 2);
    scrub_state.write_period(2, start);
    write_soon(REG_SCRUB_PERIOD, 1, edge_number);
    scrub_state.write_period(1, edge_number);
    if (edge_number > start + 1000)
      bench_fail("SCRUB_PERIOD was not written back during the scrub");
    check_scrub("scrub at the edge of a write that changes SCRUB_PERIOD", start, start, stop);
    pacing = 1;
    check_register(REG_SCRUB_PERIOD, 32'hFFFF_FFFF, 1, "SCRUB_PERIOD written during a scrub");

    inject_at(-1, 1, 1, 0, position, chain, release_edge);
    inject_at(-1, 1, 0, 1, SCRUB_DATA_WORD, 11, release_edge);
    inject_at(-1, 2, 0, 0, SCRUB_CODE_WORD, 20, release_edge);
    inject_at(-1, 1, 0, 1, SCRUB_PAIR_WORD, 9, release_edge);
    inject_at(-1, 2, 0, 0, SCRUB_PAIR_WORD, 30, release_edge);

    // scrub of C, due at the edge of a write that clears run; it waits
    // through a load word and starts once the replicas run again
    approach_scrub("the third scrub", start, 1, 1);
    write_at(start, REG_CONFIG, 2);
    wait_stopped("run cleared at the start edge", edge_number);
    if (edge_number != start)
      check_fail($sformatf("run cleared at mid edge %0d stopped bus_clk_out at edge %0d", start, edge_number));
    spi_write(REG_LOAD_ADDR, (1 << 16) | SCRUB_LOAD_WORD);
    spi_write(REG_LOAD_DATA, SCRUB_LOAD_VALUE);
    expect_accepted("load word while a scrub is due");
    write_soon(REG_SCRUB_PERIOD, 1, rewrite);
    check_register(REG_STATUS, 32'h0000_0807, 0, "STATUS while a scrub waits for run");
    #(20_000);
    if (stops.size() != stops_taken || !clock_stopped())
      check_fail("bus_clk_out restarted while run was clear");
    write_soon(REG_CONFIG, 3, edge_number);
    take_stop("run set again", stop);
    release_edge = stop.restart - 1;
    $display("run set again: accepted at edge %0d, replicas released at mid edge %0d", edge_number, release_edge);
    check_scrub("scrub due when run was cleared", release_edge + 2, release_edge + 2, stop);
    pacing = 1;
    $display("FIGURE scrub_start_after_run_edges %0d", stop.fall - release_edge);
    expect_flop_cleared("after the scrub of C");

    inject_at(-1, 2, 0, 1, SCRUB_DATA_WORD, 15, release_edge);
    inject_at(-1, 3, 0, 0, SCRUB_CODE_WORD, 25, release_edge);

    // scrub of A again, at the edge of a BIST_CTRL start that is refused
    approach_scrub("the fourth scrub", start, 1, 1);
    write_at(start, REG_BIST_CTRL, 1);
    check_scrub("scrub at the edge of a BIST_CTRL start", start, start, stop);
    pacing = 1;
    expect_refused("BIST_CTRL at the start edge of a scrub");
    $display("FIGURE scrub_resync_cycles %0d", scrub_resync_maximum);

    // words read back after stopping the replicas, counters cleared
    spi_write(REG_SCRUB_PERIOD, 0);
    spi_write(REG_CONFIG, 2);
    wait_stopped("run cleared for the read back", edge_number);
    read_back_words("latent data word after four scrubs", 1, SCRUB_DATA_WORD, 0);
    read_back_words("latent instruction word after four scrubs", 0, SCRUB_CODE_WORD, 0);
    read_back_words("data word repaired with an instruction word", 1, SCRUB_PAIR_WORD, 0);
    read_back_words("instruction word repaired with a data word", 0, SCRUB_PAIR_WORD, 0);
    read_back_words("word loaded while a scrub waited", 1, SCRUB_LOAD_WORD, SCRUB_LOAD_VALUE);
    spi_write(REG_CONFIG, 3);
    take_stop("run set after the read back", stop);
    check_counters("after the read back");
    spi_write(REG_SCRUB_COUNT, 32'h5A);
    spi_write(REG_REPAIR_COUNT, 32'hA5);
    check_register(REG_SCRUB_COUNT, 32'hFFFF_FFFF, 0, "SCRUB_COUNT after a write");
    check_register(REG_REPAIR_COUNT, 32'hFFFF_FFFF, 0, "REPAIR_COUNT after a write");
    end_paced_program();
    check_expected("end of the scrub run");
    expect_no_stop("end of the scrub run");
  endtask
  // SCRUB CONFLICTS
  // Each scrub of this run comes due at the edge of another request, placed
  // on the mid edge at which the model starts it. The fault program runs its
  // passes between them, and rests at checkpoint 1 where a case needs the
  // pins still. Latent words planted before the first two cases are repaired
  // by vote in a RESYNC_CMD sequence and in a recovery.
  task automatic run_scrub_conflicts();
    int chain, position;
    longint edge_number, release_edge, start, rewrite;
    stop_t stop;
    snapshot_t earlier, later;
    bit [31:0] value, status;
    int repairs[2];
    int length;
    string phase;
    int outvoted[$];
    board.wait_mode = 1;
    pace_gap = 60_000;
    scrub_boot("fault");
    start_pacer(1);
    find_visible_flop(2, chain, position);
    take_expected();
    write_soon(REG_SCRUB_PERIOD, 1, edge_number);
    scrub_state.write_period(1, edge_number);
    inject_at(-1, 2, 0, 1, SCRUB_DATA_WORD, 3, release_edge);
    wait_edge(edge_number + scrub_state.interval() / 2);
    write_soon(REG_SCRUB_PERIOD, 1, rewrite);
    scrub_state.write_period(1, rewrite);

    // RESYNC_CMD accepted at the start edge: the command runs, and its
    // release drops the due scrub and restarts the timer. Its count starts
    // two edges before the accepting edge, which is also its stop edge, and
    // bus_clk_out stays low as long as in a scrub with the same repairs.
    approach_scrub("RESYNC_CMD at the start edge", start, 1, 1);
    write_at(start, REG_RESYNC_CMD, (3 << 4) | 1);
    take_stop("RESYNC_CMD at the start edge", stop);
    spi_read(REG_RESYNC_CYCLES, value);
    $display("RESYNC_CMD at the start edge %0d: bus_clk_out stopped at edge %0d in the %s cycle for %0d cycles, RESYNC_CYCLES %0d",
             start, stop.fall, stop.phase, stop.restart - stop.fall, value);
    pacing = 1;
    expect_accepted("RESYNC_CMD at the start edge of a scrub");
    last_scrub_restart = stop.restart;
    if (scrub_state.copy(3, 1, repairs) != 1)
      bench_fail("RESYNC_CMD at the start edge: the model finds a word that differs in all three replicas");
    length = scrub_state.scrub_length(repairs);
    if (stop.fall != start)
      check_fail($sformatf("RESYNC_CMD accepted at mid edge %0d stopped bus_clk_out at edge %0d", start, stop.fall));
    if (value != stop.restart - (start - 2))
      check_fail($sformatf("RESYNC_CYCLES %0d after a RESYNC_CMD accepted at edge %0d, %0d expected from edge %0d to the restart of bus_clk_out",
                           value, start, stop.restart - (start - 2), start - 2));
    if (stop.restart - stop.fall != length)
      check_fail($sformatf("RESYNC_CMD at the start edge: bus_clk_out low for %0d cycles, %0d expected with %0d instruction and %0d data words repaired",
                           stop.restart - stop.fall, length, repairs[0], repairs[1]));
    scrub_state.count_repairs(repairs[0] + repairs[1]);
    scrub_state.restart_at_release(stop.restart - 1);
    expected.status[5:4] = 3;
    check_expected("after a RESYNC_CMD at the start edge");
    check_counters("after a RESYNC_CMD at the start edge");

    // a flop injected at the start edge drives a pin from the release, and
    // the recovery that it starts meets the due scrub at R + 6
    inject_at(-1, 3, 0, 1, SCRUB_DATA_WORD, 7, release_edge);
    take_snapshot(earlier);
    approach_scrub("an injection at the start edge", start, 1);
    inject_at(start, 2, 1, 0, position, chain, release_edge);
    take_stop("recovery after the injection", stop);
    take_snapshot(later);
    if (later.err_count == earlier.err_count) begin
      check_fail($sformatf("no recovery after a visible flop injected at the start edge; bus_clk_out stopped at edge %0d with err low",
                           stop.fall));
      void'(scrub_state.copy(scrub_state.next_target, scrub_state.source_of(scrub_state.next_target), repairs));
      scrub_state.count_repairs(repairs[0] + repairs[1]);
      scrub_state.scrub_released(stop.restart - 1);
    end
    else begin
      void'(scrub_state.copy(2, 1, repairs));
      scrub_state.count_repairs(repairs[0] + repairs[1]);
      check_recovery(2, earlier, later, repairs[0] + repairs[1], phase);
      if (edge_at(err_rises[$]) != release_edge + 6)
        check_fail($sformatf("err rose at edge %0d, at R + 6 = %0d expected", edge_at(err_rises[$]), release_edge + 6));
      $display("disagreement at the start edge %0d of a due scrub: recovery of B, err at edge %0d", release_edge + 6,
               edge_at(err_rises[$]));
      scrub_state.restart_at_release(stop.restart - 1);
    end
    last_scrub_restart = stop.restart;
    take_expected();
    check_counters("after a disagreement at the start edge");
    pacing = 1;

    // LOAD_DATA written at the start edge is refused and the scrub starts.
    // RESYNC_CMD written during its copy is refused too. The copy then meets
    // an instruction word that differs in all three replicas, writes it and
    // counts it in REPAIR_COUNT, and the scrub ends unrecoverable.
    inject_at(-1, 2, 0, 0, 1000, 5, release_edge);
    inject_at(-1, 3, 0, 0, 1000, 6, release_edge);
    spi_write(REG_LOAD_ADDR, (1 << 16) | SCRUB_LOAD_WORD);
    wait_edge(scrub_state.start_edge(bus_edge) - scrub_state.interval() / 2);
    write_soon(REG_SCRUB_PERIOD, 1, rewrite);
    approach_scrub("LOAD_DATA at the start edge", start, 1, 1);
    write_at(start, REG_LOAD_DATA, SCRUB_LOAD_VALUE);
    stop_pacer();
    wait_stopped("LOAD_DATA at the start edge", edge_number);
    $display("scrub at the edge of a LOAD_DATA write: bus_clk_out stopped at edge %0d in the %s cycle", edge_number,
             forward_phase);
    $display("FIGURE scrub_interval_cycles %0d", edge_number - last_scrub_restart - scrub_state.lost_cycles);
    if (edge_number != start)
      check_fail($sformatf("a scrub due at mid edge %0d stopped bus_clk_out at edge %0d", start, edge_number));
    write_soon(REG_RESYNC_CMD, (2 << 4) | 1, rewrite);
    expect_refused("RESYNC_CMD during a scrub");
    board.abandon_allowed = 1;
    take_snapshot(earlier);
    outvoted.delete();
    expect_unrecoverable(outvoted, earlier);
    if (err_rises.size() != expected.err_count + 1)
      check_fail($sformatf("err rose %0d times for one unrecoverable scrub", err_rises.size() - expected.err_count));
    expected.err_count = err_rises.size();
    case (scrub_state.copy(scrub_state.next_target, scrub_state.source_of(scrub_state.next_target), repairs))
      1: bench_fail("the model finds no word that differs in all three replicas");
      -1: bench_fail("the model cannot tell which repairs of the other SRAM came before the word that ends the scrub");
    endcase
    scrub_state.count_repairs(repairs[0] + repairs[1]);
    $display("scrub that met a word different in all three replicas: %0d instruction and %0d data words written by vote",
             repairs[0], repairs[1]);
    check_expected("after a scrub that met a word different in all three replicas");
    check_counters("after a scrub that met a word different in all three replicas");
    check_register(REG_LOAD_ADDR, 32'hFFFF_FFFF, (1 << 16) | SCRUB_LOAD_WORD, "LOAD_ADDR after a refused LOAD_DATA");
    $display("LOAD_DATA at the start edge %0d refused, RESYNC_CMD at edge %0d refused, scrub unrecoverable", start,
             rewrite);

    // run cleared at the start edge: the scrub waits through a load word, a
    // March test, the program load, auto_resync cleared and run set again,
    // and an injection. Two replicas then disagree, and setting auto_resync
    // halts the chip with the scrub unused.
    scrub_boot("fault");
    start_pacer(1);
    take_expected();
    write_soon(REG_SCRUB_PERIOD, 1, edge_number);
    scrub_state.write_period(1, edge_number);
    approach_scrub("run cleared at the start edge", start, 1);
    write_at(start, REG_CONFIG, 2);
    wait_stopped("run cleared at the start edge", edge_number);
    if (edge_number != start)
      check_fail($sformatf("run cleared at mid edge %0d stopped bus_clk_out at edge %0d", start, edge_number));
    spi_write(REG_LOAD_ADDR, 1000);
    spi_write(REG_LOAD_DATA, SCRUB_LOAD_VALUE);
    expect_accepted("load word while a scrub is due");
    spi_write(REG_BIST_CTRL, 1);
    expect_accepted("March test while a scrub is due");
    for (int poll = 0; poll < 200; poll++) begin
      spi_read(REG_BIST_CTRL, value);
      if (value[1]) break;
    end
    check_register(REG_BIST_RESULT, 32'h13F, 32'h100, "BIST_RESULT of a March test while a scrub is due");
    load_program("fault");
    spi_write(REG_CONFIG, 0);
    expect_accepted("auto_resync cleared while stopped");
    write_soon(REG_SCRUB_PERIOD, 1, rewrite);
    spi_write(REG_CONFIG, 1);
    take_stop("run set again", stop);
    if (stop.fall != start)
      check_fail($sformatf("the stop that run began at edge %0d ended as one from edge %0d", start, stop.fall));
    #(30_000);
    expect_no_stop("a due scrub with auto_resync clear");
    inject_at(-1, 2, 0, 1, table_a_word(15, 2), 1, release_edge);
    #(30_000);
    expect_no_stop("a due scrub after an injection with auto_resync clear");
    inject_at(-1, 3, 0, 1, table_a_word(15, 2), 4, release_edge);
    take_snapshot(earlier);
    pace_once();
    take_snapshot(later);
    if (later.mismatch[1] != earlier.mismatch[1] + 1 || later.mismatch[2] != earlier.mismatch[2] + 1 || err !== 1'b1
        || !later.status[STATUS_RUNNING])
      bench_fail($sformatf("B and C with auto_resync clear: MISMATCH %0d, %0d and %0d, err %b, STATUS %h",
                           later.mismatch[0], later.mismatch[1], later.mismatch[2], err, later.status));
    expect_no_stop("two replicas disagreeing with auto_resync clear");
    stop_pacer();
    earlier = later;
    earlier.mismatch[1]--;
    earlier.mismatch[2]--;
    board.abandon_allowed = 1;
    write_soon(REG_CONFIG, 3, edge_number);
    outvoted = '{2, 3};
    expect_unrecoverable(outvoted, earlier);
    check_counters("after a halt with a scrub due");
    $display("auto_resync set at edge %0d while B and C disagree and a scrub is due: unrecoverable, scrub unused",
             edge_number);

    // auto_resync cleared at the start edge by a write that keeps run: the
    // scrub starts, and a reset during its copy ends it
    scrub_boot("fault");
    start_pacer(1);
    take_expected();
    write_soon(REG_SCRUB_PERIOD, 1, edge_number);
    scrub_state.write_period(1, edge_number);
    approach_scrub("auto_resync cleared at the start edge", start, 1);
    stop_pacer();
    write_at(start, REG_CONFIG, 1);
    wait_stopped("auto_resync cleared at the start edge", edge_number);
    if (edge_number != start)
      check_fail($sformatf("with auto_resync cleared at the start edge %0d, bus_clk_out stopped at edge %0d", start,
                           edge_number));
    spi_read(REG_STATUS, status);
    check_register(REG_CONFIG, 32'hFFFF_FFFF, 1, "CONFIG after auto_resync was cleared");
    if (status[2:0] == 0 || status[STATUS_RUNNING] || err !== 1'b0)
      check_fail($sformatf("STATUS %h, err %b where the scrub should run", status, err));
    $display("auto_resync cleared at the start edge %0d: scrub started, STATUS %h during it", start, status);
    edge_number = edge_at($realtime);
    if (edge_number >= start + 1033 + chain_length)
      bench_fail("the reset comes after the end of the scrub");
    assert_reset();
    check_idle_in_reset();
    #(100);
    rst_n = 1;
    wait_ready();
    check_register(REG_SCRUB_PERIOD, 32'hFFFF_FFFF, 0, "SCRUB_PERIOD after a reset during a scrub");
    check_register(REG_SCRUB_COUNT, 32'hFFFF_FFFF, 0, "SCRUB_COUNT after a reset during a scrub");
    check_register(REG_REPAIR_COUNT, 32'hFFFF_FFFF, 0, "REPAIR_COUNT after a reset during a scrub");
    check_register(REG_STATUS, 32'hFFFF_FFFF, 1 << STATUS_READY, "STATUS after a reset during a scrub");
    check_register(REG_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, "CONFIG after a reset during a scrub");
    $display("reset %0d edges into a scrub: registers at their reset values", edge_number - start);
  endtask

  // STUCK DATA BIT
  // Built with tb/march_stuck_bit.sv, bit 5 of replica B's data SRAM reads 0.
  // Words with that bit set then differ in every scrub whose source or
  // compare replica is B, and the copy stops at the cap. A word of A that the
  // capped copy does not reach keeps its upset, which the next scrub then
  // repairs by vote. Both capped scrubs meet the same words in the same
  // order, so the second caps as many edges after its stop as the first.
  localparam int STUCK_FIRST_WORD = 64;
  localparam int STUCK_WORDS = 256;
  localparam int STUCK_LATE_WORD = 450;          // past the word at which the copy reaches the cap
  localparam int SCRUB_COUNTER_WORD = 0;         // the scrub program's counter, read by every burst
  localparam int GO_DELAY = 1200;                // edges from a checkpoint's marker to the burst's go line

  function automatic bit [31:0] stuck_pattern(int index);
    return 32'h0000_0020 | (index << 8) | (32'hA5 << 24);
  endfunction

  // EDGE PROBE
  // Where tb/march_stuck_bit.sv binds its probe into an RTL run, these hold
  // the last edges at which the SCRUB_COUNT clear, the cap and the
  // sequencer's hold on err took effect. They only confirm that a write met
  // the edge that it was aimed at, never what err must do.
  bit probe_present;
  longint probe_clear_edge = -1;
  longint probe_cap_edge = -1;
  longint probe_hold_edge = -1;

  function automatic void check_probed_edge(string what, longint aimed, longint clear_edge, longint other_edge,
                                            string other);
    if (!probe_present)
      $display("%s: no probe of the RTL is bound in, so only the pins place both events at edge %0d", what, aimed);
    else if (clear_edge != aimed || other_edge != aimed)
      check_fail($sformatf("%s: the SCRUB_COUNT clear took effect at edge %0d and %s at edge %0d, both aimed at edge %0d",
                           what, clear_edge, other, other_edge, aimed));
    else
      $display("%s: the SCRUB_COUNT clear and %s both took effect at edge %0d", what, other, aimed);
  endfunction

  // A DISAGREEMENT ON A KNOWN EDGE
  // The counter word of B is upset while the program waits at checkpoint 1.
  // A dump brings the program back there, and the go line starts a burst
  // GO_DELAY edges after the bus edge of that marker write. The burst puts
  // the counter on GPIO_OUT, where B disagrees. With no wait states the
  // program takes the same cycles from the marker to the disagreement every
  // time, so one recovery measures them for the next.
  task automatic park_with_upset_counter(output longint marker_edge);
    longint release_edge;
    pause_pacer();
    inject_at(-1, 2, 0, 1, SCRUB_COUNTER_WORD, 8, release_edge);
    board.wait_mode = 0;
    go(2);
    wait_marker(1);
    marker_edge = edge_at(marker_time[markers_taken - 1]);
  endtask

  task automatic resume_after_burst();
    wait_marker(1);
    board.wait_mode = 1;
    pacing = 1;
  endtask

  task automatic run_scrub_stuck_bit();
    longint edge_number, start, marker_edge, flag_edge;
    int cap_offset, flag_offset, falls, rises, reads;
    int repairs[2];
    stop_t stop;
    snapshot_t earlier, later;
    string phase;
    bit [31:0] word_a, word_b, status, resync;
    board.wait_mode = 1;
    scrub_boot("scrub");

    // words with bit 5 set, and the stuck bit seen in B's read back
    spi_write(REG_CONFIG, 2);
    wait_stopped("run cleared for the load", edge_number);
    spi_write(REG_LOAD_ADDR, (1 << 16) | STUCK_FIRST_WORD);
    for (int i = 0; i < STUCK_WORDS; i++)
      spi_write(REG_LOAD_DATA, stuck_pattern(i));
    expect_accepted("load of the stuck bit words");
    read_back(1, 1, STUCK_FIRST_WORD, word_a);
    read_back(2, 1, STUCK_FIRST_WORD, word_b);
    if (word_a != stuck_pattern(0))
      bench_fail($sformatf("replica A data word %0d reads %h, %h loaded", STUCK_FIRST_WORD, word_a, stuck_pattern(0)));
    if (word_b != (stuck_pattern(0) & ~32'h20))
      bench_fail($sformatf("the stuck bit is missing: replica B data word %0d reads %h, where bit 5 stuck at 0 gives %h; build the bench with tb/march_stuck_bit.sv",
                           STUCK_FIRST_WORD, word_b, stuck_pattern(0) & ~32'h20));
    else
      $display("replica B data word %0d reads %h with bit 5 stuck at 0, A reads %h", STUCK_FIRST_WORD, word_b, word_a);
    spi_write(REG_CONFIG, 3);
    take_stop("run set after the load", stop);
    start_pacer(0);
    inject_at(-1, 1, 0, 1, STUCK_LATE_WORD, 2, edge_number);
    take_expected();
    write_soon(REG_SCRUB_PERIOD, 1, edge_number);
    scrub_state.write_period(1, edge_number);
    last_scrub_restart = edge_number;

    // A from B: capped, with err high from the cap edge
    approach_scrub("the scrub of A", start);
    cap_rise = -1;
    check_scrub("scrub of A from B with a stuck bit in B", start, start, stop, scrub_state.cap());
    cap_offset = cap_rise < 0 ? -1 : cap_rise - stop.fall;

    // ERR_CLEAR leaves err to STATUS bit 13, and SCRUB_COUNT drops bit 13 and err at its edge
    falls = err_falls.size();
    write_soon(REG_ERR_CLEAR, 1, edge_number);
    wait_edge(edge_number + 20);
    if (err !== 1'b1 || err_falls.size() != falls)
      check_fail($sformatf("err is %b and fell %0d times after an ERR_CLEAR write accepted at edge %0d while STATUS bit 13 was set, high expected",
                           err, err_falls.size() - falls, edge_number));
    else
      $display("ERR_CLEAR accepted at edge %0d: err still high with STATUS bit 13", edge_number);
    check_register(REG_STATUS, (1 << STATUS_CAPPED) | (1 << STATUS_UNRECOVERABLE), 1 << STATUS_CAPPED,
                   "STATUS after ERR_CLEAR with bit 13 set");
    write_soon(REG_SCRUB_COUNT, 0, edge_number);
    wait_edge(edge_number + 20);
    if (err !== 1'b0 || err_falls.size() != falls + 1)
      check_fail($sformatf("err is %b after a SCRUB_COUNT write accepted at edge %0d, and fell %0d times", err,
                           edge_number, err_falls.size() - falls));
    else if (edge_at(err_falls[$]) != edge_number)
      check_fail($sformatf("err fell at edge %0d, at the edge %0d of the SCRUB_COUNT write expected",
                           edge_at(err_falls[$]), edge_number));
    else
      $display("SCRUB_COUNT accepted at edge %0d: err fell at that edge", edge_number);
    scrub_state.scrub_count = 0;
    scrub_state.capped = 0;
    check_counters("after SCRUB_COUNT was cleared");

    // B from C: nothing to repair, no cap
    approach_scrub("the scrub of B", start);
    check_scrub("scrub of B from C", start, start, stop);

    // B disagrees in a burst, and the recovery gives the edges from the marker to the flag
    take_snapshot(earlier);
    park_with_upset_counter(marker_edge);
    wait_edge(marker_edge + GO_DELAY);
    go(1);
    take_stop("recovery from the counter word of B", stop);
    take_snapshot(later);
    check_recovery(2, earlier, later, 0, phase);
    flag_offset = stop.fall - marker_edge;
    $display("counter word of B: marker at bus edge %0d, go line %0d edges later, err and the stop at edge %0d, %0d edges after the marker",
             marker_edge, GO_DELAY, stop.fall, flag_offset);
    void'(scrub_state.copy(2, 1, repairs));
    scrub_state.count_repairs(repairs[0] + repairs[1]);
    scrub_state.restart_at_release(stop.restart - 1);
    take_expected();
    resume_after_burst();

    // C from A, compared with B: capped again, with SCRUB_COUNT written at its cap edge, where the cap wins
    approach_scrub("the scrub of C", start);
    if (cap_offset < 0) begin
      check_fail("err did not rise in the scrub of A, so no SCRUB_COUNT write can be aimed at the cap of the scrub of C");
      check_scrub("scrub of C from A with a stuck bit in B", start, start, stop, scrub_state.cap());
    end
    else begin
      cap_edge_aimed = start + cap_offset;
      count_write_edge = cap_edge_aimed;
      write_at(cap_edge_aimed, REG_SCRUB_COUNT, 0);
      check_scrub("scrub of C from A with SCRUB_COUNT written at its cap edge", start, start, stop, scrub_state.cap());
      check_probed_edge("SCRUB_COUNT at the cap edge", cap_edge_aimed, probe_clear_edge, probe_cap_edge, "the cap");
      cap_edge_aimed = -1;
    end
    $display("three scrubs with a stuck bit in B: the longest took %0d cycles, limit %0d", scrub_resync_maximum,
             RESYNC_LIMIT);

    // SCRUB_COUNT cleared at the edge at which B's disagreement raises the
    // sequencer's hold. The host reads STATUS, acknowledges and reads it again
    // while err stays high.
    park_with_upset_counter(marker_edge);
    flag_edge = marker_edge + flag_offset;
    fork
      begin
        wait_edge(marker_edge + GO_DELAY);
        go(1);
      end
    join_none
    falls = err_falls.size();
    rises = err_rises.size();
    spi_read(REG_STATUS, status);
    if (!status[STATUS_CAPPED] || status[2:0] != 0 || !status[STATUS_RUNNING] || err !== 1'b1)
      check_fail($sformatf("STATUS %h, err %b before the acknowledgement, bit 13 and err expected with the replicas running",
                           status, err));
    write_at(flag_edge, REG_SCRUB_COUNT, 0);
    spi_read(REG_STATUS, status);
    reads = 2;
    if (status[STATUS_CAPPED] || status[2:0] == 0 || status[STATUS_RUNNING] || status[5:4] != 2 || err !== 1'b1)
      check_fail($sformatf("STATUS %h, err %b in the read after the acknowledgement, a recovery of B expected with err high",
                           status, err));
    else
      $display("the STATUS read after the acknowledgement at edge %0d reports the recovery of B: STATUS %h, err high",
               flag_edge, status);
    while (err === 1'b1 && reads < 8) begin
      spi_read(REG_STATUS, status);
      reads++;
    end
    take_stop("recovery at the edge of a SCRUB_COUNT write", stop);
    spi_read(REG_RESYNC_CYCLES, resync);
    $display("host: %0d STATUS reads while err was high, the last %h; recovery stopped at edge %0d, restarted at edge %0d, RESYNC_CYCLES %0d",
             reads, status, stop.fall, stop.restart, resync);
    if (err !== 1'b0)
      check_fail($sformatf("err still high after %0d STATUS reads", reads));
    check_register(REG_STATUS, 32'h0000_2B37, 32'h0000_0A20, "STATUS once err fell after the recovery of B");
    if (stop.fall != flag_edge)
      check_fail($sformatf("B's disagreement stopped bus_clk_out at edge %0d, where the SCRUB_COUNT write was aimed at edge %0d",
                           stop.fall, flag_edge));
    if (err_rises.size() != rises || err_falls.size() != falls + 1)
      check_fail($sformatf("err rose %0d and fell %0d times from the cap of the scrub of C to the release of the recovery, a single fall expected",
                           err_rises.size() - rises, err_falls.size() - falls));
    else if (edge_at(err_falls[$]) != stop.restart)
      check_fail($sformatf("err fell at edge %0d, at the restart of bus_clk_out at edge %0d expected", edge_at(err_falls[$]),
                           stop.restart));
    if (resync != stop.restart - stop.fall + 3)
      check_fail($sformatf("RESYNC_CYCLES %0d after a recovery from edge %0d to edge %0d", resync, stop.fall,
                           stop.restart));
    check_probed_edge("SCRUB_COUNT at the edge of a disagreement", flag_edge, probe_clear_edge, probe_hold_edge,
                      "the sequencer's hold");
    expected.mismatch[1]++;
    expected.status[5:4] = 2;
    void'(scrub_state.copy(2, 1, repairs));
    scrub_state.count_repairs(repairs[0] + repairs[1]);
    scrub_state.restart_at_release(stop.restart - 1);
    scrub_state.scrub_count = 0;
    scrub_state.capped = 0;
    check_expected("after a recovery that took over err from STATUS bit 13");
    check_counters("after a recovery that took over err from STATUS bit 13");
    resume_after_burst();

    spi_write(REG_SCRUB_PERIOD, 0);
    end_paced_program();
    check_expected("end of the stuck bit run");
  endtask

  // RESET ON A SCRUB'S START EDGE
  // rst_n falls in the time step of the clk edge itself, so the flops meet the
  // edge and the reset together.
  task automatic reset_on_edge(longint edge_number);
    wait_edge(edge_number - 1);
    if (edge_time(edge_number) <= $realtime)
      bench_fail($sformatf("edge %0d has passed, no reset can fall on it (edge %0d now)", edge_number,
                           edge_at($realtime)));
    @(posedge clk);
    if (edge_at($realtime) != edge_number)
      bench_fail($sformatf("the reset meant for edge %0d fell at edge %0d", edge_number, edge_at($realtime)));
    assert_reset();
    check_idle_in_reset();
    #(100);
    rst_n = 1;
  endtask

  // Every address up to REVISION is read once STATUS.ready is set. The
  // memory clear after reset leaves BIST_CTRL reading done, so the values of
  // a plain reset are the reference, besides the reset values of the table.
  localparam int LAST_REGISTER = REG_REVISION;
  bit [31:0] plain_reset_values[LAST_REGISTER + 1];

  task automatic read_plain_reset_values();
    chip_reset(100);
    wait_ready();
    for (int address = 0; address <= LAST_REGISTER; address++)
      spi_read(address, plain_reset_values[address]);
  endtask

  task automatic check_reset_values(string what);
    bit [31:0] value;
    wait_ready();
    check_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ": ID"});
    check_register(REG_CONFIG, 32'hFFFF_FFFF, CONFIG_RESET, {what, ": CONFIG"});
    check_register(REG_STATUS, 32'hFFFF_FFFF, 1 << STATUS_READY, {what, ": STATUS"});
    for (int replica = 0; replica < 3; replica++)
      check_register(REG_MISMATCH_A + replica, 32'hFFFF_FFFF, 0, {what, ": MISMATCH_", replica_name(replica + 1)});
    check_register(REG_RESYNC_CYCLES, 32'hFFFF_FFFF, 0, {what, ": RESYNC_CYCLES"});
    check_register(REG_BIST_RESULT, 32'hFFFF_FFFF, 0, {what, ": BIST_RESULT"});
    for (int macro = 0; macro < 6; macro++)
      check_register(REG_BIST_FAIL_ADDR_0 + macro, 32'hFFFF_FFFF, 0, $sformatf("%s: BIST_FAIL_ADDR_%0d", what, macro));
    check_register(REG_LOAD_ADDR, 32'hFFFF_FFFF, 0, {what, ": LOAD_ADDR"});
    check_register(REG_INJECT_ADDR, 32'hFFFF_FFFF, 0, {what, ": INJECT_ADDR"});
    check_register(REG_CHAIN_LENGTH, 32'hFFFF_FFFF, chain_length, {what, ": CHAIN_LENGTH"});
    check_register(REG_SCRUB_PERIOD, 32'hFFFF_FFFF, 0, {what, ": SCRUB_PERIOD"});
    check_register(REG_SCRUB_COUNT, 32'hFFFF_FFFF, 0, {what, ": SCRUB_COUNT"});
    check_register(REG_REPAIR_COUNT, 32'hFFFF_FFFF, 0, {what, ": REPAIR_COUNT"});
    check_register(REG_REVISION, 32'hFFFF_FFFF, REVISION_VALUE, {what, ": REVISION"});
    for (int address = 0; address <= LAST_REGISTER; address++) begin
      spi_read(address, value);
      if (value != plain_reset_values[address])
        check_fail($sformatf("%s: register %02h reads %h, %h after a plain reset", what, address, value,
                             plain_reset_values[address]));
    end
  endtask

  // Program loaded and run set after a reset, with no stop of bus_clk_out.
  task automatic restart_after_reset(string name);
    stop_pacer();
    forget_stops();
    start_program(name);
    while (forward_rise < 0)
      #(period);
    scrub_state.reset();
    last_scrub_restart = -1;
    take_expected();
    start_pacer(0);
  endtask

  // SCRUB RESET RUN
  // A reset falls on the start edge of a timer scrub, due P x 2^20 + 6 edges
  // after the release of the scrub before it, and on the start edge R + 2 of
  // a scrub that waited for run. The scrub before the first reset repairs one
  // data word, and SCRUB_COUNT is written one edge before its release, so
  // that both counters hold 1 when the reset falls.
  task automatic run_scrub_reset();
    longint edge_number, release_edge, start;
    int length;
    bit written;
    stop_t stop;
    board.wait_mode = 1;
    read_plain_reset_values();
    scrub_boot("scrub");
    start_pacer(0);
    take_expected();

    // scrub of A, SCRUB_COUNT written at R - 1
    inject_at(-1, 3, 0, 1, SCRUB_DATA_WORD, 3, release_edge);
    write_soon(REG_SCRUB_PERIOD, 1, edge_number);
    scrub_state.write_period(1, edge_number);
    last_scrub_restart = edge_number;
    approach_scrub("the scrub before the first reset", start, 1, 1);
    length = scrub_state.scrub_length('{0, 1});
    count_write_edge = start + length - 2;
    write_at(count_write_edge, REG_SCRUB_COUNT, 0);
    check_scrub("scrub with SCRUB_COUNT written one edge before its release", start, start, stop);
    pacing = 1;

    // reset on the start edge of the next, with a burst on the bus
    approach_scrub("the scrub due at the first reset", start, 1, 1);
    expect_no_stop("up to the start edge of the scrub due at the first reset");
    check_register(REG_SCRUB_COUNT, 32'hFFFF_FFFF, 1, "SCRUB_COUNT before the first reset");
    check_register(REG_REPAIR_COUNT, 32'hFFFF_FFFF, 1, "REPAIR_COUNT before the first reset");
    check_register(REG_SCRUB_PERIOD, 32'hFFFF_FFFF, 1, "SCRUB_PERIOD before the first reset");
    reset_on_edge(start);
    if (bus_edge != start - 1)
      check_fail($sformatf("bus_clk_out last rose at edge %0d, at the bus edge %0d before the start edge expected", bus_edge,
                           start - 1));
    $display("reset at edge %0d, the start edge of a timer scrub, %0d edges after the restart before it, in the %s cycle",
             start, start - last_scrub_restart, board.phase_at(edge_time(start) - 1.0));
    check_reset_values("after a reset on the start edge of a timer scrub");
    restart_after_reset("scrub");
    #(200_000);
    expect_no_stop("the program after a reset on the start edge of a timer scrub");
    check_expected("the program after a reset on the start edge of a timer scrub");
    check_counters("the program after a reset on the start edge of a timer scrub");

    // reset on the start edge R + 2 of a scrub that waited for run
    write_soon(REG_SCRUB_PERIOD, 1, edge_number);
    scrub_state.write_period(1, edge_number);
    approach_scrub("the scrub due at the second reset", start, 1);
    write_at(start, REG_CONFIG, 2);
    wait_stopped("run cleared at the start edge", edge_number);
    if (edge_number != start)
      check_fail($sformatf("run cleared at mid edge %0d stopped bus_clk_out at edge %0d", start, edge_number));
    #(20_000);
    written = 0;
    fork
      begin
        write_soon(REG_CONFIG, 3, edge_number);
        written = 1;
      end
    join_none
    @(clock_restarted);
    release_edge = stops[$].restart - 1;
    reset_on_edge(release_edge + 2);
    wait (written);
    $display("run set again at edge %0d, replicas released at mid edge %0d, reset at R + 2", edge_number, release_edge);
    check_reset_values("after a reset on the start edge R + 2 of a scrub that waited for run");
    restart_after_reset("scrub");
    #(200_000);
    expect_no_stop("the program after a reset on the start edge R + 2");
    check_counters("the program after a reset on the start edge R + 2");
    end_paced_program();
    check_expected("end of the scrub reset run");
    expect_no_stop("end of the scrub reset run");
  endtask

  // AUTO_RESYNC AND A WAITING SCRUB
  // auto_resync is cleared at the bus edge before the start edge, so the due
  // scrub waits. Set again at a bus edge E, it lets the scrub start at E + 1,
  // and SCRUB_COUNT written at that scrub's release edge stays 0. The next
  // scrub waits the same way while B and C disagree on GPIO bits that stay on
  // the pins between passes. Setting auto_resync at a bus edge E then brings
  // the disagreement and the scrub to the same mid edge E + 1, and the
  // disagreement must halt the chip there.
  task automatic run_scrub_auto_resync();
    longint edge_number, release_edge, start, accept;
    int length;
    stop_t stop;
    snapshot_t earlier, later;
    bit [31:0] resync;
    int outvoted[$];
    board.wait_mode = 1;
    pace_gap = 60_000;
    scrub_boot("fault");
    start_pacer(1);
    take_expected();
    write_soon(REG_SCRUB_PERIOD, 1, edge_number);
    scrub_state.write_period(1, edge_number);
    last_scrub_restart = edge_number;

    // waiting with auto_resync clear, then started by setting it
    approach_scrub("auto_resync cleared before the start edge", start, 1);
    write_at(start - 1, REG_CONFIG, 1);
    #(30_000);
    pace_once();
    expect_no_stop("a due scrub with auto_resync cleared at the bus edge before its start");
    check_register(REG_STATUS, 32'h0000_0907, 32'h0000_0800, "STATUS while a scrub waits for auto_resync");
    accept = edge_at($realtime) + 2 + spi_latency;
    if (is_mid(accept))
      accept++;
    write_at(accept, REG_CONFIG, 3);
    if (scrub_state.upsets.size() != 0)
      bench_fail("upset words left before a scrub that must repair none");
    length = scrub_state.scrub_length('{0, 0});
    count_write_edge = accept + length;
    write_at(count_write_edge, REG_SCRUB_COUNT, 0);
    check_scrub("scrub after auto_resync was set at a bus edge", accept + 1, accept + 1, stop);
    $display("auto_resync cleared at bus edge %0d and set at bus edge %0d, scrub started at edge %0d", start - 1,
             accept, stop.fall);
    pacing = 1;

    // B and C disagree while the next scrub waits for auto_resync
    approach_scrub("auto_resync cleared before the next start edge", start, 1);
    write_at(start - 1, REG_CONFIG, 1);
    inject_at(-1, 2, 0, 1, table_a_word(15, 2), 1, release_edge);
    inject_at(-1, 3, 0, 1, table_a_word(15, 2), 4, release_edge);
    take_snapshot(earlier);
    pace_once();
    take_snapshot(later);
    if (later.mismatch[0] != earlier.mismatch[0] || later.mismatch[1] != earlier.mismatch[1] + 1
        || later.mismatch[2] != earlier.mismatch[2] + 1 || err !== 1'b1 || !later.status[STATUS_RUNNING])
      bench_fail($sformatf("B and C with auto_resync clear: MISMATCH %0d, %0d and %0d, err %b, STATUS %h",
                           later.mismatch[0], later.mismatch[1], later.mismatch[2], err, later.status));
    #(30_000);
    expect_no_stop("a due scrub while B and C disagree with auto_resync clear");
    stop_pacer();
    spi_read(REG_RESYNC_CYCLES, resync);
    earlier = later;
    earlier.mismatch[1]--;
    earlier.mismatch[2]--;
    board.abandon_allowed = 1;
    accept = edge_at($realtime) + 2 + spi_latency;
    if (is_mid(accept))
      accept++;
    write_at(accept, REG_CONFIG, 3);
    wait_stopped("auto_resync set while B and C disagree and a scrub waits", edge_number);
    if (edge_number != accept + 1)
      check_fail($sformatf("auto_resync set at bus edge %0d while B and C disagree: bus_clk_out stopped at edge %0d, at %0d expected",
                           accept, edge_number, accept + 1));
    outvoted = '{2, 3};
    expect_unrecoverable(outvoted, earlier);
    check_counters("after a halt at the edge at which a waiting scrub would start");
    check_register(REG_RESYNC_CYCLES, 32'hFFFF_FFFF, resync, "RESYNC_CYCLES after a halt instead of a scrub");
    $display("auto_resync set at bus edge %0d while B and C disagree and a scrub waits: halted at edge %0d, scrub unused",
             accept, edge_number);
  endtask

  // CAP REACHED BY A THREE-WAY WORD
  // Cap - 1 instruction words of C and then one word that differs in all
  // three replicas lie in the copy of the first scrub (A from B, compared
  // with C). The three-way word is the repair that reaches the cap, so the
  // scrub sets STATUS bit 13 and ends unrecoverable at that word. After a
  // reset the program then runs a whole interval and more with SCRUB_PERIOD
  // at 0.
  localparam int CAP_FIRST_WORD = 560;
  localparam int CAP_THREE_WAY_WORD = 700;

  task automatic run_scrub_cap_three_way();
    longint edge_number, release_edge, start, run_start;
    snapshot_t earlier;
    bit [31:0] status;
    int falls;
    int repairs[2];
    int outvoted[$];
    board.wait_mode = 1;
    scrub_boot("scrub");
    start_pacer(0);
    take_expected();

    // cap - 1 words of C, then B and C differ from A in one word
    for (int word = 0; word < scrub_state.cap() - 1; word++)
      inject_at(-1, 3, 0, 0, CAP_FIRST_WORD + word, (7 * word) % 32, release_edge);
    inject_at(-1, 2, 0, 0, CAP_THREE_WAY_WORD, 4, release_edge);
    inject_at(-1, 3, 0, 0, CAP_THREE_WAY_WORD, 9, release_edge);
    write_soon(REG_SCRUB_PERIOD, 1, edge_number);
    scrub_state.write_period(1, edge_number);
    check_counters("before the capped scrub");

    approach_scrub("the scrub capped by a three-way word", start, 1);
    stop_pacer();
    board.abandon_allowed = 1;
    wait_edge(start - 10);
    wait_stopped("the scrub capped by a three-way word", edge_number);
    if (edge_number != start)
      check_fail($sformatf("a scrub due at mid edge %0d stopped bus_clk_out at edge %0d", start, edge_number));
    for (int poll = 0; poll < 20; poll++) begin
      spi_read(REG_STATUS, status);
      if (status[STATUS_UNRECOVERABLE]) break;
    end
    if (scrub_state.copy(scrub_state.next_target, scrub_state.source_of(scrub_state.next_target), repairs) != 0)
      bench_fail("the model finds no single word that ends the copy");
    if (repairs[0] != scrub_state.cap() || repairs[1] != 0)
      bench_fail($sformatf("the model writes %0d instruction and %0d data words, the three-way word is not the repair at the cap of %0d",
                           repairs[0], repairs[1], scrub_state.cap()));
    scrub_state.count_repairs(repairs[0]);
    scrub_state.capped = 1;
    $display("scrub stopped at edge %0d, STATUS %h with %0d words written by vote", edge_number, status, repairs[0]);
    check_counters("a scrub whose cap is reached by a three-way word");
    take_snapshot(earlier);
    outvoted.delete();
    expect_unrecoverable(outvoted, earlier);
    if (err_rises.size() != expected.err_count + 1)
      check_fail($sformatf("err rose %0d times for one unrecoverable scrub", err_rises.size() - expected.err_count));
    check_register(REG_STATUS, 1 << STATUS_CAPPED, 1 << STATUS_CAPPED, "STATUS bit 13 after ERR_CLEAR");
    check_register(REG_STATUS, 32'h0000_0007, 7, "sequencer state after ERR_CLEAR");

    // err stays on STATUS bit 13 after ERR_CLEAR and falls at the SCRUB_COUNT write
    falls = err_falls.size();
    write_soon(REG_SCRUB_COUNT, 0, edge_number);
    wait_edge(edge_number + 20);
    if (err !== 1'b0 || err_falls.size() != falls + 1)
      check_fail($sformatf("err is %b after a SCRUB_COUNT write accepted at edge %0d, and fell %0d times since ERR_CLEAR",
                           err, edge_number, err_falls.size() - falls));
    else if (edge_at(err_falls[$]) != edge_number)
      check_fail($sformatf("err fell at edge %0d, at the edge %0d of the SCRUB_COUNT write expected",
                           edge_at(err_falls[$]), edge_number));
    else
      $display("SCRUB_COUNT accepted at edge %0d in the halt: err fell at that edge", edge_number);
    scrub_state.capped = 0;
    check_counters("after SCRUB_COUNT was written");

    // after a reset, a whole interval and more with SCRUB_PERIOD at 0
    chip_reset(100);
    wait_ready();
    check_register(REG_SCRUB_PERIOD, 32'hFFFF_FFFF, 0, "SCRUB_PERIOD after a reset");
    check_register(REG_STATUS, 32'hFFFF_FFFF, 1 << STATUS_READY, "STATUS after a reset");
    restart_after_reset("scrub");
    run_start = edge_at(forward_rise);
    wait_edge(run_start + (longint'(1) << 20) + 20_000);
    expect_no_stop("an interval with SCRUB_PERIOD 0 after a reset");
    check_expected("an interval with SCRUB_PERIOD 0 after a reset");
    check_register(REG_STATUS, 32'h0000_0907, 32'h0000_0800, "STATUS after an interval with SCRUB_PERIOD 0");
    check_register(REG_SCRUB_PERIOD, 32'hFFFF_FFFF, 0, "SCRUB_PERIOD after an interval with SCRUB_PERIOD 0");
    check_counters("after an interval with SCRUB_PERIOD 0");
    $display("no scrub in the %0d edges after run was set with SCRUB_PERIOD 0", edge_at($realtime) - run_start);
    end_paced_program();
    check_expected("end of the run with SCRUB_PERIOD 0");
    expect_no_stop("end of the run with SCRUB_PERIOD 0");
  endtask

  // REPAIR CAP OF EVERY COPY
  // The repair program reads only data word 0 and its own code, so upsets
  // elsewhere raise no flag and make the source and the other healthy
  // replica differ in many words. An upset of data word 0 in one replica
  // then starts a recovery, or a RESYNC_CMD starts a copy. The bench keeps
  // the words of A, B and C that may differ from the image.
  replica_words_t held[bit [31:0]];      // by macro (bit 16) and word
  replica_words_t seen_words[bit [31:0]];
  int vote_index[bit [31:0]];            // place of a word among the votes of its SRAM
  int vote_count[2];
  bit [31:0] read_keys[$];
  bit passes_wanted;
  bit passes_running;

  function automatic int repair_cap();
    return (RESYNC_LIMIT - RESYNC_BASE - chain_length) / REPAIR_COST;
  endfunction

  function automatic bit [31:0] loaded_word(bit [31:0] key);
    int word;
    word = key[15:0];
    if (key[16])
      return word < image_data ? image[1024 + word] : 0;
    return word < image_instructions ? image[word] : 0;
  endfunction

  function automatic string word_name(bit [31:0] key);
    return $sformatf("%s word %0d", key[16] ? "data" : "instruction", key[15:0]);
  endfunction

  // The value is taken into a variable first, because the Verilator build
  // of the bench filled only the first element of '{f(x), f(x), f(x)}.
  function automatic replica_words_t all_three(bit [31:0] value);
    replica_words_t words;
    words = '{value, value, value};
    return words;
  endfunction

  function automatic bit same_words(replica_words_t first, replica_words_t second);
    return first[0] == second[0] && first[1] == second[1] && first[2] == second[2];
  endfunction

  function automatic void note_upset(int replica, int macro, int word, int bit_number);
    bit [31:0] key;
    replica_words_t words;
    key = (macro << 16) | word;
    words = held.exists(key) ? held[key] : all_three(loaded_word(key));
    words[replica - 1] ^= 32'h1 << bit_number;
    held[key] = words;
  endfunction

  // PASSES OF THE REPAIR PROGRAM
  // Each go at checkpoint 1 runs a set of passes. A process of its own
  // answers the checkpoint until the run asks for the end.
  task automatic answer_checkpoints();
    forever begin
      while (marker_value.size() <= markers_taken)
        #200;
      markers_taken++;
      if (!passes_wanted) begin
        go(0);
        break;
      end
      go(1);
    end
    passes_running = 0;
  endtask

  initial forever begin
    while (!passes_running) @(passes_running);
    answer_checkpoints();
  end

  task automatic end_passes();
    passes_wanted = 0;
    wait_end(200_000);
    final_checks();
  endtask

  // UPSETS WHILE THE PROGRAM RUNS
  // Each injection must stop bus_clk_out once and raise no err.
  task automatic upset_words(int replica, int macro, int first, int step, int count, string what);
    int stops, rises;
    stops = stretch_start.size();
    rises = err_rises.size();
    for (int index = 0; index < count; index++) begin
      int word, bit_number;
      word = first + step * index;
      bit_number = (7 * index + 11 * replica + 5 * macro) % 32;
      spi_write(REG_INJECT_ADDR, (bit_number << 16) | word);
      spi_write(REG_INJECT_CTRL, (1 << 8) | (macro << 4) | replica);
      note_upset(replica, macro, word, bit_number);
    end
    #1000;
    $display("%s: %s SRAM of %s upset in %0d word%s from word %0d in steps of %0d, %0d stops of bus_clk_out, err rose %0d times",
             what, macro == 0 ? "instruction" : "data", replica_name(replica), count, count == 1 ? "" : "s", first, step,
             stretch_start.size() - stops, err_rises.size() - rises);
    if (stretch_start.size() != stops + count || err_rises.size() != rises)
      check_fail($sformatf("%s: %0d injections stopped bus_clk_out %0d times and raised err %0d times, %0d stops and no err expected",
                           what, count, stretch_start.size() - stops, err_rises.size() - rises, count));
  endtask

  // RECOVERY PAST THE CAP
  // A bit of data word 0 in the target reaches the bus at the next store of
  // the word. The recovery at the pins is checked as every other, with the
  // limit of C repairs, and its pin length against 1,600 as well. STATUS
  // bit 13 and SCRUB_COUNT are read first, since a hold of err by bit 13
  // stops the run in the recovery check.
  task automatic outvote_at_word_zero(int target, int bit_number, snapshot_t earlier);
    snapshot_t later;
    string phase;
    int rises, stops, pins;
    rises = err_rises.size();
    stops = stretch_end.size();
    spi_write(REG_INJECT_ADDR, bit_number << 16);
    spi_write(REG_INJECT_CTRL, (1 << 8) | (1 << 4) | target);
    note_upset(target, 1, 0, bit_number);
    for (int step = 0; step < 400 && (err_rises.size() == rises || stretch_end.size() < stops + 2); step++)
      #500;
    if (err_rises.size() == rises)
      bench_fail($sformatf("no disagreement after data word 0 of %s was upset", replica_name(target)));
    if (stretch_end.size() < stops + 2)
      bench_fail($sformatf("bus_clk_out not restarted 200 us after data word 0 of %s was upset", replica_name(target)));
    #(20 * period);
    check_register(REG_STATUS, 1 << STATUS_CAPPED, 0, "STATUS bit 13 after a recovery past the cap");
    check_register(REG_SCRUB_COUNT, 32'hFFFF_FFFF, 0, "SCRUB_COUNT after a recovery past the cap");
    take_snapshot(later);
    check_recovery(target, earlier, later, repair_cap(), phase);
    pins = cycles(last_restart - last_err_rise) + 3;
    $display("recovery of %s past the cap: flag in %s, RESYNC_CYCLES %0d, %0d cycles at the pins", replica_name(target),
             phase, later.resync_cycles, pins);
    if (pins > RESYNC_LIMIT)
      check_fail($sformatf("recovery of %0d cycles at the pins, over %0d", pins, RESYNC_LIMIT));
  endtask

  // RESYNC_CMD PAST THE CAP
  // The accepting edge is not seen at the pins, so RESYNC_CYCLES must lie two
  // or three cycles above the time that bus_clk_out stays low.
  task automatic command_copy(int target, int source, snapshot_t earlier);
    snapshot_t later;
    int stops, low;
    stops = stretch_end.size();
    spi_write(REG_RESYNC_CMD, (target << 4) | source);
    expect_accepted("RESYNC_CMD");
    for (int step = 0; step < 400 && stretch_end.size() == stops; step++)
      #500;
    if (stretch_end.size() != stops + 1) begin
      bit [31:0] status;
      spi_read(REG_STATUS, status);
      bench_fail($sformatf("RESYNC_CMD into %s: bus_clk_out restarted %0d times in 200 us, once expected (STATUS %h, err %b)",
                           replica_name(target), stretch_end.size() - stops, status, err));
    end
    #(20 * period);
    take_snapshot(later);
    low = cycles(stretch_end[$] - stretch_start[$]);
    $display("RESYNC_CMD from %s into %s past the cap: RESYNC_CYCLES %0d, bus_clk_out low %0d cycles",
             replica_name(source), replica_name(target), later.resync_cycles, low);
    for (int replica = 0; replica < 3; replica++)
      if (later.mismatch[replica] != earlier.mismatch[replica])
        check_fail($sformatf("MISMATCH_%s went from %0d to %0d over a RESYNC_CMD", replica_name(replica + 1),
                             earlier.mismatch[replica], later.mismatch[replica]));
    if (later.err_count != earlier.err_count)
      check_fail($sformatf("err rose %0d times over a RESYNC_CMD", later.err_count - earlier.err_count));
    if (later.status[5:4] != target || later.status[2:0] != 0 || later.status[STATUS_UNRECOVERABLE]
        || !later.status[STATUS_RUNNING])
      check_fail($sformatf("STATUS %h after a RESYNC_CMD into %s", later.status, replica_name(target)));
    if (later.resync_cycles < low + 2 || later.resync_cycles > low + 3)
      check_fail($sformatf("RESYNC_CYCLES %0d after a RESYNC_CMD that stopped bus_clk_out for %0d cycles",
                           later.resync_cycles, low));
    if (later.resync_cycles > RESYNC_LIMIT)
      check_fail($sformatf("RESYNC_CYCLES %0d after a RESYNC_CMD, over %0d", later.resync_cycles, RESYNC_LIMIT));
    check_register(REG_STATUS, 1 << STATUS_CAPPED, 0, "STATUS bit 13 after a RESYNC_CMD past the cap");
  endtask

  // EXPECTED SPLIT AT THE CAP
  // The votes of a copy are the words in which source and the other replica
  // differ. Both streams run from word 0 at one word a cycle, and every vote
  // delays the rest of its own stream by 4 to 8 cycles. Where the votes of
  // one stream up to the cap, or all of them, end 8 cycles before the first
  // vote of the other, the repairs of each stream are known. Otherwise this
  // returns 0 and only the bounds of the cap rule hold.
  function automatic bit cap_split(int target, int source, output int split[2]);
    int other, cap;
    longint earliest[2][$];
    longint latest[2][$];
    other = 6 - target - source;
    cap = repair_cap();
    vote_index.delete();
    vote_count = '{0, 0};
    foreach (held[key]) begin
      replica_words_t words;
      int stream, votes;
      words = held[key];
      if (words[source - 1] == words[other - 1])
        continue;
      stream = key[16];
      votes = vote_count[stream];
      vote_index[key] = votes;
      vote_count[stream] = votes + 1;
      earliest[stream].push_back(longint'(key[15:0]) + 4 * votes);
      latest[stream].push_back(longint'(key[15:0]) + 8 * votes);
    end
    split = vote_count;
    if (vote_count[0] + vote_count[1] <= cap)
      return 1;
    for (int stream = 0; stream < 2; stream++) begin
      int first;
      first = vote_count[stream] < cap ? vote_count[stream] : cap;
      if (vote_count[1 - stream] == 0) begin
        split[stream] = cap;
        return 1;
      end
      if (first > 0 && latest[stream][first - 1] + 8 < earliest[1 - stream][0]) begin
        split[stream] = first;
        split[1 - stream] = cap - first;
        return 1;
      end
    end
    return 0;
  endfunction

  // READ BACK AFTER THE COPY
  // An SPI read back takes two frames for each word of each replica, so a
  // settled copy is read at its first two votes, the two on each side of the
  // cap and its last vote in each SRAM. An open split is read at every vote.
  // Every other kept word and 12 samples of the rest are read too.
  task automatic read_back_held(bit settled, int split[2]);
    read_keys.delete();
    foreach (held[key]) begin
      int index, last;
      if (!vote_index.exists(key)) begin
        read_keys.push_back(key);
        continue;
      end
      index = vote_index[key];
      last = vote_count[key[16]] - 1;
      if (!settled || index < 2 || index == last || (index >= split[key[16]] - 2 && index <= split[key[16]] + 1))
        read_keys.push_back(key);
    end
    for (int word = 0; word < 1024; word += 128)
      if (!held.exists(word))
        read_keys.push_back(word);
    for (int word = 0; word < 512; word += 128)
      if (!held.exists((1 << 16) | word))
        read_keys.push_back((1 << 16) | word);

    spi_write(REG_CONFIG, 2);
    expect_register(REG_STATUS, 1 << STATUS_RUNNING, 0, "STATUS after run was cleared");
    seen_words.delete();
    foreach (read_keys[i]) begin
      replica_words_t words;
      for (int replica = 1; replica <= 3; replica++)
        read_back(replica, read_keys[i][16], read_keys[i][15:0], words[replica - 1]);
      seen_words[read_keys[i]] = words;
    end
  endtask

  // Judges the copy into target from source by the words read back. Where
  // source and the other replica agree, all three must hold their word. A
  // vote must be repaired in all three replicas to the word of the target,
  // which two of them hold, up to the cap, and keep all three words from the
  // cap on. REPAIR_COUNT must count the repairs: the settled split exactly,
  // else C, or C + 1 with a repair in each SRAM.
  task automatic check_copy(int target, int source, string what);
    int other, cap, total, repaired[2], split[2];
    bit left[2];
    bit settled;
    bit [31:0] repair_count;
    other = 6 - target - source;
    cap = repair_cap();
    repaired = '{0, 0};
    left = '{0, 0};
    settled = cap_split(target, source, split);
    read_back_held(settled, split);
    foreach (seen_words[key]) begin
      replica_words_t kept, found, copied;
      bit repaired_now;
      int stream;
      found = seen_words[key];
      kept = held.exists(key) ? held[key] : all_three(loaded_word(key));
      stream = key[16];
      if (kept[source - 1] == kept[other - 1]) begin
        copied = all_three(kept[source - 1]);
        if (!same_words(found, copied))
          check_fail($sformatf("%s: %s reads %h %h %h in A, B and C, %h in all three expected", what, word_name(key),
                               found[0], found[1], found[2], copied[0]));
        continue;
      end
      copied = all_three(kept[target - 1]);
      repaired_now = same_words(found, copied);
      if (!repaired_now && !same_words(found, kept)) begin
        check_fail($sformatf("%s: %s reads %h %h %h in A, B and C, neither repaired by vote to %h nor left as %h %h %h",
                             what, word_name(key), found[0], found[1], found[2], copied[0], kept[0], kept[1],
                             kept[2]));
        continue;
      end
      if (settled && repaired_now != (vote_index[key] < split[stream]))
        check_fail($sformatf("%s: %s %s, vote %0d of %0d in its SRAM, where the first %0d are repaired", what,
                             word_name(key), repaired_now ? "repaired by vote" : "left", vote_index[key] + 1,
                             vote_count[stream], split[stream]));
      if (repaired_now && left[stream])
        check_fail($sformatf("%s: %s repaired by vote after a word of its SRAM was left", what, word_name(key)));
      if (repaired_now)
        repaired[stream]++;
      else
        left[stream] = 1;
    end

    if (settled)
      repaired = split;
    spi_read(REG_REPAIR_COUNT, repair_count);
    total = repaired[0] + repaired[1];
    $display("%s: %0d instruction and %0d data words differ between %s and %s, %0d words read back, REPAIR_COUNT %0d",
             what, vote_count[0], vote_count[1], replica_name(source), replica_name(other), seen_words.size(),
             repair_count);
    if (settled)
      $display("%s: %0d instruction and %0d data words repaired before the cap, as the order of the votes gives",
               what, split[0], split[1]);
    else
      $display("%s: %0d instruction and %0d data words read back repaired, where the order of the votes leaves the split open",
               what, repaired[0], repaired[1]);
    if (repair_count != total)
      check_fail($sformatf("%s: REPAIR_COUNT %0d, %0d repaired words expected", what, repair_count, total));
    if (vote_count[0] + vote_count[1] > cap
        && (total < cap || total > cap + 1 || (total == cap + 1 && (repaired[0] == 0 || repaired[1] == 0))))
      check_fail($sformatf("%s: %0d instruction and %0d data words repaired by vote, where the cap allows %0d, or %0d with one in each SRAM",
                           what, repaired[0], repaired[1], cap, cap + 1));
  endtask

  // REPAIR CAP RUNS
  // A, B and C as the target of a recovery, A with no wait states and B and C
  // with the changing wait pattern, and a RESYNC_CMD from C into B with that
  // pattern too.
  // - A from B, with 100 instruction words of C upset
  // - B from A, with 40 instruction words of the source A, which B must not
  //   take past the cap
  // - C from A, with 40 data and 8 instruction words of B, so that the data
  //   SRAM reaches the cap long before the first instruction word
  // - B from C, with 20 instruction words of A and 20 data words of C met in
  //   turn, one word of B in each SRAM, and one word past the cap that
  //   differs in all three replicas and is left as it is
  task automatic run_repair_cap(string name);
    snapshot_t earlier;
    int target, source;
    target = name == "repair_cap_a" ? 1 : name == "repair_cap_c" ? 3 : 2;
    source = name == "repair_cap_b" ? 1 : name == "repair_cap_c" ? 1 : name == "repair_cap_a" ? 2 : 3;
    board.wait_mode = name == "repair_cap_a" ? 0 : 1;
    held.delete();
    boot("repair");
    read_chain_length();
    passes_wanted = 1;
    passes_running = 1;
    take_snapshot(earlier);

    case (name)
      "repair_cap_a": upset_words(3, 0, 520, 5, 100, name);
      "repair_cap_b": upset_words(1, 0, 200, 16, 40, name);
      "repair_cap_c": begin
        upset_words(2, 1, 2, 1, 40, name);
        upset_words(2, 0, 600, 48, 8, name);
      end
      default: begin
        upset_words(1, 0, 100, 2, 20, name);
        upset_words(3, 1, 101, 2, 20, name);
        upset_words(2, 0, 900, 1, 1, name);
        upset_words(2, 1, 400, 1, 1, name);
        for (int replica = 1; replica <= 3; replica++)
          upset_words(replica, 0, 950, 1, 1, name);
      end
    endcase

    if (name == "repair_cap_command")
      command_copy(target, source, earlier);
    else
      outvote_at_word_zero(target, name == "repair_cap_a" ? 3 : name == "repair_cap_b" ? 19 : 12, earlier);
    end_passes();
    check_copy(target, source, name);
    if (name != "repair_cap_command")
      $display("FIGURE resync_cycles %0d", resync_maximum);
  endtask

  // RUN SELECTION
  // Sign-off takes twelve runs at most, so +then=NAME starts a repair cap run
  // after the run of +test in the same simulation. A resync run followed by
  // a recovery past the cap leaves FIGURE resync_cycles to it, which prints
  // the largest of both.
  string test;
  realtime watchdog;
  bit run_selected;
  bit run_done;
  bit following;

  function automatic bit repair_cap_run(string name);
    return name == "repair_cap_a" || name == "repair_cap_b" || name == "repair_cap_c" || name == "repair_cap_command";
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    verbose = $test$plusargs("verbose");
    board.trace = $test$plusargs("trace_bus");
    if (!$value$plusargs("test=%s", test))
      test = "isa";
    void'($value$plusargs("then=%s", following_test));
    void'($value$plusargs("period_ns=%f", period));
    $display("run %s%s, clk period %0.2f ns", test, following_test == "" ? "" : {" then ", following_test}, period);
    watchdog = 20_000_000;
    if (test == "scrub" || test == "scrub_stuck_bit")
      watchdog = 70_000_000;
    if (test == "scrub_conflicts")
      watchdog = 90_000_000;
    if (test == "scrub_reset")
      watchdog = 60_000_000;
    if (test == "scrub_auto_resync" || test == "scrub_cap_three_way")
      watchdog = 40_000_000;
    resync_maximum = 0;
    markers_taken = 0;
    fork
      begin
        #(watchdog);
        bench_fail($sformatf("watchdog: run %s still busy after %t", test, watchdog));
      end
    join_none
    case (test)
      "isa", "workload", "bus", "irq",
      "march", "resync_a", "resync_b", "resync_c",
      "flag_phases", "repair_unrecoverable", "resets", "spin",
      "scrub", "scrub_conflicts", "scrub_stuck_bit", "scrub_reset",
      "scrub_auto_resync", "scrub_cap_three_way",
      "repair_cap_a", "repair_cap_b", "repair_cap_c", "repair_cap_command":
        run_selected = 1;
      default: bench_fail({"unknown run ", test});
    endcase
    if (following_test != "" && !repair_cap_run(following_test))
      bench_fail({"run ", following_test, " cannot follow another run"});
    while (!run_done) @(run_done);
    if (following_test != "") begin
      $display("run %s ended at %t, run %s follows", test, $realtime, following_test);
      run_done = 0;
      following = 1;
      while (!run_done) @(run_done);
    end
    pass();
  end

  // RUNS
  // Each run starts from an initial block of its own. Verilator builds every task into the block that calls it, and
  // one block with all runs gave a single C++ function that took its compiler eight minutes.

  initial begin
    wait (run_selected);
    if (test == "isa") begin
      run_isa();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "bus") begin
      run_bus();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "irq") begin
      run_irq();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "march") begin
      run_march();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "resync_a" || test == "resync_b" || test == "resync_c") begin
      run_resync(test == "resync_a" ? 1 : test == "resync_b" ? 2 : 3);
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "flag_phases") begin
      run_flag_phases();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "repair_unrecoverable") begin
      run_repair_unrecoverable();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "resets") begin
      run_resets();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "spin") begin
      run_spin();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "scrub") begin
      run_scrub();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "scrub_conflicts") begin
      run_scrub_conflicts();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "scrub_stuck_bit") begin
      run_scrub_stuck_bit();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "scrub_reset") begin
      run_scrub_reset();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "scrub_auto_resync") begin
      run_scrub_auto_resync();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (test == "scrub_cap_three_way") begin
      run_scrub_cap_three_way();
      run_done = 1;
    end
  end

  initial begin
    wait (run_selected);
    if (repair_cap_run(test)) begin
      run_repair_cap(test);
      run_done = 1;
    end
    else if (following_test != "") begin
      wait (following);
      run_repair_cap(following_test);
      run_done = 1;
    end
  end

endmodule
