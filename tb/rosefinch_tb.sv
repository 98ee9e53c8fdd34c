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

  localparam bit [31:0] ID_VALUE = 32'h5246_5431;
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

  task automatic read_image(string name);
    string path;
    foreach (image[i]) image[i] = 0;
    path = {"tests/cases/", name, ".hex"};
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
  task automatic spi_read(bit [6:0] register, output bit [31:0] value);
    spi.read(register, value);
  endtask

  task automatic spi_write(bit [6:0] register, bit [31:0] value);
    spi.write(register, value);
  endtask

  task automatic expect_register(bit [6:0] register, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] seen;
    spi_read(register, seen);
    if ((seen & mask) != (value & mask))
      bench_fail($sformatf("%s: register %02h reads %h, %h expected under mask %h", what, register,
                           seen, value, mask));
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

  task automatic load_program(string name);
    read_image(name);
    load_words(0, 0, image_instructions);
    if (image_data > 0)
      load_words(1, 1024, image_data);
    expect_accepted("program load");
  endtask

  task automatic start_program(string name);
    load_program(name);
    start_loaded(name);
  endtask

  task automatic start_loaded(string name = "");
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

  task automatic boot(string name);
    chip_reset(100);
    wait_ready();
    start_program(name);
  endtask

  // PROGRAM HANDSHAKE

  task automatic wait_marker(bit [31:0] value, realtime timeout = 2_000_000);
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
  realtime last_err_rise;
  realtime last_stretch_start;
  realtime last_restart;
  realtime last_cycle_start;
  string last_next_phase;
  realtime last_next_start;
  string recovery_log[$];

  task automatic take_snapshot(output snapshot_t snapshot);
    for (int replica = 0; replica < 3; replica++)
      spi_read(REG_MISMATCH_A + replica, snapshot.mismatch[replica]);
    spi_read(REG_RESYNC_CYCLES, snapshot.resync_cycles);
    spi_read(REG_STATUS, snapshot.status);
    snapshot.err_count = err_rises.size();
  endtask

  function automatic string replica_name(int replica);
    return replica == 1 ? "A" : replica == 2 ? "B" : "C";
  endfunction

  // Checks one recovery of the replica (1 A, 2 B, 3 C) and returns the phase
  // of the bus cycle in which the disagreement arrived. RESYNC_CYCLES counts
  // from the first cycle of the disagreement, three clk edges before err
  // rises, to the restart of bus_clk_out.
  task automatic check_recovery(int replica, snapshot_t earlier, snapshot_t later, int repairs, output string phase);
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

  // FAULT PROGRAM STEPS
  // The program waits at checkpoint 1. The bench writes INJECT_ADDR, lets the
  // program run its traffic loop and writes INJECT_CTRL meanwhile, then lets
  // it run table A (command 1) or table B (command 2) and its dump, and finds
  // it back at checkpoint 1.
  task automatic fault_step(bit [31:0] inject_address, bit [31:0] inject_control, int command);
    spi_write(REG_INJECT_ADDR, inject_address);
    go(1);
    spi_write(REG_INJECT_CTRL, inject_control);
    expect_accepted("INJECT_CTRL");
    wait_marker(2);
    go(command);
    wait_marker(1);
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
    if (resync_maximum > 0)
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
  // seen at the pins, only that it comes at most two cycles before the stop.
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
    if (low < 0 || later.resync_cycles < low || later.resync_cycles > low + 3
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

  task automatic expect_unrecoverable(int replicas_outvoted[$], snapshot_t earlier);
    snapshot_t later;
    bit [31:0] status;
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
    spi_write(REG_ERR_CLEAR, 1);
    #200;
    if (err !== 1'b0)
      bench_fail("ERR_CLEAR did not drop err");
    expect_register(REG_STATUS, (1 << STATUS_UNRECOVERABLE) | (1 << STATUS_RUNNING), 0, "STATUS after ERR_CLEAR");
    #2000;
    board.abandon_allowed = 0;
  endtask

  // Stops the replicas by clearing run, reads one SRAM word (macro 0
  // instruction, 1 data) from every replica and starts them again.
  task automatic expect_words(int macro, int word, bit [31:0] expected[3], string what);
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
      int word, holder;
      word = attempt == 0 ? 1000 : 1023;
      holder = attempt == 0 ? 1 : 3;
      fault_step((attempt << 16) | word, (1 << 8) | holder, 1);
      words = '{0, 0, 0};
      words[holder - 1] = 1 << attempt;
      expect_words(0, word, words, "latent upset");
      sram_fault(2, 1, table_a_word(7 + attempt, 1), 3, 1, 1, phase);
      spi_read(REG_RESYNC_CYCLES, repaired);
      $display("repair of instruction word %0d in %s added %0d cycles to the recovery", word,
               replica_name(holder), repaired - plain);
      if (repaired <= plain || repaired - plain > REPAIR_COST)
        check_fail($sformatf("an instruction word repair added %0d cycles, 1 to %0d expected", repaired - plain,
                             REPAIR_COST));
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
    @(posedge clk);
    #(1 + phase * period);
    board.abandon_allowed = 1;
    spi_write(REG_CONFIG, 3);
    outvoted = '{2, 3};
    expect_unrecoverable(outvoted, earlier);
    $display("auto_resync set while B and C disagree: unrecoverable, ERR_CLEAR drops err");
  endtask

  // RUN SELECTION
  string test;
  realtime watchdog;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    verbose = $test$plusargs("verbose");
    board.trace = $test$plusargs("trace_bus");
    if (!$value$plusargs("test=%s", test))
      test = "isa";
    void'($value$plusargs("period_ns=%f", period));
    $display("run %s, clk period %0.2f ns", test, period);
    watchdog = 20_000_000;
    resync_maximum = 0;
    markers_taken = 0;
    fork
      begin
        #(watchdog);
        bench_fail($sformatf("watchdog: run %s still busy after %t", test, watchdog));
      end
    join_none
    case (test)
      "isa": run_isa();
      "workload": run_workload();
      "bus": run_bus();
      "irq": run_irq();
      "march": run_march();
      "resync_a": run_resync(1);
      "resync_b": run_resync(2);
      "resync_c": run_resync(3);
      "flag_phases": run_flag_phases();
      "repair_unrecoverable": run_repair_unrecoverable();
      "resets": run_resets();
      "spin": run_spin();
      default: bench_fail({"unknown run ", test});
    endcase
    pass();
  end

endmodule
