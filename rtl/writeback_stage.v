// Write-back stage W: load lane selection and sign extension.
module writeback_stage (
  input  [31:0]     result_w,
  input             load_w,
  input             dsram_w,
  input  [2:0]      funct3_w,
  input  [1:0]      byte_offset_w,
  input  [31:0]     load_data,
  output reg [31:0] value_w
);

  wire [31:0] word    = dsram_w ? load_data : result_w;
  wire [15:0] low_half = byte_offset_w[1] ? word[31:16] : word[15:0];
  wire [15:0] shifted  = byte_offset_w[0] ? {8'd0, low_half[15:8]} : low_half;

  always @* begin
    if (!load_w)
      value_w = result_w;
    else
      case (funct3_w)
        3'b000:  value_w = {{24{shifted[7]}}, shifted[7:0]};
        3'b001:  value_w = {{16{shifted[15]}}, shifted[15:0]};
        3'b100:  value_w = {24'd0, shifted[7:0]};
        3'b101:  value_w = {16'd0, shifted[15:0]};
        default: value_w = word;
      endcase
  end

endmodule
