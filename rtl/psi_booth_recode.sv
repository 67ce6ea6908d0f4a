// Radix-4 Booth recoding of a two's complement operand
module psi_booth_recode #(
  parameter int unsigned DIGITS = 8
) (
  input  logic [2*DIGITS-1:0] operand,
  output logic [DIGITS-1:0]   one,
  output logic [DIGITS-1:0]   two,
  output logic [DIGITS-1:0]   negative
);

  logic [2*DIGITS:0] padded;

  assign padded = {operand, 1'b0};

  // Digit i looks at bits 2i+1, 2i and 2i-1
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign low    = padded[2*digit];
    assign middle = padded[2*digit+1];
    assign high   = padded[2*digit+2];

    assign one[digit]      = middle ^ low;
    assign two[digit]      = (high & !middle & !low) | (!high & middle & low);
    assign negative[digit] = high & !(middle & low);
  end

endmodule
