// Normal solve: n = M v, each component rounded, shifted by 12 and saturated.
// When a row's first slot enters, we Booth recode the nine coefficients of its
// bank into select registers, so every multiplier only picks 0, +-v or +-2v
// per digit. The second stage reduces the 24 partial products of a component
// and a per-row bias (rounding and Booth corrections) in a carry-save tree,
// and the third adds, shifts and saturates.
module psi_normal (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  stall,

  input  logic [1:0][8:0][15:0] bank_coef,

  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic                  in_bank,
  input  logic                  in_first_row,
  input  logic [11:0]           in_v0,
  input  logic [11:0]           in_v1,
  input  logic [11:0]           in_v2,

  output logic                  out_valid,
  output logic                  out_first,
  output logic                  out_last,
  output logic                  out_bank,
  output logic                  out_first_row,
  output logic signed [15:0]    out_nx,
  output logic signed [15:0]    out_ny,
  output logic signed [15:0]    out_nz
);

  localparam int unsigned DIGITS = 8;
  localparam int unsigned WIDTH  = 30;

  // Bias constant
  // The partial products carry an inverted sign bit, which adds 2^(13+2i)
  // for every digit, 2^13 (4^8 - 1) / 3 for each multiplier. We take that back
  // here for all three, together with the rounding 2^11.
  localparam logic [WIDTH-1:0] BIAS_BASE = 2048 - (2 ** 13) * (4 ** DIGITS - 1);

  // The negative digits add at most 3 x 5555h to the low bits 2800h, so only
  // the low 17 bits of the bias change with the coefficients and need
  // registers.
  localparam int unsigned BIAS_LOW = 17;

  // Negative digits at weight 4^i
  function automatic logic [BIAS_LOW-1:0] spread(input logic [DIGITS-1:0] negative);
    logic [BIAS_LOW-1:0] bits;
    bits = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      bits[2*digit] = negative[digit];
    end
    spread = bits;
  endfunction

  logic [2:0][11:0] intensity_in;

  assign intensity_in = {in_v2, in_v1, in_v0};

  // Clock gates
  logic advance;
  logic row_start;
  logic stage_clk;
  logic row_clk;

  assign advance   = !stall;
  assign row_start = !stall && in_valid && in_first;

  psi_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  psi_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_start),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // Sideband
  logic [2:0] valid;
  logic [2:0] first;
  logic [2:0] last;
  logic [2:0] bank;
  logic [2:0] first_row;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid     <= '0;
      first     <= '0;
      last      <= '0;
      bank      <= '0;
      first_row <= '0;
    end else begin
      valid     <= {valid[1:0], in_valid};
      first     <= {first[1:0], in_first};
      last      <= {last[1:0], in_last};
      bank      <= {bank[1:0], in_bank};
      first_row <= {first_row[1:0], in_first_row};
    end
  end

  assign out_valid     = valid[2];
  assign out_first     = first[2];
  assign out_last      = last[2];
  assign out_bank      = bank[2];
  assign out_first_row = first_row[2];

  // Stage 1: recoding and intensity copies
  // Multiplier 3r + c forms M[r][c] v[c].
  logic [8:0][15:0]         coefficient;
  logic [8:0][DIGITS-1:0]   one_next;
  logic [8:0][DIGITS-1:0]   two_next;
  logic [8:0][DIGITS-1:0]   negative_next;
  logic [8:0][DIGITS-1:0]   one;
  logic [8:0][DIGITS-1:0]   two;
  logic [8:0][DIGITS-1:0]   negative;
  logic [2:0][BIAS_LOW-1:0] bias;
  logic [8:0][11:0]         intensity;

  assign coefficient = bank_coef[in_bank];

  for (genvar multiplier = 0; multiplier < 9; multiplier++) begin : g_recode
    psi_booth_recode #(
      .DIGITS (DIGITS)
    ) u_recode (
      .operand  (coefficient[multiplier]),
      .one      (one_next[multiplier]),
      .two      (two_next[multiplier]),
      .negative (negative_next[multiplier])
    );
  end

  // The bias also takes the +1 of every negative digit
  always_ff @(posedge row_clk) begin
    one      <= one_next;
    two      <= two_next;
    negative <= negative_next;
    for (int component = 0; component < 3; component++) begin
      bias[component] <= BIAS_BASE[BIAS_LOW-1:0] + spread(negative_next[3*component])
                         + spread(negative_next[3*component+1]) + spread(negative_next[3*component+2]);
    end
  end

  // One copy per multiplier to keep the fan-out of each bit local. The copies
  // are equal registers, which synthesis must be told to keep.
  always_ff @(posedge stage_clk) begin
    intensity <= {3{intensity_in}};
  end

  // Stage 2: partial products and carry-save tree
  logic [2:0][WIDTH-1:0] partial_sum;
  logic [2:0][WIDTH-1:0] partial_carry;

  for (genvar component = 0; component < 3; component++) begin : g_tree
    logic [3*DIGITS:0][WIDTH-1:0] operand;
    logic [WIDTH-1:0]             tree_sum;
    logic [WIDTH-1:0]             tree_carry;

    for (genvar strobe = 0; strobe < 3; strobe++) begin : g_multiplier
      psi_booth_pp #(
        .WIDTH     (13),
        .DIGITS    (DIGITS),
        .SUM_WIDTH (WIDTH)
      ) u_pp (
        .multiplicand ({1'b0, intensity[3*component+strobe]}),
        .one          (one[3*component+strobe]),
        .two          (two[3*component+strobe]),
        .negative     (negative[3*component+strobe]),
        .row          (operand[DIGITS*strobe +: DIGITS])
      );
    end

    assign operand[3*DIGITS] = {BIAS_BASE[WIDTH-1:BIAS_LOW], bias[component]};

    psi_csa_tree #(
      .OPERANDS (3 * DIGITS + 1),
      .WIDTH    (WIDTH)
    ) u_tree (
      .operand (operand),
      .sum     (tree_sum),
      .carry   (tree_carry)
    );

    always_ff @(posedge stage_clk) begin
      partial_sum[component]   <= tree_sum;
      partial_carry[component] <= tree_carry;
    end
  end

  // Stage 3: add, shift and saturate
  logic [2:0][15:0] normal;

  for (genvar component = 0; component < 3; component++) begin : g_result
    logic [WIDTH-1:0] total;
    logic             overflow;
    logic [15:0]      result;

    assign total    = partial_sum[component] + partial_carry[component];
    assign overflow = !(total[29:27] == 3'b000 || total[29:27] == 3'b111);
    assign result   = overflow ? {total[29], {15{!total[29]}}} : total[27:12];

    always_ff @(posedge stage_clk) begin
      normal[component] <= result;
    end
  end

  assign out_nx = normal[0];
  assign out_ny = normal[1];
  assign out_nz = normal[2];

endmodule
