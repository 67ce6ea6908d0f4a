// Reciprocal of a positive 15-bit divisor in four stages. The divisor is
// normalized to [2^14, 2^15), a seed is looked up on the bits below its
// leading one, and one Newton step y (2 - d y) refines it. The step never
// overshoots and every rounding is downward, so the result is a lower bound
// on 2^31 / d with a relative error of about 2^-(2 log2(SEED_ENTRIES) + 2).
// It always lies in [2^16, 2^17) and leaves without its leading one.
module psi_recip #(
  parameter int unsigned SEED_ENTRIES = 256
) (
  input  logic        clk,
  input  logic [15:0] divisor,
  output logic [15:0] recip,
  output logic [14:0] normalized,
  output logic [3:0]  shift,
  output logic        positive
);

  localparam int unsigned INDEX_BITS    = $clog2(SEED_ENTRIES);
  localparam int unsigned SEED_BITS     = INDEX_BITS + 5;
  localparam int unsigned FRACTION_BITS = SEED_BITS - 1;

  // Normalize
  logic [3:0] leading_zeros;

  always_comb begin
    leading_zeros = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      if (divisor[bit_index])
        leading_zeros = 4'(14 - bit_index);
  end

  logic [14:0] norm_divisor;
  logic [3:0]  norm_shift;
  logic        norm_positive;

  always_ff @(posedge clk) begin
    norm_divisor  <= divisor[14:0] << leading_zeros;
    norm_shift    <= leading_zeros;
    norm_positive <= !divisor[15] && (divisor[14:0] != '0);
  end

  // Seed lookup
  logic [SEED_BITS-1:0] table_recip;

  psi_recip_seed #(
    .SEED_ENTRIES (SEED_ENTRIES),
    .SEED_BITS    (SEED_BITS)
  ) u_seed (
    .index (norm_divisor[13 -: INDEX_BITS]),
    .recip (table_recip)
  );

  // Seeds lie in (2^FRACTION_BITS, 2^SEED_BITS), so their leading one is not
  // stored
  logic [FRACTION_BITS-1:0] seed_recip;
  logic [14:0]              seed_divisor;
  logic [3:0]               seed_shift;
  logic                     seed_positive;

  always_ff @(posedge clk) begin
    seed_recip    <= table_recip[FRACTION_BITS-1:0];
    seed_divisor  <= norm_divisor;
    seed_shift    <= norm_shift;
    seed_positive <= norm_positive;
  end

  // Error of the seed, 1 - d y. Scaled by 2^19 it stays below 2^(19 -
  // INDEX_BITS) in magnitude, so the top bits and those under 2^-19 are
  // dropped.
  localparam int unsigned ERROR_BITS = 24 - FRACTION_BITS;

  logic [SEED_BITS+14:0] seed_product;
  logic [19:0]           seed_error;

  assign seed_product = seed_divisor * {1'b1, seed_recip};
  assign seed_error   = 20'(-seed_product);

  logic signed [ERROR_BITS-1:0] error_value;
  logic [FRACTION_BITS-1:0]     error_recip;
  logic [14:0]                  error_divisor;
  logic [3:0]                   error_shift;
  logic                         error_positive;

  always_ff @(posedge clk) begin
    error_value    <= seed_error[19 -: ERROR_BITS];
    error_recip    <= seed_recip;
    error_divisor  <= seed_divisor;
    error_shift    <= seed_shift;
    error_positive <= seed_positive;
  end

  // Newton step with 16 fraction bits, rounded down
  localparam int unsigned STEP_BITS = 23 - FRACTION_BITS;

  logic signed [25:0]          step_product;
  logic signed [STEP_BITS-1:0] step;

  assign step_product = error_value * signed'({2'b01, error_recip});
  assign step         = step_product[25 -: STEP_BITS];

  always_ff @(posedge clk) begin
    recip      <= {error_recip, {(16-FRACTION_BITS){1'b0}}} + 16'(step);
    normalized <= error_divisor;
    shift      <= error_shift;
    positive   <= error_positive;
  end

endmodule
