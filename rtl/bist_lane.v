// BIST port driver for one macro type in all three replicas: clear, March C-, load, read back, copy with repair, bit flip.

module bist_lane #(
  parameter ADDR_BITS = 10
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 start,
  input  wire [2:0]           operation,
  input  wire                 abort,
  input  wire                 repair_hold,     // a copy past its repair cap writes only the words that agree
  input  wire [2:0]           source,          // one-hot, copy source
  input  wire [2:0]           target,          // one-hot, copy or flip target
  input  wire [ADDR_BITS-1:0] word_address,
  input  wire [4:0]           flip_bit,
  input  wire [31:0]          load_data,
  input  wire [31:0]          dout_a,
  input  wire [31:0]          dout_b,
  input  wire [31:0]          dout_c,
  output wire [2:0]           men,
  output wire [2:0]           wen,
  output wire [2:0]           ren,
  output wire [ADDR_BITS-1:0] addr_a,
  output wire [ADDR_BITS-1:0] addr_b,
  output wire [ADDR_BITS-1:0] addr_c,
  output reg  [31:0]          din,
  output wire                 busy,
  output wire                 finishing,
  output wire                 copy_fault,
  output wire                 repair,          // a word written by vote
  output wire [2:0]           fail,
  output wire [ADDR_BITS-1:0] fail_addr_a,
  output wire [ADDR_BITS-1:0] fail_addr_b,
  output wire [ADDR_BITS-1:0] fail_addr_c,
  input  wire                 scan_shift,
  input  wire                 scan_in,
  output wire                 scan_out
);

  localparam AB = ADDR_BITS;
  localparam [AB-1:0] LAST = {AB{1'b1}};

  // Operations
  localparam [2:0] OP_CLEAR = 3'd1;
  localparam [2:0] OP_MARCH = 3'd2;
  localparam [2:0] OP_COPY  = 3'd3;
  localparam [2:0] OP_LOAD  = 3'd4;
  localparam [2:0] OP_READ  = 3'd5;
  localparam [2:0] OP_FLIP  = 3'd6;

  // Phases
  localparam [3:0] P_IDLE         = 4'd0;
  localparam [3:0] P_CLEAR        = 4'd1;
  localparam [3:0] P_MARCH        = 4'd2;
  localparam [3:0] P_STREAM       = 4'd3;
  localparam [3:0] P_DRAIN        = 4'd4;
  localparam [3:0] P_REPAIR_READ  = 4'd5;
  localparam [3:0] P_REPAIR_WAIT  = 4'd6;
  localparam [3:0] P_REPAIR_WRITE = 4'd7;
  localparam [3:0] P_LOAD         = 4'd8;
  localparam [3:0] P_READ         = 4'd9;
  localparam [3:0] P_FLIP_READ    = 4'd10;
  localparam [3:0] P_FLIP_WAIT    = 4'd11;
  localparam [3:0] P_FLIP_WRITE   = 4'd12;

  localparam WIDTH = 4 + 3 + 1 + AB + 2 * (3 + AB) + 3 + 3 * AB;

  wire [3:0]    phase_q;
  wire [2:0]    element_q;
  wire          second_q;
  wire [AB-1:0] addr_q;
  wire          pipe1_check_q;
  wire          pipe1_copy_q;
  wire          pipe1_data_q;
  wire [AB-1:0] pipe1_addr_q;
  wire          pipe2_check_q;
  wire          pipe2_copy_q;
  wire          pipe2_data_q;
  wire [AB-1:0] pipe2_addr_q;
  wire [2:0]    fail_q;
  wire [AB-1:0] fail_addr_a_q;
  wire [AB-1:0] fail_addr_b_q;
  wire [AB-1:0] fail_addr_c_q;

  // READ DATA COMPARISON
  // Pairwise differences serve the copy compare, the repair vote and the fault check alike.
  wire [31:0] diff_ab = dout_a ^ dout_b;
  wire [31:0] diff_ac = dout_a ^ dout_c;
  wire [31:0] diff_bc = dout_b ^ dout_c;

  wire equal_ab = ~|diff_ab;
  wire equal_ac = ~|diff_ac;
  wire equal_bc = ~|diff_bc;

  // Source and other healthy replica are the pair without the target
  wire copy_equal  = target[0] ? equal_bc : target[1] ? equal_ac : equal_ab;
  wire words_agree = equal_ab | equal_ac | equal_bc;

  // Where A and B differ, C decides
  wire [31:0] majority_word = (dout_a & ~diff_ab) | (dout_c & diff_ab);

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  wire march_two_ops = (element_q != 3'd0) && (element_q != 3'd5);
  wire march_write   = (element_q == 3'd0) || (march_two_ops && second_q);
  wire march_value   = march_write ? ((element_q == 3'd1) || (element_q == 3'd3))
                                   : ((element_q == 3'd2) || (element_q == 3'd4));
  wire march_down    = (element_q == 3'd3) || (element_q == 3'd4);
  wire march_at_end  = march_down ? (addr_q == {AB{1'b0}}) : (addr_q == LAST);

  // PHASE DECODE
  wire in_clear        = (phase_q == P_CLEAR);
  wire in_march        = (phase_q == P_MARCH);
  wire in_stream       = (phase_q == P_STREAM);
  wire in_drain        = (phase_q == P_DRAIN);
  wire in_repair_read  = (phase_q == P_REPAIR_READ);
  wire in_repair_write = (phase_q == P_REPAIR_WRITE);
  wire in_load         = (phase_q == P_LOAD);
  wire in_read         = (phase_q == P_READ);
  wire in_flip_read    = (phase_q == P_FLIP_READ);
  wire in_flip_write   = (phase_q == P_FLIP_WRITE);

  // A copy writes the source word, a flip the target word
  wire [2:0]  word_select   = in_flip_write ? target : source;
  wire [31:0] selected_word = ({32{word_select[0]}} & dout_a) | ({32{word_select[1]}} & dout_b) |
                              ({32{word_select[2]}} & dout_c);

  wire copy_phase  = in_stream | in_drain;
  wire copy_write  = copy_phase & pipe2_copy_q & copy_equal;
  wire copy_repair = copy_phase & pipe2_copy_q & ~copy_equal & ~repair_hold;

  // PORT CONTROLS
  wire all_access = in_clear | in_march | in_repair_read | in_repair_write | in_load | in_read;
  wire all_write  = in_clear | (in_march & march_write) | in_repair_write | in_load;

  assign men = {3{all_access}} | ({3{in_stream}} & ~target) |
               ({3{in_flip_read | in_flip_write | copy_write}} & target);
  assign wen = {3{all_write}} | ({3{in_flip_write | copy_write}} & target);
  assign ren = {3{all_access & ~all_write}} | ({3{in_stream}} & ~target) |
               ({3{in_flip_read}} & target);

  // The copy target writes two edges behind the source reads
  assign addr_a = (copy_phase & target[0]) ? pipe2_addr_q : addr_q;
  assign addr_b = (copy_phase & target[1]) ? pipe2_addr_q : addr_q;
  assign addr_c = (copy_phase & target[2]) ? pipe2_addr_q : addr_q;

  always @(*) begin
    case (phase_q)
      P_MARCH:        din = {32{march_value}};
      P_STREAM:       din = selected_word;
      P_DRAIN:        din = selected_word;
      P_REPAIR_WRITE: din = majority_word;
      P_LOAD:         din = load_data;
      P_FLIP_WRITE:   din = selected_word ^ (32'd1 << flip_bit);
      default:        din = 32'd0;
    endcase
  end

  // NEXT STATE
  reg [3:0]    phase_d;
  reg [2:0]    element_d;
  reg          second_d;
  reg [AB-1:0] addr_d;
  reg          pipe1_check_d;
  reg          pipe1_copy_d;
  reg          pipe2_copy_d;

  always @(*) begin
    phase_d       = phase_q;
    element_d     = element_q;
    second_d      = second_q;
    addr_d        = addr_q;
    pipe1_check_d = in_march & ~march_write;
    pipe1_copy_d  = in_stream;
    pipe2_copy_d  = pipe1_copy_q;

    case (phase_q)
      P_IDLE: begin
        if (start) begin
          addr_d    = {AB{1'b0}};
          element_d = 3'd0;
          second_d  = 1'b0;
          case (operation)
            OP_CLEAR: phase_d = P_CLEAR;
            OP_MARCH: phase_d = P_MARCH;
            OP_COPY:  phase_d = P_STREAM;
            OP_LOAD: begin
              phase_d = P_LOAD;
              addr_d  = word_address;
            end
            OP_READ: begin
              phase_d = P_READ;
              addr_d  = word_address;
            end
            OP_FLIP: begin
              phase_d = P_FLIP_READ;
              addr_d  = word_address;
            end
            default: phase_d = P_IDLE;
          endcase
        end
      end

      P_CLEAR: begin
        addr_d = addr_q + 1'b1;
        if (addr_q == LAST)
          phase_d = P_IDLE;
      end

      P_MARCH: begin
        if (march_two_ops && !second_q) begin
          second_d = 1'b1;
        end else begin
          second_d = 1'b0;
          if (march_at_end) begin
            if (element_q == 3'd5) begin
              phase_d = P_IDLE;
            end else begin
              element_d = element_q + 3'd1;
              addr_d    = ((element_q == 3'd2) || (element_q == 3'd3)) ? LAST : {AB{1'b0}};
            end
          end else begin
            addr_d = march_down ? addr_q - 1'b1 : addr_q + 1'b1;
          end
        end
      end

      P_STREAM: begin
        addr_d = addr_q + 1'b1;
        if (addr_q == LAST)
          phase_d = P_DRAIN;
      end

      P_DRAIN: begin
        if (!pipe1_copy_q)
          phase_d = P_IDLE;
      end

      P_REPAIR_READ:  phase_d = P_REPAIR_WAIT;
      P_REPAIR_WAIT:  phase_d = P_REPAIR_WRITE;

      P_REPAIR_WRITE: begin
        addr_d  = addr_q + 1'b1;
        phase_d = (addr_q == LAST) ? P_IDLE : P_STREAM;
      end

      P_LOAD:       phase_d = P_IDLE;
      P_READ:       phase_d = P_IDLE;
      P_FLIP_READ:  phase_d = P_FLIP_WAIT;
      P_FLIP_WAIT:  phase_d = P_FLIP_WRITE;
      P_FLIP_WRITE: phase_d = P_IDLE;
      default:      phase_d = P_IDLE;
    endcase

    // A word where source and other differ stops the stream for a repair
    if (copy_repair) begin
      phase_d      = P_REPAIR_READ;
      addr_d       = pipe2_addr_q;
      pipe1_copy_d = 1'b0;
      pipe2_copy_d = 1'b0;
    end

    if (abort) begin
      phase_d       = P_IDLE;
      pipe1_check_d = 1'b0;
      pipe1_copy_d  = 1'b0;
      pipe2_copy_d  = 1'b0;
    end
  end

  // MARCH RESULTS
  wire [2:0] word_fail;
  assign word_fail[0] = |(dout_a ^ {32{pipe2_data_q}});
  assign word_fail[1] = |(dout_b ^ {32{pipe2_data_q}});
  assign word_fail[2] = |(dout_c ^ {32{pipe2_data_q}});

  wire       march_start = (phase_q == P_IDLE) && start && (operation == OP_MARCH);
  wire [2:0] first_fail  = {3{pipe2_check_q}} & word_fail & ~fail_q;
  wire [2:0] fail_d      = march_start ? 3'b000 : (fail_q | first_fail);

  wire [AB-1:0] fail_addr_a_d = march_start ? {AB{1'b0}} : first_fail[0] ? pipe2_addr_q : fail_addr_a_q;
  wire [AB-1:0] fail_addr_b_d = march_start ? {AB{1'b0}} : first_fail[1] ? pipe2_addr_q : fail_addr_b_q;
  wire [AB-1:0] fail_addr_c_d = march_start ? {AB{1'b0}} : first_fail[2] ? pipe2_addr_q : fail_addr_c_q;

  // STATE AND CHAIN
  wire [WIDTH-1:0] state_d = {phase_d, element_d, second_d, addr_d,
                              pipe1_check_d, pipe1_copy_d, march_value, addr_q,
                              pipe1_check_q & ~abort, pipe2_copy_d, pipe1_data_q, pipe1_addr_q,
                              fail_d, fail_addr_a_d, fail_addr_b_d, fail_addr_c_d};
  reg  [WIDTH-1:0] state_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state_q <= {WIDTH{1'b0}};
    else if (scan_shift)
      state_q <= {state_q[WIDTH-2:0], scan_in};
    else
      state_q <= state_d;
  end

  assign {phase_q, element_q, second_q, addr_q,
          pipe1_check_q, pipe1_copy_q, pipe1_data_q, pipe1_addr_q,
          pipe2_check_q, pipe2_copy_q, pipe2_data_q, pipe2_addr_q,
          fail_q, fail_addr_a_q, fail_addr_b_q, fail_addr_c_q} = state_q;
  assign scan_out = state_q[WIDTH-1];

  // OUTPUTS
  assign busy       = (phase_q != P_IDLE);
  assign finishing  = busy & (phase_d == P_IDLE) & ~abort;
  assign copy_fault = in_repair_write & ~words_agree;
  assign repair     = in_repair_write;
  assign fail        = fail_q;
  assign fail_addr_a = fail_addr_a_q;
  assign fail_addr_b = fail_addr_b_q;
  assign fail_addr_c = fail_addr_c_q;

endmodule
