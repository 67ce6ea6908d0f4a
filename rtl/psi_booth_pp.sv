// Radix-4 Booth partial products from static digit selects.
// Each digit picks 0, x or 2x and complements it when negative. The two's
// complement +1 (the negative bit at weight 4^i) and the sign extension are
// left to the caller: the sign bit of every product is inverted, so the caller
// adds -2^(WIDTH+2i) for every digit i as one constant.
module psi_booth_pp #(
  parameter int unsigned WIDTH     = 13,
  parameter int unsigned DIGITS    = 8,
  parameter int unsigned SUM_WIDTH = 30
) (
  input  logic [WIDTH-1:0]                 multiplicand,
  input  logic [DIGITS-1:0]                one,
  input  logic [DIGITS-1:0]                two,
  input  logic [DIGITS-1:0]                negative,
  output logic [DIGITS-1:0][SUM_WIDTH-1:0] row
);

  logic [WIDTH:0] single;
  logic [WIDTH:0] double;

  assign single = {multiplicand[WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [WIDTH:0]       multiple;
    logic [WIDTH:0]       product;
    logic [SUM_WIDTH-1:0] placed;

    assign multiple   = ({(WIDTH+1){one[digit]}} & single) | ({(WIDTH+1){two[digit]}} & double);
    assign product    = multiple ^ {(WIDTH+1){negative[digit]}};
    assign placed     = {{(SUM_WIDTH-WIDTH-1){1'b0}}, !product[WIDTH], product[WIDTH-1:0]};
    assign row[digit] = placed << (2 * digit);
  end

endmodule
