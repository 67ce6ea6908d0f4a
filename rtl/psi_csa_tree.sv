// Carry-save tree: 3:2 rows until two operands are left.
// Each level compresses the operands in groups of three from the low index,
// passes the remainder on and instantiates the tree for the rest, so n
// operands take the Wallace depth (6 take 3 levels, 9 take 4, 25 take 7).
// All sums are modulo 2^WIDTH.
module psi_csa_tree #(
  parameter int unsigned OPERANDS = 3,
  parameter int unsigned WIDTH    = 8
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  if (OPERANDS == 1) begin : g_single
    assign sum   = operand[0];
    assign carry = '0;
  end else if (OPERANDS == 2) begin : g_pair
    assign sum   = operand[0];
    assign carry = operand[1];
  end else begin : g_level
    localparam int unsigned GROUPS = OPERANDS / 3;
    localparam int unsigned NEXT   = OPERANDS - GROUPS;

    logic [NEXT-1:0][WIDTH-1:0] reduced;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      psi_csa #(
        .WIDTH (WIDTH)
      ) u_csa (
        .a     (operand[3*group]),
        .b     (operand[3*group+1]),
        .c     (operand[3*group+2]),
        .sum   (reduced[2*group]),
        .carry (reduced[2*group+1])
      );
    end

    for (genvar index = 3 * GROUPS; index < OPERANDS; index++) begin : g_pass
      assign reduced[index-GROUPS] = operand[index];
    end

    psi_csa_tree #(
      .OPERANDS (NEXT),
      .WIDTH    (WIDTH)
    ) u_rest (
      .operand (reduced),
      .sum     (sum),
      .carry   (carry)
    );
  end

endmodule
