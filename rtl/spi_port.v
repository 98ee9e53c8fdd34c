// SPI slave frame logic, clocked by the SPI clock and reset between frames.

module spi_port (
  input  wire        spi_clock,
  input  wire        rst_n,              // chip reset, already synchronized to clk
  input  wire        test_mode,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,

  // Towards the clk side
  output wire        read_request,       // level, high from edge 8 to the end of the frame
  output wire        write_toggle,       // toggles at edge 48 of a write frame
  output wire [7:0]  command,
  output wire [31:0] write_data,
  input  wire        read_ack,
  input  wire [31:0] read_data,

  input  wire        scan_shift,
  input  wire        scan_in,
  output wire        scan_out
);

  // FRAME RESET
  // The frame logic is held in reset between frames, and by the pad reset alone in test mode.
  wire frame_rst_n = rst_n & (test_mode | ~spi_cs_n);

  // FRAME LOGIC
  localparam FRAME_WIDTH = 6 + 32 + 1;

  wire [5:0]  edge_count_q;             // rising edges seen in this frame, up to 48
  wire [31:0] shift_q;
  wire        read_request_q;
  wire        read_ack_sync;

  wire [31:0] shift_in = {shift_q[30:0], spi_mosi};
  wire        counting = (edge_count_q != 6'd48);

  // Edge 16 launches read data bit 31, so the master samples it at edge 17
  wire [31:0] shift_d = !counting              ? shift_q :
                        (edge_count_q == 6'd15) ? (read_ack_sync ? read_data : 32'd0) :
                        shift_in;

  wire [FRAME_WIDTH-1:0] frame_d = {counting ? edge_count_q + 6'd1 : edge_count_q,
                                    shift_d,
                                    read_request_q | (edge_count_q == 6'd7)};
  reg  [FRAME_WIDTH-1:0] frame_q;

  always @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n)
      frame_q <= {FRAME_WIDTH{1'b0}};
    else if (scan_shift)
      frame_q <= {frame_q[FRAME_WIDTH-2:0], scan_in};
    else
      frame_q <= frame_d;
  end

  assign {edge_count_q, shift_q, read_request_q} = frame_q;

  // HELD REGISTERS
  // Command and write data survive the end of the frame until the clk side has taken them.
  localparam HELD_WIDTH = 8 + 32 + 1;

  wire [7:0]  command_q;
  wire [31:0] write_data_q;
  wire        write_toggle_q;

  wire command_edge = (edge_count_q == 6'd7);
  wire write_edge   = (edge_count_q == 6'd47) & command_q[7];

  wire [HELD_WIDTH-1:0] held_d = {command_edge ? shift_in[7:0] : command_q,
                                  write_edge ? shift_in : write_data_q,
                                  write_toggle_q ^ write_edge};
  reg  [HELD_WIDTH-1:0] held_q;

  always @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n)
      held_q <= {HELD_WIDTH{1'b0}};
    else if (scan_shift)
      held_q <= {held_q[HELD_WIDTH-2:0], frame_q[FRAME_WIDTH-1]};
    else
      held_q <= held_d;
  end

  assign {command_q, write_data_q, write_toggle_q} = held_q;

  // READ ACKNOWLEDGE
  sync_cell u_ack_sync (
    .clk       (spi_clock),
    .rst_n     (frame_rst_n),
    .d         (read_ack),
    .q         (read_ack_sync),
    .scan_shift(scan_shift),
    .scan_in   (held_q[HELD_WIDTH-1])
  );

  assign scan_out = read_ack_sync;

  // OUTPUTS
  assign spi_miso     = shift_q[31];
  assign read_request = read_request_q;
  assign write_toggle = write_toggle_q;
  assign command      = command_q;
  assign write_data   = write_data_q;

endmodule
