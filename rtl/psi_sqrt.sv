// Truncated square root of a 24-bit radicand in seven stages, saturated to
// 4,095 when the radicand overflows. We normalize the radicand by pairs of
// bits, look up a seed root and its half reciprocal, take one Newton step
// with four fraction bits, and shift back. The candidate is then within one
// of the answer, and comparing its square with the radicand fixes it.
module psi_sqrt #(
  parameter int unsigned SEED_ENTRIES = 256
) (
  input  logic        clk,
  input  logic [23:0] radicand,
  input  logic        overflow,
  output logic [11:0] root
);

  localparam int unsigned INDEX_BITS = $clog2(SEED_ENTRIES);

  // Width that holds mantissa - seed^2 at this table size, and the low bits
  // that the Newton step can do without
  localparam int unsigned RESIDUAL_BITS = 25 - INDEX_BITS;
  localparam int unsigned RESIDUAL_DROP = 6;

  // Normalize
  logic [23:0] nonzero;
  logic [3:0]  pairs;

  // A zero radicand is replaced by one, so the mantissa is never zero. The
  // candidate then comes out as 0 or 1 and the correction gives 0.
  assign nonzero = (radicand == '0) ? 24'd1 : radicand;

  always_comb begin
    pairs = 4'd0;
    for (int pair = 0; pair < 12; pair++)
      if (nonzero[2*pair +: 2] != 2'b00)
        pairs = 4'(11 - pair);
  end

  logic [23:0] norm_mantissa;
  logic [3:0]  norm_pairs;
  logic [15:0] norm_low;
  logic        norm_overflow;

  always_ff @(posedge clk) begin
    norm_mantissa <= nonzero << {pairs, 1'b0};
    norm_pairs    <= pairs;
    norm_low      <= radicand[15:0];
    norm_overflow <= overflow;
  end

  // Seed lookup
  logic [INDEX_BITS-1:0] index;
  logic [11:0]           table_root;
  logic [7:0]            table_half_recip;

  assign index = norm_mantissa[23] ? {1'b1, norm_mantissa[22 -: INDEX_BITS-1]}
                                   : {1'b0, norm_mantissa[21 -: INDEX_BITS-1]};

  psi_sqrt_seed #(
    .SEED_ENTRIES (SEED_ENTRIES)
  ) u_seed (
    .index      (index),
    .root       (table_root),
    .half_recip (table_half_recip)
  );

  // Every seed root lies in [2049, 4095] and every half reciprocal in
  // [128, 255], so their leading ones are not stored
  logic [10:0]              seed_root;
  logic [6:0]               seed_half_recip;
  logic [RESIDUAL_BITS-1:0] seed_mantissa;
  logic [3:0]               seed_pairs;
  logic [15:0]              seed_low;
  logic                     seed_overflow;

  always_ff @(posedge clk) begin
    seed_root       <= table_root[10:0];
    seed_half_recip <= table_half_recip[6:0];
    seed_mantissa   <= norm_mantissa[RESIDUAL_BITS-1:0];
    seed_pairs      <= norm_pairs;
    seed_low        <= norm_low;
    seed_overflow   <= norm_overflow;
  end

  // Residual, taken modulo 2^RESIDUAL_BITS since it is known to fit
  logic [23:0]              seed_square;
  logic [RESIDUAL_BITS-1:0] residual;

  assign seed_square = {1'b1, seed_root} * {1'b1, seed_root};
  assign residual    = seed_mantissa - seed_square[RESIDUAL_BITS-1:0];

  logic signed [RESIDUAL_BITS-RESIDUAL_DROP-1:0] resid_value;
  logic [10:0]                                   resid_root;
  logic [6:0]                                    resid_half_recip;
  logic [3:0]                                    resid_pairs;
  logic [15:0]                                   resid_low;
  logic                                          resid_overflow;

  always_ff @(posedge clk) begin
    resid_value      <= residual[RESIDUAL_BITS-1:RESIDUAL_DROP];
    resid_root       <= seed_root;
    resid_half_recip <= seed_half_recip;
    resid_pairs      <= seed_pairs;
    resid_low        <= seed_low;
    resid_overflow   <= seed_overflow;
  end

  // Newton step, root + residual / (2 root), with four fraction bits
  logic signed [RESIDUAL_BITS-RESIDUAL_DROP+8:0] step_product;
  logic signed [RESIDUAL_BITS-8:0]               step;
  logic [16:0]                                   estimate;

  assign step_product = resid_value * signed'({2'b01, resid_half_recip});
  assign step         = step_product[RESIDUAL_BITS-RESIDUAL_DROP+8 : 16-RESIDUAL_DROP];
  assign estimate     = {2'b01, resid_root, 4'b0000} + 17'(step);

  logic [16:0] newton_estimate;
  logic [3:0]  newton_pairs;
  logic [15:0] newton_low;
  logic        newton_overflow;

  always_ff @(posedge clk) begin
    newton_estimate <= estimate;
    newton_pairs    <= resid_pairs;
    newton_low      <= resid_low;
    newton_overflow <= resid_overflow;
  end

  // Denormalize
  logic [16:0] shifted;
  logic [12:0] candidate;
  logic [25:0] candidate_square;

  assign shifted          = newton_estimate >> (newton_pairs + 4'd4);
  assign candidate        = shifted[12:0];
  assign candidate_square = candidate * candidate;

  // Bit 1 of a square is always zero and bit 0 is the candidate's bit 0, so
  // only bits 15:2 of the square are held
  logic [12:0] cand_value;
  logic [13:0] cand_square;
  logic [15:0] cand_low;
  logic        cand_overflow;

  always_ff @(posedge clk) begin
    cand_value    <= candidate;
    cand_square   <= candidate_square[15:2];
    cand_low      <= newton_low;
    cand_overflow <= newton_overflow;
  end

  // Correction by one either way. Both differences are known to lie within
  // +-2^15, so 16 bits of the radicand are enough.
  logic [15:0] square;
  logic [15:0] below;
  logic [15:0] above;
  logic [12:0] corrected;

  assign square = {cand_square, 1'b0, cand_value[0]};
  assign below  = cand_low - square;
  assign above  = cand_low - square - {2'b00, cand_value, 1'b1};

  always_comb begin
    if (below[15])
      corrected = cand_value - 13'd1;
    else if (!above[15])
      corrected = cand_value + 13'd1;
    else
      corrected = cand_value;
  end

  logic [11:0] fix_value;
  logic        fix_overflow;

  always_ff @(posedge clk) begin
    fix_value    <= corrected[11:0];
    fix_overflow <= cand_overflow;
  end

  // Saturate
  always_ff @(posedge clk) begin
    root <= fix_overflow ? 12'hFFF : fix_value;
  end

endmodule
