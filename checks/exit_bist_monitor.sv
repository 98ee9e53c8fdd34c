`timescale 1ns/1ps

module exit_bist_monitor (
  input wire spi_sck,
  input wire spi_cs_n,
  input wire spi_mosi,
  input wire spi_miso
);

  localparam [6:0] REG_BIST_RESULT = 7'h09;
  localparam [6:0] REG_BIST_FAIL_ADDR_0 = 7'h0A;

  string macro_names[6] = '{"A instruction", "A data", "B instruction", "B data", "C instruction", "C data"};

  // FRAME
  int edges = 0;
  logic [7:0] command;
  logic [31:0] data;
  logic miso_settled;

  // The master takes spi_miso at the end of the low phase. It is sampled here 10 ns after the falling edge, because a
  // sample at the rising edge would race the chip's own flops in a netlist without delays.
  always @(negedge spi_sck or negedge spi_cs_n) begin
    #10;
    miso_settled = spi_miso;
  end

  always @(negedge spi_cs_n) begin
    edges = 0;
    command = 0;
    data = 0;
  end

  always @(posedge spi_sck) if (spi_cs_n === 1'b0) begin
    edges++;
    if (edges <= 8)
      command = {command[6:0], spi_mosi};
    else if (edges >= 17 && edges <= 48)
      data = {data[30:0], miso_settled};
    if (edges == 48 && command[7] === 1'b0)
      report(command[6:0], data);
  end

  // RESULTS
  // Each read of BIST_RESULT or BIST_FAIL_ADDR that the bench makes is decoded at the pins, macro by macro.
  function automatic string verdict(logic fail);
    return fail === 1'b0 ? "pass" : fail === 1'b1 ? "FAIL" : "unknown";
  endfunction

  function automatic void report(logic [6:0] register, logic [31:0] value);
    int macro;
    if (register == REG_BIST_RESULT) begin
      $display("MARCH BIST_RESULT %h read at %t, %s", value, $realtime,
               value[8] === 1'b1 ? "test completed" : "no completed test");
      for (macro = 0; macro < 6; macro++)
        $display("MARCH macro %0d (%s): %s", macro, macro_names[macro], verdict(value[macro]));
    end
    else if (register >= REG_BIST_FAIL_ADDR_0 && register < REG_BIST_FAIL_ADDR_0 + 6) begin
      macro = register - REG_BIST_FAIL_ADDR_0;
      if (value[31] === 1'b0)
        $display("MARCH macro %0d (%s): BIST_FAIL_ADDR %h, no failing word", macro, macro_names[macro], value);
      else
        $display("MARCH macro %0d (%s): BIST_FAIL_ADDR %h, first failing word %0d", macro, macro_names[macro],
                 value, value[9:0]);
    end
  endfunction

endmodule

bind rosefinch_tb exit_bist_monitor bist_monitor (
  .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso)
);
