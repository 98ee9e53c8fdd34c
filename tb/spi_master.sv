`timescale 1ns/1ps

module spi_master
  import rv32_model_pkg::*;
(
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  wire  spi_miso
);

  realtime low_time = 50.0;
  realtime high_time = 51.0;
  realtime gap_time = 120.0;
  int unsigned frames;
  bit check_miso = 1;

  // spi_cs_n starts low and rises at 20 ns. A two-state simulator applies the
  // asynchronous frame reset only on that edge.
  initial begin
    spi_sck = 0;
    spi_cs_n = 0;
    spi_mosi = 0;
    frames = 0;
    #20;
    spi_cs_n = 1;
  end

  // Shifts one frame of the given number of edges. The returned word holds
  // what the master sampled at edges 17 to 48. MISO must be 0 at edges 1 to 16.
  task automatic frame(input bit [7:0] command, input bit [31:0] write_data, output bit [31:0] read_data,
                       input int edge_count = 48, input bit end_frame = 1);
    bit [47:0] bits;
    bits = {command, 8'h00, write_data};
    read_data = 0;
    spi_cs_n = 0;
    spi_mosi = bits[47];
    #(low_time);
    for (int edge_number = 1; edge_number <= edge_count; edge_number++) begin
      if (check_miso && edge_number <= 16 && spi_miso !== 1'b0)
        bench_fail($sformatf("spi: miso is %b at edge %0d, 0 expected", spi_miso, edge_number));
      if (edge_number >= 17 && edge_number <= 48) begin
        if (check_miso && spi_miso !== 1'b0 && spi_miso !== 1'b1)
          bench_fail($sformatf("spi: miso is %b at edge %0d", spi_miso, edge_number));
        read_data[48 - edge_number] = spi_miso;
      end
      spi_sck = 1;
      #(high_time);
      spi_sck = 0;
      spi_mosi = (edge_number < 48) ? bits[47 - edge_number] : 1'b0;
      #(low_time);
    end
    if (end_frame) begin
      spi_cs_n = 1;
      #(gap_time);
    end
    frames++;
  endtask

  task automatic read(input bit [6:0] register, output bit [31:0] value);
    frame({1'b0, register}, 32'h0, value);
  endtask

  task automatic write(input bit [6:0] register, input bit [31:0] value);
    bit [31:0] unused;
    frame({1'b1, register}, value, unused);
  endtask

endmodule
