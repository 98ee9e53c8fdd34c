`timescale 1ns/1ps

package rv32_model_pkg;

  // MEMORY MAP
  localparam bit [31:0] DSRAM_BASE = 32'h0001_0000;
  localparam bit [31:0] IO_BASE = 32'h0002_0000;
  localparam bit [31:0] BOARD_BASE = 32'h2FFF_F000;
  localparam bit [31:0] BOARD_IRQ = BOARD_BASE + 32'h00;
  localparam bit [31:0] BOARD_DRIVE_ENABLE = BOARD_BASE + 32'h04;
  localparam bit [31:0] BOARD_DRIVE_VALUE = BOARD_BASE + 32'h08;
  localparam bit [31:0] BOARD_MARKER = BOARD_BASE + 32'h10;
  localparam bit [31:0] BOARD_END = BOARD_BASE + 32'h14;
  localparam bit [31:0] MISA_RV32I = 32'h4000_0100;
  localparam bit [31:0] MISA_RV32E = 32'h4000_0010;

  typedef struct {
    int unsigned chip_select;
    bit [31:0] address;
    bit write;
    bit [31:0] data;
    longint unsigned retired;
  } bus_access_t;

  typedef struct {
    bus_access_t access;
    int wait_d1;
    int wait_d2;
    realtime start;
  } board_access_t;

  typedef struct {
    bit [15:0] out;
    bit [15:0] enable;
  } gpio_state_t;

  typedef bit [31:0] replica_words_t[3];

  // Board words that were never written read as a mix of their address.
  function automatic bit [31:0] board_fill(bit [31:0] address);
    return {address[15:0] ^ 16'hC35A, address[31:16] ^ {address[7:0], address[15:8]}};
  endfunction

  // Fault handler of the bench. The run prints its text and stops.
  function automatic void bench_fail(string text);
    $display("BENCH FAIL at %t: %s", $realtime, text);
    $finish;
  endfunction

  class rv32_model;
    int unsigned register_count = 32;
    bit [31:0] x[32];
    bit [31:0] pc;
    bit [31:0] imem[1024];
    bit [31:0] dmem[512];
    bit status_mie;
    bit status_mpie;
    bit [31:0] csr_mie;
    bit [31:0] csr_mtvec;
    bit [31:0] csr_mscratch;
    bit [31:0] csr_mepc;
    bit [31:0] csr_mcause;
    bit [15:0] gpio_out;
    bit [15:0] gpio_oe;

    // BOARD AS THE PROGRAM SEES IT
    bit [3:0] irq_level;
    bit [15:0] drive_enable;
    bit [15:0] drive_value;
    bit [31:0] board[bit [31:0]];

    longint unsigned retired;
    longint unsigned traps;
    bus_access_t bus_queue[$];
    gpio_state_t gpio_queue[$];
    bit [31:0] history_pc[$];
    bit [31:0] history_instruction[$];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (x[i]) x[i] = 0;
      foreach (imem[i]) imem[i] = 0;
      foreach (dmem[i]) dmem[i] = 0;
      pc = 0;
      status_mie = 0;
      status_mpie = 0;
      csr_mie = 0;
      csr_mtvec = 0;
      csr_mscratch = 0;
      csr_mepc = 0;
      csr_mcause = 0;
      gpio_out = 0;
      gpio_oe = 0;
      irq_level = 0;
      drive_enable = 16'hFFFF;
      drive_value = 16'h0000;
      board.delete();
      retired = 0;
      traps = 0;
      bus_queue.delete();
      gpio_queue.delete();
      history_pc.delete();
      history_instruction.delete();
    endfunction

    function string history();
      string text = "";
      foreach (history_pc[i])
        text = {text, $sformatf("\n    pc %08h  %08h", history_pc[i], history_instruction[i])};
      return text;
    endfunction

    // BOARD
    function bit [31:0] board_read(bit [31:0] address);
      return board.exists(address) ? board[address] : board_fill(address);
    endfunction

    function void board_write(bit [31:0] address, bit [31:0] data);
      board[address] = data;
      case (address)
        BOARD_IRQ: irq_level = data[3:0];
        BOARD_DRIVE_ENABLE: drive_enable = data[15:0];
        BOARD_DRIVE_VALUE: drive_value = data[15:0];
        default: ;
      endcase
    endfunction

    function bit [15:0] gpio_in();
      return (gpio_oe & gpio_out) | (~gpio_oe & drive_enable & drive_value);
    endfunction

    function void push_gpio();
      gpio_state_t state;
      state.out = gpio_out;
      state.enable = gpio_oe;
      gpio_queue.push_back(state);
    endfunction

    function void push_bus(bit [31:0] address, bit write, bit [31:0] data);
      bus_access_t access;
      access.chip_select = address[29];
      access.address = address;
      access.write = write;
      access.data = data;
      access.retired = retired;
      bus_queue.push_back(access);
    endfunction

    // TRAPS
    function void trap(bit [31:0] cause, bit [31:0] epc);
      csr_mepc = epc;
      csr_mcause = cause;
      status_mpie = status_mie;
      status_mie = 0;
      pc = {csr_mtvec[31:2], 2'b00};
      traps++;
    endfunction

    // LOADS AND STORES
    // Returns the exception cause, or -1 when the access completes.
    function int load(bit [31:0] address, int size, bit is_unsigned, output bit [31:0] value);
      bit [31:0] word;
      bit [31:0] shifted;
      value = 0;
      if ((size == 2 && address[0]) || (size == 4 && address[1:0] != 0))
        return 4;
      if (address >= DSRAM_BASE && address < DSRAM_BASE + 32'h800)
        word = dmem[address[10:2]];
      else if (address >= IO_BASE && address < IO_BASE + 32'h10) begin
        case (address[3:2])
          2'd0: word = {16'h0, gpio_out};
          2'd1: word = {16'h0, gpio_oe};
          2'd2: word = {16'h0, gpio_in()};
          default: word = {28'h0, irq_level};
        endcase
      end
      else if (address[31:28] == 4'h1 || address[31:28] == 4'h2) begin
        word = board_read({address[31:2], 2'b00});
        push_bus({address[31:2], 2'b00}, 0, word);
      end
      else
        return 5;
      shifted = word >> (8 * address[1:0]);
      case (size)
        1: value = is_unsigned ? {24'h0, shifted[7:0]} : {{24{shifted[7]}}, shifted[7:0]};
        2: value = is_unsigned ? {16'h0, shifted[15:0]} : {{16{shifted[15]}}, shifted[15:0]};
        default: value = word;
      endcase
      return -1;
    endfunction

    function int store(bit [31:0] address, int size, bit [31:0] data);
      bit [31:0] mask;
      bit [31:0] lanes;
      if ((size == 2 && address[0]) || (size == 4 && address[1:0] != 0))
        return 6;
      if (address >= DSRAM_BASE && address < DSRAM_BASE + 32'h800) begin
        mask = (size == 1) ? 32'hFF : (size == 2) ? 32'hFFFF : 32'hFFFF_FFFF;
        mask = mask << (8 * address[1:0]);
        lanes = data << (8 * address[1:0]);
        dmem[address[10:2]] = (dmem[address[10:2]] & ~mask) | (lanes & mask);
        return -1;
      end
      if (address >= IO_BASE && address < IO_BASE + 32'h10) begin
        if (size != 4)
          return 7;
        case (address[3:2])
          2'd0: begin gpio_out = data[15:0]; push_gpio(); end
          2'd1: begin gpio_oe = data[15:0]; push_gpio(); end
          default: ;
        endcase
        return -1;
      end
      if (address[31:28] == 4'h1 || address[31:28] == 4'h2) begin
        if (size != 4)
          return 7;
        push_bus(address, 1, data);
        board_write(address, data);
        return -1;
      end
      return 7;
    endfunction

    // CSRS
    // Returns 0 for an unknown CSR or a write to a read-only one.
    function bit csr_access(bit [11:0] number, bit do_write, bit [31:0] value, output bit [31:0] old);
      old = 0;
      if (do_write && number[11:10] == 2'b11)
        return 0;
      case (number)
        12'h300: begin
          old = {19'h0, 2'b11, 3'b000, status_mpie, 3'b000, status_mie, 3'b000};
          if (do_write) begin
            status_mie = value[3];
            status_mpie = value[7];
          end
        end
        12'h301: old = (register_count == 16) ? MISA_RV32E : MISA_RV32I;
        12'h304: begin
          old = csr_mie & 32'h000F_0000;
          if (do_write) csr_mie = value & 32'h000F_0000;
        end
        12'h305: begin
          old = csr_mtvec;
          if (do_write) csr_mtvec = {value[31:2], 2'b00};
        end
        12'h340: begin
          old = csr_mscratch;
          if (do_write) csr_mscratch = value;
        end
        12'h341: begin
          old = csr_mepc;
          if (do_write) csr_mepc = {value[31:2], 2'b00};
        end
        12'h342: begin
          old = csr_mcause;
          if (do_write) csr_mcause = value & 32'h8000_001F;
        end
        12'h343: old = 0;
        12'h344: old = {12'h0, irq_level, 16'h0};
        12'hF14: old = 0;
        default: return 0;
      endcase
      return 1;
    endfunction

    function bit bad_register(bit [4:0] number);
      return number >= register_count;
    endfunction

    // ONE INSTRUCTION OR ONE TRAP
    function void step();
      bit [31:0] instruction;
      bit [6:0] opcode;
      bit [4:0] rd, rs1, rs2;
      bit [2:0] funct3;
      bit [6:0] funct7;
      bit [31:0] a, b, result, immediate, target, address, old;
      bit [3:0] pending;
      bit write_rd;
      bit illegal;
      int cause;

      // interrupts between instructions
      pending = irq_level & csr_mie[19:16];
      if (status_mie && pending != 0) begin
        for (int line = 0; line < 4; line++)
          if (pending[line]) begin
            trap(32'h8000_0010 + line, pc);
            return;
          end
      end

      if (pc >= 32'h0000_1000) begin
        trap(1, pc);
        return;
      end
      instruction = imem[pc[11:2]];
      history_pc.push_back(pc);
      history_instruction.push_back(instruction);
      if (history_pc.size() > 12) begin
        void'(history_pc.pop_front());
        void'(history_instruction.pop_front());
      end

      opcode = instruction[6:0];
      rd = instruction[11:7];
      funct3 = instruction[14:12];
      rs1 = instruction[19:15];
      rs2 = instruction[24:20];
      funct7 = instruction[31:25];
      a = x[rs1];
      b = x[rs2];
      result = 0;
      write_rd = 0;
      illegal = 0;
      cause = -1;
      target = pc + 4;

      case (opcode)
        7'h37: begin
          result = {instruction[31:12], 12'h0};
          write_rd = 1;
          illegal = bad_register(rd);
        end
        7'h17: begin
          result = pc + {instruction[31:12], 12'h0};
          write_rd = 1;
          illegal = bad_register(rd);
        end
        7'h6F: begin
          immediate = {{12{instruction[31]}}, instruction[19:12], instruction[20], instruction[30:21], 1'b0};
          target = pc + immediate;
          result = pc + 4;
          write_rd = 1;
          illegal = bad_register(rd);
          if (target[1:0] != 0) cause = 0;
        end
        7'h67: begin
          immediate = {{20{instruction[31]}}, instruction[31:20]};
          target = (a + immediate) & ~32'h1;
          result = pc + 4;
          write_rd = 1;
          illegal = funct3 != 0 || bad_register(rd) || bad_register(rs1);
          if (target[1:0] != 0) cause = 0;
        end
        7'h63: begin
          bit taken;
          immediate = {{20{instruction[31]}}, instruction[7], instruction[30:25], instruction[11:8], 1'b0};
          case (funct3)
            3'd0: taken = a == b;
            3'd1: taken = a != b;
            3'd4: taken = $signed(a) < $signed(b);
            3'd5: taken = $signed(a) >= $signed(b);
            3'd6: taken = a < b;
            3'd7: taken = a >= b;
            default: begin taken = 0; illegal = 1; end
          endcase
          illegal |= bad_register(rs1) || bad_register(rs2);
          if (taken) begin
            target = pc + immediate;
            if (target[1:0] != 0) cause = 0;
          end
        end
        7'h03: begin
          immediate = {{20{instruction[31]}}, instruction[31:20]};
          address = a + immediate;
          illegal = bad_register(rd) || bad_register(rs1) || funct3 == 3 || funct3 == 6 || funct3 == 7;
          if (!illegal) begin
            case (funct3)
              3'd0: cause = load(address, 1, 0, result);
              3'd1: cause = load(address, 2, 0, result);
              3'd2: cause = load(address, 4, 0, result);
              3'd4: cause = load(address, 1, 1, result);
              default: cause = load(address, 2, 1, result);
            endcase
            write_rd = 1;
          end
        end
        7'h23: begin
          immediate = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
          address = a + immediate;
          illegal = bad_register(rs1) || bad_register(rs2) || funct3 > 2;
          if (!illegal)
            cause = store(address, 1 << funct3, b);
        end
        7'h13: begin
          immediate = {{20{instruction[31]}}, instruction[31:20]};
          write_rd = 1;
          illegal = bad_register(rd) || bad_register(rs1);
          case (funct3)
            3'd0: result = a + immediate;
            3'd2: result = ($signed(a) < $signed(immediate)) ? 1 : 0;
            3'd3: result = (a < immediate) ? 1 : 0;
            3'd4: result = a ^ immediate;
            3'd6: result = a | immediate;
            3'd7: result = a & immediate;
            3'd1: begin
              result = a << rs2;
              illegal |= funct7 != 0;
            end
            default: begin
              if (funct7 == 7'h00) result = a >> rs2;
              else if (funct7 == 7'h20) result = $signed(a) >>> rs2;
              else illegal = 1;
            end
          endcase
        end
        7'h33: begin
          write_rd = 1;
          illegal = bad_register(rd) || bad_register(rs1) || bad_register(rs2);
          if (funct7 == 7'h00) begin
            case (funct3)
              3'd0: result = a + b;
              3'd1: result = a << b[4:0];
              3'd2: result = ($signed(a) < $signed(b)) ? 1 : 0;
              3'd3: result = (a < b) ? 1 : 0;
              3'd4: result = a ^ b;
              3'd5: result = a >> b[4:0];
              3'd6: result = a | b;
              default: result = a & b;
            endcase
          end
          else if (funct7 == 7'h20 && funct3 == 3'd0)
            result = a - b;
          else if (funct7 == 7'h20 && funct3 == 3'd5)
            result = $signed(a) >>> b[4:0];
          else
            illegal = 1;
        end
        7'h0F: illegal = funct3 > 1;
        7'h73: begin
          if (funct3 == 0) begin
            case (instruction)
              32'h0000_0073: cause = 11;
              32'h0010_0073: cause = 3;
              32'h3020_0073: begin
                target = csr_mepc;
                status_mie = status_mpie;
                status_mpie = 1;
              end
              32'h1050_0073: ;
              default: illegal = 1;
            endcase
          end
          else if (funct3 == 4)
            illegal = 1;
          else begin
            bit do_write;
            bit [31:0] operand;
            bit [31:0] value;
            operand = funct3[2] ? {27'h0, rs1} : a;
            illegal = bad_register(rd) || (!funct3[2] && bad_register(rs1));
            do_write = (funct3[1:0] == 2'b01) || (rs1 != 0);
            if (!illegal) begin
              bit [31:0] current;
              bit known;
              known = csr_access(instruction[31:20], 0, 0, current);
              case (funct3[1:0])
                2'b01: value = operand;
                2'b10: value = current | operand;
                default: value = current & ~operand;
              endcase
              if (!known)
                illegal = 1;
              else if (!csr_access(instruction[31:20], do_write, value, old))
                illegal = 1;
              else begin
                result = current;
                write_rd = 1;
              end
            end
          end
        end
        default: illegal = 1;
      endcase

      if (instruction[1:0] != 2'b11)
        illegal = 1;
      if (illegal) begin
        trap(2, pc);
        return;
      end
      if (cause >= 0) begin
        trap(cause, pc);
        return;
      end
      if (write_rd && rd != 0)
        x[rd] = result;
      pc = target;
      retired++;
    endfunction

    // Runs until a bus access is expected; 0 when the budget ran out.
    function bit advance_to_bus(int unsigned budget);
      for (int unsigned count = 0; count < budget; count++) begin
        if (bus_queue.size() != 0)
          return 1;
        step();
      end
      return bus_queue.size() != 0;
    endfunction

    function bit advance_to_gpio(int unsigned budget);
      for (int unsigned count = 0; count < budget; count++) begin
        if (gpio_queue.size() != 0)
          return 1;
        step();
      end
      return gpio_queue.size() != 0;
    endfunction

  endclass

  // SCRUB
  // Timer, target order, counters and copy by vote of the scrub, at the level
  // of edges. Edges are clk rising edges numbered from the start of the run.
  // The timer counts the cycles that end at timer_start + 1 onwards, less
  // those that the bench reports as not counted.
  class scrub_model;
    int unsigned chain_length;
    int unsigned period;
    int unsigned scrub_count;
    int unsigned repair_count;
    bit capped;
    int next_target;                     // 1 A, 2 B, 3 C
    longint timer_start;
    longint lost_cycles;
    longint hold_until;                  // end of the last blank, before which no scrub starts
    replica_words_t upsets[bit [31:0]];  // flipped bits of each replica, by macro (bit 16) and word

    function new(int unsigned length);
      chain_length = length;
      reset();
    endfunction

    function void reset();
      period = 0;
      scrub_count = 0;
      repair_count = 0;
      capped = 0;
      next_target = 1;
      timer_start = 0;
      lost_cycles = 0;
      hold_until = 0;
      upsets.delete();
    endfunction

    function int unsigned cap();
      return (1600 - 1036 - chain_length) / 8;
    endfunction

    function longint interval();
      return longint'(period) << 20;
    endfunction

    // TIMER
    // After a release at mid edge R the blank takes R + 1 to R + 5, and after
    // a write of a new period at edge W the first counted cycle ends at W + 1.
    function void restart_at_release(longint release_edge);
      timer_start = release_edge + 5;
      lost_cycles = 0;
      hold_until = release_edge + 6;
    endfunction

    function void write_period(int unsigned value, longint edge_number);
      if (value == period)
        return;
      period = value;
      timer_start = edge_number;
      lost_cycles = 0;
    endfunction

    // A sequence accepted at edge A and released at mid edge R stops the
    // count for the cycles that end at A + 1 to R + 5. Once the scrub is due
    // the count has stopped, and the sequence only delays the start.
    function void sequence_between(longint accept_edge, longint release_edge);
      if (period != 0 && accept_edge < due_edge())
        lost_cycles += release_edge + 5 - accept_edge;
      hold_until = release_edge + 6;
    endfunction

    function longint due_edge();
      return timer_start + lost_cycles + interval();
    endfunction

    // The scrub starts at the first mid edge after the one that sets it due.
    function longint start_edge(longint bus_edge);
      longint candidate;
      candidate = due_edge() + 1;
      if (candidate < hold_until)
        candidate = hold_until;
      if ((candidate - bus_edge) % 2 == 0)
        candidate++;
      return candidate;
    endfunction

    function int source_of(int target);
      return target % 3 + 1;
    endfunction

    // COPY BY VOTE
    function void upset(int replica, int macro, int word, int bit_number);
      bit [31:0] key;
      replica_words_t flipped;
      key = (macro << 16) | word;
      flipped = '{0, 0, 0};
      if (upsets.exists(key))
        flipped = upsets[key];
      for (int index = 0; index < 3; index++)
        if (index == replica - 1)
          flipped[index] = flipped[index] ^ (32'h1 << bit_number);
      upsets[key] = flipped;
    endfunction

    // Copies source into target over the upset words, each SRAM in a stream
    // of its own (0 instruction, 1 data). Where source and the other replica
    // differ, the word that two of the three hold goes into the third and
    // counts as a repair. A word that differs in all three is written and
    // counted as well, and ends the copy of both streams. Returns 1 for a
    // whole copy, 0 when such a word ends it, and -1 when the model cannot
    // tell which repairs of the other stream were written before that word.
    function int copy(int target, int source, output int repairs[2]);
      int other, ending;
      bit [31:0] keys[$];
      longint earliest[2][$];            // cycle of each vote in its stream
      longint latest[2][$];
      int ending_vote[2];                // vote that ends the stream, or -1
      repairs = '{0, 0};
      other = 6 - target - source;
      ending_vote = '{-1, -1};
      foreach (upsets[key])
        keys.push_back(key);

      // votes in address order, 4 to 8 cycles later for each vote before
      foreach (keys[i]) begin
        replica_words_t flipped;
        int stream, votes;
        flipped = upsets[keys[i]];
        stream = keys[i][16];
        if (flipped[source - 1] == flipped[other - 1] || ending_vote[stream] >= 0)
          continue;
        votes = earliest[stream].size();
        earliest[stream].push_back(longint'(keys[i][15:0]) + 4 * votes);
        latest[stream].push_back(longint'(keys[i][15:0]) + 8 * votes);
        if (flipped[target - 1] != flipped[source - 1] && flipped[target - 1] != flipped[other - 1])
          ending_vote[stream] = votes;
      end

      // whole copy
      if (ending_vote[0] < 0 && ending_vote[1] < 0) begin
        repairs = '{earliest[0].size(), earliest[1].size()};
        foreach (keys[i]) begin
          replica_words_t flipped;
          bit [31:0] majority;
          flipped = upsets[keys[i]];
          majority = flipped[source - 1] == flipped[other - 1] ? flipped[source - 1] : flipped[target - 1];
          if (majority == 0)
            upsets.delete(keys[i]);
          else
            upsets[keys[i]] = '{majority, majority, majority};
        end
        return 1;
      end

      // copy ended by the first word that differs in all three
      if (ending_vote[1] < 0)
        ending = 0;
      else if (ending_vote[0] < 0)
        ending = 1;
      else
        ending = earliest[0][ending_vote[0]] <= earliest[1][ending_vote[1]] ? 0 : 1;
      repairs[ending] = ending_vote[ending] + 1;
      foreach (earliest[1 - ending][vote]) begin
        if (latest[1 - ending][vote] <= earliest[ending][ending_vote[ending]])
          repairs[1 - ending]++;
        else if (earliest[1 - ending][vote] <= latest[ending][ending_vote[ending]])
          return -1;
      end
      return 0;
    endfunction

    // Added cycles for one to three repaired instruction words. A data stream
    // of 512 words at up to 8 cycles a repair stays the shorter one up to 64
    // repairs. -1 where the specification gives no length.
    function int scrub_length(int repairs[2]);
      int instruction_extra[4] = '{0, 4, 10, 14};
      if (repairs[0] > 3 || 512 + 8 * repairs[1] > 1024 + instruction_extra[repairs[0]])
        return -1;
      return 1033 + chain_length + instruction_extra[repairs[0]];
    endfunction

    // COUNTERS
    function void count_repairs(int count);
      repair_count = repair_count + count > 255 ? 255 : repair_count + count;
    endfunction

    function void scrub_released(longint release_edge);
      if (scrub_count < 255)
        scrub_count++;
      next_target = next_target % 3 + 1;
      restart_at_release(release_edge);
    endfunction

  endclass

endpackage
