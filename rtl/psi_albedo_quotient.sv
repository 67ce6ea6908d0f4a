// Slopes sat16(trunc(-256 n / d)) for two numerators sharing one divisor, in
// five stages. The reciprocal gives a quotient estimate that is never high and
// at most 3 low wherever the result does not saturate. We form the remainder
// of the estimate against the dividend, add one for each multiple of the
// divisor it still holds, then apply the sign and saturate.
module psi_albedo_quotient (
  input  logic             clk,
  input  logic [1:0][15:0] magnitude,
  input  logic [1:0]       negative,
  input  logic [15:0]      recip,
  input  logic [14:0]      normalized,
  input  logic [3:0]       shift,
  input  logic             positive,
  output logic [1:0][15:0] slope
);

  // The estimate of 256 n / nz is this product shifted down by 23 - shift, so
  // its low 9 bits are never used
  logic [1:0][32:0] product;

  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      product[lane] = magnitude[lane] * {1'b1, recip};
  end

  logic [1:0][23:0] prod_value;
  logic [1:0][8:0]  prod_low;
  logic [1:0]       prod_negative;
  logic [14:0]      prod_divisor;
  logic [3:0]       prod_shift;
  logic             prod_positive;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      prod_value[lane] <= product[lane][32:9];
      prod_low[lane]   <= magnitude[lane][8:0];
    end
    prod_negative <= negative;
    prod_divisor  <= normalized;
    prod_shift    <= shift;
    prod_positive <= positive;
  end

  // Quotient estimate. Anything from 2^16 up saturates, so only a flag is kept.
  logic [1:0][23:0] estimate;

  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      estimate[lane] = prod_value[lane] >> (4'd14 - prod_shift);
  end

  logic [1:0][15:0] est_value;
  logic [1:0]       est_large;
  logic [1:0][8:0]  est_low;
  logic [1:0]       est_negative;
  logic [14:0]      est_divisor;
  logic [3:0]       est_shift;
  logic             est_positive;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      est_value[lane] <= estimate[lane][15:0];
      est_large[lane] <= estimate[lane][23:16] != '0;
    end
    est_low      <= prod_low;
    est_negative <= prod_negative;
    est_divisor  <= prod_divisor;
    est_shift    <= prod_shift;
    est_positive <= prod_positive;
  end

  // Remainder scaled by 2^shift. Where the result does not saturate it lies
  // in [0, 4 normalized) and fits 17 bits, so only the low 17 bits of the
  // dividend and of the product are formed.
  logic [1:0][16:0] dividend;
  logic [1:0][30:0] multiple;
  logic [1:0][16:0] remainder;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      dividend[lane]  = {est_low[lane], 8'h00} << est_shift;
      multiple[lane]  = est_value[lane] * est_divisor;
      remainder[lane] = dividend[lane] - multiple[lane][16:0];
    end
  end

  logic [1:0][16:0] rem_value;
  logic [1:0][15:0] rem_estimate;
  logic [1:0]       rem_large;
  logic [1:0]       rem_negative;
  logic [14:0]      rem_divisor;
  logic             rem_positive;

  always_ff @(posedge clk) begin
    rem_value    <= remainder;
    rem_estimate <= est_value;
    rem_large    <= est_large;
    rem_negative <= est_negative;
    rem_divisor  <= est_divisor;
    rem_positive <= est_positive;
  end

  // Correction by 0 to 3
  logic [16:0]      once;
  logic [16:0]      twice;
  logic [16:0]      thrice;
  logic [1:0][1:0]  adjust;
  logic [1:0][16:0] corrected;

  assign once   = {2'b00, rem_divisor};
  assign twice  = {1'b0, rem_divisor, 1'b0};
  assign thrice = once + twice;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      adjust[lane]    = 2'(rem_value[lane] >= once) + 2'(rem_value[lane] >= twice)
                      + 2'(rem_value[lane] >= thrice);
      corrected[lane] = {1'b0, rem_estimate[lane]} + 17'(adjust[lane]);
    end
  end

  logic [1:0][16:0] fix_value;
  logic [1:0]       fix_large;
  logic [1:0]       fix_negative;
  logic             fix_positive;

  always_ff @(posedge clk) begin
    fix_value    <= corrected;
    fix_large    <= rem_large;
    fix_negative <= rem_negative;
    fix_positive <= rem_positive;
  end

  // Sign and saturation. A negative numerator gives a positive slope.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!fix_positive)
        slope[lane] <= 16'h0000;
      else if (fix_negative[lane])
        slope[lane] <= (fix_large[lane] || fix_value[lane] > 17'd32767) ? 16'h7FFF
                                                                        : fix_value[lane][15:0];
      else
        slope[lane] <= (fix_large[lane] || fix_value[lane] > 17'd32768) ? 16'h8000
                                                                        : 16'(-fix_value[lane]);
    end
  end

endmodule
