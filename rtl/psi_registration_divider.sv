// Stamp fraction divider, two quotient bits a cycle
module psi_registration_divider (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        busy,
  input  logic [23:0] numerator,
  input  logic [23:0] denominator,
  input  logic        numerator_not_below,
  output logic [7:0]  quotient
);

  logic [22:0] divisor;
  logic [22:0] remainder;
  logic        force_zero;
  logic        force_full;

  // One restoring step
  function automatic logic [23:0] divide_step(input logic [22:0] partial, input logic [22:0] by);
    logic [23:0] shifted;
    logic [23:0] reduced;
    shifted = {partial, 1'b0};
    reduced = shifted - {1'b0, by};
    if (shifted >= {1'b0, by}) begin
      divide_step = {reduced[22:0], 1'b1};
    end else begin
      divide_step = {shifted[22:0], 1'b0};
    end
  endfunction

  // Operands and saturation
  logic operand_clk;

  psi_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    divisor    <= denominator[22:0];
    force_zero <= denominator[23] || denominator == 24'd0 || numerator[23] || numerator == 24'd0;
    force_full <= numerator_not_below;
  end

  // Two steps a cycle
  logic [23:0] first_step;
  logic [23:0] second_step;
  logic [1:0]  digits;

  assign first_step  = divide_step(remainder, divisor);
  assign second_step = divide_step(first_step[23:1], divisor);

  always_comb begin
    if (force_zero) begin
      digits = 2'b00;
    end else if (force_full) begin
      digits = 2'b11;
    end else begin
      digits = {first_step[0], second_step[0]};
    end
  end

  logic step_clk;

  psi_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (load || busy),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (load) begin
      remainder <= numerator[22:0];
      quotient  <= 8'd0;
    end else begin
      remainder <= second_step[23:1];
      quotient  <= {quotient[5:0], digits};
    end
  end

endmodule
