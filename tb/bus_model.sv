`timescale 1ns/1ps

module bus_model
  import rv32_model_pkg::*;
(
  input  logic        clk,
  input  logic        bus_clk_out,
  inout  wire  [15:0] bus_ad,
  input  wire         bus_ale,
  input  wire         bus_oe_n,
  input  wire         bus_we_n,
  input  wire  [1:0]  bus_cs_n,
  output logic        bus_wait_n,
  inout  wire  [15:0] gpio,
  output logic [3:0]  irq
);

  typedef enum int {PHASE_IDLE, PHASE_A2, PHASE_D1, PHASE_D2} phase_t;

  // CONTROL FROM THE BENCH
  int wait_mode = 0;         // 0 none, 1 cycle through the pattern, 2 address bit 19 gives 3 and 3
  bit wait_noise = 0;        // pseudo-random wait_n where the rule says it has no effect
  bit checking = 0;
  bit abandon_allowed = 0;   // an idle cycle may cut an access short (unrecoverable stop)
  int abandoned;
  bit trace = 0;
  board_access_t completed[$];

  // BOARD STATE
  bit [31:0] words[bit [31:0]];
  bit [3:0] irq_level;
  bit [15:0] drive_enable;
  bit [15:0] drive_value;

  // PROTOCOL STATE
  phase_t state;
  int phase_count;
  int idle_count;
  bit seen_access;
  int chip_select;
  bit [31:0] address;
  bit [31:0] data;
  bit is_read;
  bit direction_known;
  int wait_d1;
  int wait_d2;
  int access_index;
  realtime access_start;
  bit [31:0] noise = 32'h1D87_2C45;
  int unsigned edges;

  // COVERAGE COUNTS
  int waits_seen_d1[4];
  int waits_seen_d2[4];
  int reads_by_select[2];
  int writes_by_select[2];

  // SETTLED PINS
  logic [15:0] settled_ad;
  logic settled_ale, settled_oe_n, settled_we_n;
  logic [1:0] settled_cs_n;

  logic ad_enable;
  logic [15:0] ad_value;

  assign bus_ad = ad_enable ? ad_value : 16'hzzzz;

  for (genvar i = 0; i < 16; i++) begin : gpio_drive
    assign gpio[i] = drive_enable[i] ? drive_value[i] : 1'bz;
  end

  assign irq = irq_level;

  // Outputs launched at a bus edge are stable by the next clk falling edge.
  always @(negedge clk) begin
    settled_ad <= bus_ad;
    settled_ale <= bus_ale;
    settled_oe_n <= bus_oe_n;
    settled_we_n <= bus_we_n;
    settled_cs_n <= bus_cs_n;
  end

  function automatic void clear();
    words.delete();
    irq_level = 0;
    drive_enable = 16'hFFFF;
    drive_value = 16'h0000;
    completed.delete();
    abort();
  endfunction

  function automatic void abort();
    state = PHASE_IDLE;
    phase_count = 0;
    idle_count = 1;
    seen_access = 0;
    ad_enable = 0;
    bus_wait_n = 1;
  endfunction

  initial begin
    ad_value = 0;
    access_index = 0;
    edges = 0;
    clear();
  end

  function automatic bit [31:0] read_word(bit [31:0] word_address);
    return words.exists(word_address) ? words[word_address] : board_fill(word_address);
  endfunction

  function automatic void choose_waits();
    int pattern_d1[9] = '{0, 1, 3, 0, 0, 1, 3, 1, 3};
    int pattern_d2[9] = '{0, 0, 0, 1, 3, 1, 3, 3, 1};
    wait_d1 = 0;
    wait_d2 = 0;
    if (wait_mode == 1) begin
      wait_d1 = pattern_d1[access_index % 9];
      wait_d2 = pattern_d2[access_index % 9];
    end
    else if (wait_mode == 2 && address[19]) begin
      wait_d1 = 3;
      wait_d2 = 3;
    end
  endfunction

  function automatic void protocol_fail(string text);
    bench_fail($sformatf("board: %s (ale %b cs_n %b oe_n %b we_n %b ad %h)", text,
                         settled_ale, settled_cs_n, settled_oe_n, settled_we_n, settled_ad));
  endfunction

  function automatic bit pins_idle();
    return settled_ale === 1'b0 && settled_cs_n === 2'b11 && settled_oe_n === 1'b1 && settled_we_n === 1'b1;
  endfunction

  function automatic bit pins_address(int select);
    return settled_ale === 1'b1 && settled_oe_n === 1'b1 && settled_we_n === 1'b1
           && settled_cs_n === (select == 0 ? 2'b10 : 2'b01);
  endfunction

  function automatic void data_cycle(int index);
    bit read_strobes;
    bit write_strobes;
    read_strobes = settled_ale === 1'b0 && settled_oe_n === 1'b0 && settled_we_n === 1'b1;
    write_strobes = settled_ale === 1'b0 && settled_oe_n === 1'b1 && settled_we_n === 1'b0;
    if (settled_cs_n !== (chip_select == 0 ? 2'b10 : 2'b01))
      protocol_fail("chip select changed in a data phase");
    if (!direction_known) begin
      if (!(read_strobes || write_strobes))
        protocol_fail("data phase without a single strobe");
      is_read = read_strobes;
      direction_known = 1;
    end
    else if (is_read ? !read_strobes : !write_strobes)
      protocol_fail("strobes changed within an access");
    if (!is_read) begin
      if ($isunknown(settled_ad))
        protocol_fail("unknown write data");
      if (index == 0) begin
        if (phase_count == 0) data[15:0] = settled_ad;
        else if (settled_ad !== data[15:0]) protocol_fail("write data changed in a wait state");
      end
      else begin
        if (phase_count == 0) data[31:16] = settled_ad;
        else if (settled_ad !== data[31:16]) protocol_fail("write data changed in a wait state");
      end
    end
  endfunction

  function automatic void complete_access();
    board_access_t record;
    record.access.chip_select = chip_select;
    record.access.address = address;
    record.access.write = !is_read;
    record.access.data = data;
    record.access.retired = 0;
    record.wait_d1 = wait_d1;
    record.wait_d2 = wait_d2;
    record.start = access_start;
    if (is_read) reads_by_select[chip_select]++;
    else writes_by_select[chip_select]++;
    waits_seen_d1[wait_d1]++;
    waits_seen_d2[wait_d2]++;
    if (!is_read) words[address] = data;
    completed.push_back(record);
  endfunction

  // Applied a little after the edge, with the board's other outputs.
  function automatic void apply_write_effects();
    if (is_read) return;
    case (address)
      BOARD_IRQ: irq_level = data[3:0];
      BOARD_DRIVE_ENABLE: drive_enable = data[15:0];
      BOARD_DRIVE_VALUE: drive_value = data[15:0];
      default: ;
    endcase
  endfunction

  // PROTOCOL, ONE BUS CYCLE PER RISING EDGE OF THE FORWARDED CLOCK
  always @(posedge bus_clk_out) begin
    bit completed_now;
    bit wait_low;
    bit dont_care;
    completed_now = 0;
    edges++;
    if (trace)
      $display("%t board: ale %b cs_n %b oe_n %b we_n %b ad %h wait_n %b, state %0d count %0d waits %0d %0d",
               $realtime, settled_ale, settled_cs_n, settled_oe_n, settled_we_n, settled_ad, bus_wait_n,
               state, phase_count, wait_d1, wait_d2);
    if (checking) begin
      if (abandon_allowed && state != PHASE_IDLE && pins_idle()) begin
        abandoned++;
        state = PHASE_IDLE;
        phase_count = 0;
        idle_count = 0;
      end
      case (state)
        PHASE_IDLE: begin
          if (pins_idle())
            idle_count++;
          else if (settled_ale === 1'b1 && settled_oe_n === 1'b1 && settled_we_n === 1'b1
                   && (settled_cs_n === 2'b10 || settled_cs_n === 2'b01)) begin
            if (seen_access && idle_count == 0)
              protocol_fail("access without an idle cycle before it");
            if ($isunknown(settled_ad))
              protocol_fail("unknown address in A1");
            chip_select = (settled_cs_n === 2'b10) ? 0 : 1;
            address[31:16] = settled_ad;
            access_start = $realtime;
            choose_waits();
            access_index++;
            state = PHASE_A2;
          end
          else
            protocol_fail("malformed cycle where idle or A1 was due");
        end
        PHASE_A2: begin
          if (!pins_address(chip_select))
            protocol_fail("A2 expected");
          if ($isunknown(settled_ad) || settled_ad[1:0] !== 2'b00)
            protocol_fail("bad address in A2");
          address[15:0] = settled_ad;
          direction_known = 0;
          state = PHASE_D1;
          phase_count = 0;
        end
        PHASE_D1: begin
          data_cycle(0);
          phase_count++;
          if (phase_count == 1 + wait_d1) begin
            state = PHASE_D2;
            phase_count = 0;
          end
        end
        PHASE_D2: begin
          data_cycle(1);
          phase_count++;
          if (phase_count == 1 + wait_d2) begin
            complete_access();
            completed_now = 1;
            seen_access = 1;
            state = PHASE_IDLE;
            idle_count = 0;
            phase_count = 0;
          end
        end
        default: ;
      endcase
    end

    // outputs for the cycle that starts at this edge
    #4;
    if (completed_now)
      apply_write_effects();
    dont_care = 0;
    wait_low = 0;
    case (state)
      PHASE_A2: wait_low = wait_d1 > 0;
      PHASE_D1: wait_low = (phase_count < wait_d1) ? (phase_count + 1 < wait_d1) : (wait_d2 > 0);
      PHASE_D2: begin
        if (phase_count < wait_d2) wait_low = phase_count + 1 < wait_d2;
        else dont_care = 1;
      end
      default: dont_care = 1;
    endcase
    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    bus_wait_n = (dont_care && wait_noise) ? noise[0] | noise[5] : !wait_low;

    // read data while the chip holds oe_n low
    if ((state == PHASE_D1 || state == PHASE_D2) && bus_oe_n === 1'b0) begin
      bit [31:0] word;
      bit last;
      word = read_word(address);
      data = word;
      last = (state == PHASE_D1) ? phase_count == wait_d1 : phase_count == wait_d2;
      ad_value = (state == PHASE_D1) ? word[15:0] : word[31:16];
      if (!last) ad_value = ~ad_value;
      ad_enable = 1;
    end
    else
      ad_enable = 0;
  end

  // PHASE OF EACH BUS CYCLE, FOR THE BENCH
  realtime phase_log_time[$];
  string phase_log_name[$];

  always @(posedge bus_clk_out) begin
    realtime edge_time;
    edge_time = $realtime;
    #5;
    phase_log_time.push_back(edge_time);
    phase_log_name.push_back(phase_name());
    if (phase_log_time.size() > 32) begin
      void'(phase_log_time.pop_front());
      void'(phase_log_name.pop_front());
    end
  end

  // Start of the bus cycle that was in progress at the given time, or -1.
  function automatic realtime cycle_start(realtime moment);
    realtime start;
    start = -1;
    foreach (phase_log_time[i])
      if (phase_log_time[i] <= moment) start = phase_log_time[i];
    return start;
  endfunction

  // Phase of the bus cycle that was in progress at the given time.
  function automatic string phase_at(realtime moment);
    string name;
    name = "before any bus cycle";
    foreach (phase_log_time[i])
      if (phase_log_time[i] <= moment) name = phase_log_name[i];
    return name;
  endfunction

  function automatic string phase_name();
    if (bus_ale === 1'b1)
      return (state == PHASE_A2) ? "A2" : "A1";
    if (bus_oe_n === 1'b0 || bus_we_n === 1'b0) begin
      if (state == PHASE_D1) return (phase_count > 0) ? "D1 repeat" : (wait_d1 > 0) ? "D1 waited" : "D1";
      if (state == PHASE_D2) return (phase_count > 0) ? "D2 repeat" : (wait_d2 > 0) ? "D2 waited" : "D2";
      return "data";
    end
    return "idle";
  endfunction

endmodule
