// Integer ALU with one adder for arithmetic, addresses and branch compares.
module alu (
  input  [31:0]     a,
  input  [31:0]     b,
  input  [3:0]      op,             // {funct7[5], funct3}
  output reg [31:0] result,
  output [31:0]     sum,
  output            equal,
  output            less,
  output            less_unsigned
);

  // ADDER
  wire        subtract = op[3] || (op[2:1] == 2'b01);
  wire [32:0] total    = {1'b0, a} + {1'b0, b ^ {32{subtract}}} + {32'd0, subtract};

  assign sum           = total[31:0];
  assign equal         = (a == b);
  assign less_unsigned = !total[32];
  assign less          = (a[31] != b[31]) ? a[31] : total[31];

  // RESULT
  wire [4:0] amount = b[4:0];

  always @* begin
    case (op[2:0])
      3'b000:  result = sum;
      3'b001:  result = a << amount;
      3'b010:  result = {31'd0, less};
      3'b011:  result = {31'd0, less_unsigned};
      3'b100:  result = a ^ b;
      3'b101:  result = op[3] ? $unsigned($signed(a) >>> amount) : (a >> amount);
      3'b110:  result = a | b;
      default: result = a & b;
    endcase
  end

endmodule
