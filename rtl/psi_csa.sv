// Row of 3:2 carry-save compressors
module psi_csa #(
  parameter int unsigned WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum      = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);
  assign carry    = {majority[WIDTH-2:0], 1'b0};

endmodule
