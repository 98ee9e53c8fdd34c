// Memory stage M: load register at the DSRAM, held load address, bus stall and the write-back registers.
module memory_stage #(
  localparam STATE_BITS = 86
) (
  input                    clk,
  input                    rst_n,
  input                    test_mode,
  input                    shift,
  input  [STATE_BITS-1:0]  chain_next,
  output [STATE_BITS-1:0]  chain_state,
  // memory registers
  input                    valid_m,
  input  [31:0]            result_m,
  input  [4:0]             rd_m,
  input                    write_m,
  input                    load_m,
  input                    dsram_m,
  input                    io_m,
  input                    bus_m,
  input  [2:0]             funct3_m,
  // DSRAM
  input  [31:0]            dsram_dout,
  input                    dsram_read_request,
  input  [8:0]             dsram_read_address,
  output [8:0]             held_load_address,
  // bus and I/O read data
  input                    bus_done,
  input  [31:0]            bus_read_data,
  input  [31:0]            io_read_data,
  output                   stall_memory,
  // write-back registers
  output                   write_w,
  output [4:0]             rd_w,
  output [31:0]            result_w,
  output                   load_w,
  output                   dsram_w,
  output [2:0]             funct3_w,
  output [1:0]             byte_offset_w,
  output [31:0]            load_data
);

  reg        write_w_q;
  reg [4:0]  rd_w_q;
  reg [31:0] result_w_q;
  reg        load_w_q;
  reg        dsram_w_q;
  reg [2:0]  funct3_w_q;
  reg [1:0]  byte_offset_w_q;
  reg [31:0] load_data_q;          // loads A_DOUT at every edge, nothing ahead of it
  reg [8:0]  held_load_address_q;  // last DSRAM read, re-read by replay

  // The whole pipeline, write-back included, holds while a bus access runs; a repeated write of the same
  // register is harmless and keeps the write-back bypass valid.
  assign stall_memory = valid_m && bus_m && !bus_done;

  wire [31:0] result = bus_m                ? bus_read_data :
                       (io_m && load_m)     ? io_read_data  :
                                              result_m;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_w_q           <= 1'b0;
      rd_w_q              <= 5'd0;
      result_w_q          <= 32'd0;
      load_w_q            <= 1'b0;
      dsram_w_q           <= 1'b0;
      funct3_w_q          <= 3'd0;
      byte_offset_w_q     <= 2'd0;
      load_data_q         <= 32'd0;
    end else if (shift) begin
      {write_w_q, rd_w_q, result_w_q, load_w_q, dsram_w_q, funct3_w_q, byte_offset_w_q, load_data_q} <=
        chain_next[STATE_BITS-1:9];
    end else begin
      load_data_q <= dsram_dout;
      if (!stall_memory) begin
        write_w_q       <= write_m;
        rd_w_q          <= rd_m;
        result_w_q      <= result;
        load_w_q        <= valid_m && load_m;
        dsram_w_q       <= dsram_m;
        funct3_w_q      <= funct3_m;
        byte_offset_w_q <= result_m[1:0];
      end
    end
  end

  // HELD LOAD ADDRESS
  wire held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (shift | dsram_read_request),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk or negedge rst_n) begin
    if (!rst_n)
      held_load_address_q <= 9'd0;
    else
      held_load_address_q <= shift ? chain_next[8:0] : dsram_read_address;
  end

  assign chain_state       = {write_w_q, rd_w_q, result_w_q, load_w_q, dsram_w_q, funct3_w_q, byte_offset_w_q,
                              load_data_q, held_load_address_q};
  assign write_w           = write_w_q;
  assign rd_w              = rd_w_q;
  assign result_w          = result_w_q;
  assign load_w            = load_w_q;
  assign dsram_w           = dsram_w_q;
  assign funct3_w          = funct3_w_q;
  assign byte_offset_w     = byte_offset_w_q;
  assign load_data         = load_data_q;
  assign held_load_address = held_load_address_q;

endmodule
