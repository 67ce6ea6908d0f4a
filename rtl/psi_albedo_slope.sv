// Albedo and slopes from the normal, nine stages for every table size. The
// albedo is the truncated root of nx^2 + ny^2 + nz^2, the slopes are -256 nx / nz
// and -256 ny / nz truncated toward zero. Both the root and the reciprocal of
// nz start from seed tables of SEED_ENTRIES entries and end in an exact
// correction. One clock gate holds every stage while the pipeline stalls.
module psi_albedo_slope #(
  parameter int unsigned SEED_ENTRIES = 256
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               stall,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_bank,
  input  logic               in_first_row,
  input  logic signed [15:0] in_nx,
  input  logic signed [15:0] in_ny,
  input  logic signed [15:0] in_nz,

  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic               out_bank,
  output logic               out_first_row,
  output logic [11:0]        out_albedo,
  output logic signed [15:0] out_p,
  output logic signed [15:0] out_q
);

  localparam int unsigned STAGES = 9;

  logic stage_clk;

  psi_clock_gate u_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Sideband
  logic [STAGES-1:0][4:0] sideband;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      sideband <= '0;
    end else begin
      sideband[0] <= {in_valid, in_first, in_last, in_bank, in_first_row};
      for (int stage = 1; stage < STAGES; stage++)
        sideband[stage] <= sideband[stage-1];
    end
  end

  assign {out_valid, out_first, out_last, out_bank, out_first_row} = sideband[STAGES-1];

  // Squares
  logic signed [31:0] product_x;
  logic signed [31:0] product_y;
  logic signed [31:0] product_z;

  assign product_x = in_nx * in_nx;
  assign product_y = in_ny * in_ny;
  assign product_z = in_nz * in_nz;

  // Bit 1 of a square is always zero and is not held
  logic [29:0] square_x;
  logic [29:0] square_y;
  logic [29:0] square_z;

  always_ff @(posedge stage_clk) begin
    square_x <= {product_x[30:2], product_x[0]};
    square_y <= {product_y[30:2], product_y[0]};
    square_z <= {product_z[30:2], product_z[0]};
  end

  // Sum, of which only 24 bits need a root
  logic [31:0] sum;

  assign sum = {square_x[29:1], 1'b0, square_x[0]} + {square_y[29:1], 1'b0, square_y[0]}
             + {square_z[29:1], 1'b0, square_z[0]};

  logic [23:0] sum_low;
  logic        sum_overflow;

  always_ff @(posedge stage_clk) begin
    sum_low      <= sum[23:0];
    sum_overflow <= sum[31:24] != '0;
  end

  psi_sqrt #(
    .SEED_ENTRIES (SEED_ENTRIES)
  ) u_root (
    .clk      (stage_clk),
    .radicand (sum_low),
    .overflow (sum_overflow),
    .root     (out_albedo)
  );

  // Reciprocal of nz
  logic [15:0] recip;
  logic [14:0] recip_normalized;
  logic [3:0]  recip_shift;
  logic        recip_positive;

  psi_recip #(
    .SEED_ENTRIES (SEED_ENTRIES)
  ) u_recip (
    .clk        (stage_clk),
    .divisor    (in_nz),
    .recip      (recip),
    .normalized (recip_normalized),
    .shift      (recip_shift),
    .positive   (recip_positive)
  );

  // Numerator magnitudes, formed at 17 bits so that -32768 gives 32768, and
  // held alongside the reciprocal
  logic [1:0][16:0] negated;
  logic [1:0][15:0] magnitude;

  assign negated[0]   = -{in_nx[15], in_nx};
  assign negated[1]   = -{in_ny[15], in_ny};
  assign magnitude[0] = in_nx[15] ? negated[0][15:0] : in_nx;
  assign magnitude[1] = in_ny[15] ? negated[1][15:0] : in_ny;

  logic [3:0][1:0][15:0] held_magnitude;
  logic [3:0][1:0]       held_negative;

  always_ff @(posedge stage_clk) begin
    held_magnitude[0] <= magnitude;
    held_negative[0]  <= {in_ny[15], in_nx[15]};
    for (int stage = 1; stage < 4; stage++) begin
      held_magnitude[stage] <= held_magnitude[stage-1];
      held_negative[stage]  <= held_negative[stage-1];
    end
  end

  // Quotients, corrected, signed and saturated
  logic [1:0][15:0] slope;

  psi_albedo_quotient u_quotient (
    .clk        (stage_clk),
    .magnitude  (held_magnitude[3]),
    .negative   (held_negative[3]),
    .recip      (recip),
    .normalized (recip_normalized),
    .shift      (recip_shift),
    .positive   (recip_positive),
    .slope      (slope)
  );

  assign out_p = slope[0];
  assign out_q = slope[1];

endmodule
