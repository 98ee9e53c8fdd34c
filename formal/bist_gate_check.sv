// Recovery sequencer and BIST controller wired as in the chip top, beside a BIST controller whose clock is never gated.

module bist_gate_check (
  input wire        clk,
  input wire        rst_n,
  input wire        bus_phase,
  input wire [2:0]  flag,
  input wire        request,
  input wire [3:0]  request_code,
  input wire [1:0]  request_source,
  input wire [1:0]  request_target,
  input wire        request_chain,
  input wire        request_macro,
  input wire [9:0]  inject_position,
  input wire [4:0]  inject_select,
  input wire        auto_resync,
  input wire        err_clear,
  input wire        scrub_request,
  input wire [2:0]  scrub_source,
  input wire [2:0]  scrub_target,
  input wire        copy_stop,
  input wire        repair_hold,
  input wire [9:0]  load_word,
  input wire [31:0] load_data,
  input wire [1:0]  load_replica,
  input wire [31:0] bist_i_dout_a,
  input wire [31:0] bist_i_dout_b,
  input wire [31:0] bist_i_dout_c,
  input wire [31:0] bist_d_dout_a,
  input wire [31:0] bist_d_dout_b,
  input wire [31:0] bist_d_dout_c,
  input wire        scan_in
);

  localparam [3:0] S_BIST         = 4'd5;
  localparam [2:0] J_RECOVER      = 3'd1;
  localparam [3:0] P_IDLE         = 4'd0;
  localparam [3:0] P_STREAM       = 4'd3;
  localparam [3:0] P_DRAIN        = 4'd4;
  localparam [3:0] P_REPAIR_READ  = 4'd5;
  localparam [3:0] P_REPAIR_WRITE = 4'd7;
  localparam [2:0] OP_COPY        = 3'd3;
  localparam [2:0] OP_FLIP        = 3'd6;

  localparam CONTROLLER_WIDTH = 5;
  localparam LANE_I_WIDTH     = 77;
  localparam LANE_D_WIDTH     = 71;

  // UNITS
  wire        sequence_active;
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
  wire        complete;
  wire [1:0]  repair;
  wire [2:0]  bist_i_wen;
  wire [9:0]  bist_i_addr_a;
  wire [9:0]  bist_i_addr_b;
  wire [9:0]  bist_i_addr_c;
  wire [31:0] bist_i_din;
  wire [2:0]  bist_d_wen;
  wire [8:0]  bist_d_addr_a;
  wire [8:0]  bist_d_addr_b;
  wire [8:0]  bist_d_addr_c;
  wire [31:0] bist_d_din;

  wire [9:0] bist_word = (bist_operation == OP_FLIP) ? bist_position : load_word;

  // Test mode and scan shift are held low in mission mode
  recovery_sequencer u_recovery_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .bus_phase         (bus_phase),
    .flag              (flag),
    .watch             (),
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
    .accept            (),
    .scrub_request     (scrub_request),
    .scrub_source      (scrub_source),
    .scrub_target      (scrub_target),
    .copy_stop         (copy_stop),
    .scrub_start       (),
    .recovery_start    (),
    .copying           (),
    .copy_release      (),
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
    .complete_operation(),
    .active            (sequence_active),
    .run               (),
    .rotate            (),
    .replay            (),
    .bist_clk_en       (),
    .bist_en           (),
    .bus_idle          (),
    .forward_enable    (),
    .inject_a          (),
    .inject_b          (),
    .inject_c          (),
    .err_next          (),
    .state_code        (),
    .last_faulty       (),
    .unrecoverable     (),
    .ready             (),
    .bist_busy         (),
    .run_enable        (),
    .resync_cycles     (),
    .test_mode         (1'b0),
    .scan_shift        (1'b0),
    .scan_in           (scan_in),
    .scan_out          ()
  );

  bist_controller u_bist_controller (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .load_data      (load_data),
    .read_replica   (load_replica),
    .done           (bist_done),
    .copy_fault     (copy_fault),
    .repair         (repair),
    .fail           (),
    .fail_addr_0    (),
    .fail_addr_1    (),
    .fail_addr_2    (),
    .fail_addr_3    (),
    .fail_addr_4    (),
    .fail_addr_5    (),
    .march_complete (),
    .readback_word  (),
    .bist_i_dout_a  (bist_i_dout_a),
    .bist_i_dout_b  (bist_i_dout_b),
    .bist_i_dout_c  (bist_i_dout_c),
    .bist_i_men     (),
    .bist_i_wen     (bist_i_wen),
    .bist_i_ren     (),
    .bist_i_addr_a  (bist_i_addr_a),
    .bist_i_addr_b  (bist_i_addr_b),
    .bist_i_addr_c  (bist_i_addr_c),
    .bist_i_din     (bist_i_din),
    .bist_d_dout_a  (bist_d_dout_a),
    .bist_d_dout_b  (bist_d_dout_b),
    .bist_d_dout_c  (bist_d_dout_c),
    .bist_d_men     (),
    .bist_d_wen     (bist_d_wen),
    .bist_d_ren     (),
    .bist_d_addr_a  (bist_d_addr_a),
    .bist_d_addr_b  (bist_d_addr_b),
    .bist_d_addr_c  (bist_d_addr_c),
    .bist_d_din     (bist_d_din),
    .test_mode      (1'b0),
    .scan_shift     (1'b0),
    .scan_in        (scan_in),
    .scan_out       ()
  );

  // UNGATED SHADOW
  // The same inputs, with test_mode high so that its gate is open at every clk edge whatever the enable. test_mode
  // reaches nothing else in the controller and its lanes. The outputs are left open because the sequencer sees the
  // gated controller alone.
  bist_controller u_shadow (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .load_data      (load_data),
    .read_replica   (load_replica),
    .done           (),
    .copy_fault     (),
    .repair         (),
    .fail           (),
    .fail_addr_0    (),
    .fail_addr_1    (),
    .fail_addr_2    (),
    .fail_addr_3    (),
    .fail_addr_4    (),
    .fail_addr_5    (),
    .march_complete (),
    .readback_word  (),
    .bist_i_dout_a  (bist_i_dout_a),
    .bist_i_dout_b  (bist_i_dout_b),
    .bist_i_dout_c  (bist_i_dout_c),
    .bist_i_men     (),
    .bist_i_wen     (),
    .bist_i_ren     (),
    .bist_i_addr_a  (),
    .bist_i_addr_b  (),
    .bist_i_addr_c  (),
    .bist_i_din     (),
    .bist_d_dout_a  (bist_d_dout_a),
    .bist_d_dout_b  (bist_d_dout_b),
    .bist_d_dout_c  (bist_d_dout_c),
    .bist_d_men     (),
    .bist_d_wen     (),
    .bist_d_ren     (),
    .bist_d_addr_a  (),
    .bist_d_addr_b  (),
    .bist_d_addr_c  (),
    .bist_d_din     (),
    .test_mode      (1'b1),
    .scan_shift     (1'b0),
    .scan_in        (scan_in),
    .scan_out       ()
  );

  // INTERNAL STATE
  // Tied to the units' registers by the proof script after flattening.
  wire [3:0]                  sequencer_step;
  wire [2:0]                  sequencer_job;
  wire [2:0]                  sequencer_operation;
  wire [CONTROLLER_WIDTH-1:0] controller_state;
  wire [LANE_I_WIDTH-1:0]     lane_i_state;
  wire [LANE_D_WIDTH-1:0]     lane_d_state;
  wire [CONTROLLER_WIDTH-1:0] shadow_state;
  wire [LANE_I_WIDTH-1:0]     shadow_lane_i_state;
  wire [LANE_D_WIDTH-1:0]     shadow_lane_d_state;
  wire [9:0]                  lane_i_address;
  wire                        lane_i_pipe2_copy;
  wire [9:0]                  lane_i_pipe2_address;
  wire [8:0]                  lane_d_address;
  wire                        lane_d_pipe2_copy;
  wire [8:0]                  lane_d_pipe2_address;

  wire       controller_active = controller_state[CONTROLLER_WIDTH-1];
  wire [3:0] lane_i_phase      = lane_i_state[LANE_I_WIDTH-1 -: 4];
  wire [3:0] lane_d_phase      = lane_d_state[LANE_D_WIDTH-1 -: 4];

  // RESET
  // The proof starts in reset, and rst_n is free after it. The reset clears every flop behind the gate while the gate
  // is closed, and the flops still read zero in the cycle after it.
  initial assume (!rst_n);

  reg reset_before = 1'b1;

  always @(posedge clk)
    reset_before <= !rst_n;

  always @(*) begin
    if (!rst_n || reset_before)
      assert (controller_state == {CONTROLLER_WIDTH{1'b0}} && lane_i_state == {LANE_I_WIDTH{1'b0}} &&
              lane_d_state == {LANE_D_WIDTH{1'b0}});
  end

  // GATE COVERS EVERY LOAD
  // A flop that would load on the ungated clock while the gate is closed makes the two controllers differ from the
  // next edge on.
  always @(*) begin
    assert (controller_state == shadow_state);
    assert (lane_i_state == shadow_lane_i_state);
    assert (lane_d_state == shadow_lane_d_state);
  end

  // HISTORY
  // hold_history holds repair_hold of the last three cycles, the latest in bit 0, and each _before register the
  // value of the cycle before.
  reg [2:0] hold_history = 3'b000;
  reg [1:0] repair_before = 2'b00;
  reg [1:0] repair_before2 = 2'b00;
  reg [1:0] repair_before3 = 2'b00;
  reg       abort_before = 1'b0;
  reg       stream_i_before = 1'b0;
  reg       stream_d_before = 1'b0;
  reg       drain_i_before = 1'b0;
  reg       drain_d_before = 1'b0;
  reg [9:0] address_i_before;
  reg [8:0] address_d_before;

  always @(posedge clk) begin
    hold_history     <= {hold_history[1:0], repair_hold};
    repair_before    <= repair;
    repair_before2   <= repair_before;
    repair_before3   <= repair_before2;
    abort_before     <= bist_abort;
    stream_i_before  <= rst_n && lane_i_phase == P_STREAM;
    stream_d_before  <= rst_n && lane_d_phase == P_STREAM;
    drain_i_before   <= rst_n && lane_i_phase == P_DRAIN;
    drain_d_before   <= rst_n && lane_d_phase == P_DRAIN;
    address_i_before <= lane_i_address;
    address_d_before <= lane_d_address;
  end

  // REPAIR WRITES
  // The timer and sequence proofs assume these. A lane writes a repaired word only in the copy step of the copying
  // job, three cycles after it chose to repair, which it does only with repair_hold low, and never in the three
  // cycles after its last repair write.
  always @(*) begin
    if (repair != 2'b00)
      assert (sequencer_step == S_BIST && sequencer_job == J_RECOVER && !hold_history[2]);
    if (repair[0])
      assert (!repair_before[0] && !repair_before2[0] && !repair_before3[0]);
    if (repair[1])
      assert (!repair_before[1] && !repair_before2[1] && !repair_before3[1]);
  end

  // COPY PAST THE CAP
  // After a cycle with repair_hold high no lane enters a repair read, and a lane in the stream moves on to the next
  // word or to the drain. Wherever the source and the other healthy replica agree, the lane writes the source word
  // into the target at the word's address, with repair_hold high or low. With repair_hold high a word on which they
  // differ is not written.
  always @(*) begin
    if (lane_i_phase == P_REPAIR_READ)
      assert (!hold_history[0]);
    if (lane_d_phase == P_REPAIR_READ)
      assert (!hold_history[0]);
    if (rst_n && hold_history[0] && !abort_before && stream_i_before)
      assert ((lane_i_phase == P_STREAM && lane_i_address == address_i_before + 10'd1) ||
              (lane_i_phase == P_DRAIN && address_i_before == 10'h3FF));
    if (rst_n && hold_history[0] && !abort_before && stream_d_before)
      assert ((lane_d_phase == P_STREAM && lane_d_address == address_d_before + 9'd1) ||
              (lane_d_phase == P_DRAIN && address_d_before == 9'h1FF));
    if (rst_n && hold_history[0] && !abort_before && drain_i_before)
      assert (lane_i_phase == P_DRAIN || lane_i_phase == P_IDLE);
    if (rst_n && hold_history[0] && !abort_before && drain_d_before)
      assert (lane_d_phase == P_DRAIN || lane_d_phase == P_IDLE);
  end

  // The pair is checked where source and target are single replicas and differ, as the sequencer's recovery, the
  // SPI register file's RESYNC_CMD check and the scrub timer give them.
  wire pair_valid = (bist_source == 3'b001 || bist_source == 3'b010 || bist_source == 3'b100) &&
                    (bist_target == 3'b001 || bist_target == 3'b010 || bist_target == 3'b100) &&
                    (bist_source != bist_target);
  wire [2:0] other = ~(bist_source | bist_target);

  wire [31:0] source_i_word  = bist_source[0] ? bist_i_dout_a : bist_source[1] ? bist_i_dout_b : bist_i_dout_c;
  wire [31:0] other_i_word   = other[0] ? bist_i_dout_a : other[1] ? bist_i_dout_b : bist_i_dout_c;
  wire [9:0]  target_i_addr  = bist_target[0] ? bist_i_addr_a : bist_target[1] ? bist_i_addr_b : bist_i_addr_c;
  wire [31:0] source_d_word  = bist_source[0] ? bist_d_dout_a : bist_source[1] ? bist_d_dout_b : bist_d_dout_c;
  wire [31:0] other_d_word   = other[0] ? bist_d_dout_a : other[1] ? bist_d_dout_b : bist_d_dout_c;
  wire [8:0]  target_d_addr  = bist_target[0] ? bist_d_addr_a : bist_target[1] ? bist_d_addr_b : bist_d_addr_c;

  wire copy_i_word = (lane_i_phase == P_STREAM || lane_i_phase == P_DRAIN) && lane_i_pipe2_copy && pair_valid;
  wire copy_d_word = (lane_d_phase == P_STREAM || lane_d_phase == P_DRAIN) && lane_d_pipe2_copy && pair_valid;

  always @(*) begin
    if (copy_i_word && source_i_word == other_i_word)
      assert ((bist_i_wen & bist_target) == bist_target && bist_i_din == source_i_word &&
              target_i_addr == lane_i_pipe2_address);
    if (copy_i_word && source_i_word != other_i_word && repair_hold)
      assert ((bist_i_wen & bist_target) == 3'b000);
    if (copy_d_word && source_d_word == other_d_word)
      assert ((bist_d_wen & bist_target) == bist_target && bist_d_din == source_d_word &&
              target_d_addr == lane_d_pipe2_address);
    if (copy_d_word && source_d_word != other_d_word && repair_hold)
      assert ((bist_d_wen & bist_target) == 3'b000);
  end

  // INDUCTION INVARIANTS
  // An operation runs only in the BIST step, and the controller is active exactly there. With these the induction
  // needs four states, from the first closing step after a BIST operation to the edge after the idle state that
  // follows the second. A copy runs only in the copying job, whose operation is the only copy.
  always @(*) begin
    assert (controller_active == (sequencer_step == S_BIST));
    if (sequencer_step != S_BIST)
      assert (lane_i_phase == P_IDLE && lane_d_phase == P_IDLE);
    assert (sequencer_operation != OP_COPY);
    if (lane_i_phase >= P_STREAM && lane_i_phase <= P_REPAIR_WRITE)
      assert (sequencer_job == J_RECOVER);
    if (lane_d_phase >= P_STREAM && lane_d_phase <= P_REPAIR_WRITE)
      assert (sequencer_job == J_RECOVER);
  end

endmodule
