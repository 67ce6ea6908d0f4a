// Exhaustive check of psi_sqrt: every radicand below 2^24 against the exact
// truncated root, and the overflow flag against 4,095
module psi_sqrt_exhaustive_tb #(
  parameter int unsigned SEED_ENTRIES = 1024
);

  localparam int unsigned DEPTH = 7;

  logic        clk = 1'b0;
  logic [24:0] count = '0;
  logic [23:0] radicand;
  logic        overflow;
  logic [11:0] root;

  assign radicand = count[23:0];
  assign overflow = count[24];

  psi_sqrt #(
    .SEED_ENTRIES (SEED_ENTRIES)
  ) dut (
    .clk      (clk),
    .radicand (radicand),
    .overflow (overflow),
    .root     (root)
  );

  always #1 clk = ~clk;

  // Exact root of a radicand, bit by bit
  function automatic logic [11:0] exact_root(logic [23:0] value);
    logic [11:0] estimate;
    logic [11:0] trial;
    estimate = '0;
    for (int bit_index = 11; bit_index >= 0; bit_index--) begin
      trial = estimate | (12'd1 << bit_index);
      if (32'(trial) * 32'(trial) <= 32'(value))
        estimate = trial;
    end
    return estimate;
  endfunction

  // Expected roots, delayed as the pipeline delays them
  logic [11:0] expected [0:DEPTH];
  longint      checked = 0;
  longint      wrong = 0;
  logic [23:0] first_wrong;

  always @(posedge clk) begin
    expected[0] <= overflow ? 12'd4095 : exact_root(radicand);
    for (int stage = 1; stage <= DEPTH; stage++)
      expected[stage] <= expected[stage - 1];
    count <= count + 1;

    if (count > DEPTH + 1) begin
      checked <= checked + 1;
      if (root != expected[DEPTH - 1]) begin
        if (wrong == 0)
          first_wrong <= radicand;
        wrong <= wrong + 1;
      end
    end

    // The overflow half is sampled sparsely: 4096 values are enough to see 4,095
    if (count == (25'd1 << 24) + 25'd4096 + DEPTH) begin
      if (wrong == 0)
        $display("SQRT PASS %0d roots at %0d seed entries", checked, SEED_ENTRIES);
      else
        $display("SQRT FAIL %0d of %0d roots wrong at %0d seed entries, first near radicand %0d", wrong, checked, SEED_ENTRIES, first_wrong);
      $finish;
    end
  end

endmodule
