// Registration: stamp fractions and interpolation of the strobes b and c.
// We keep the stamps of the last four lines and, when a row is queued with
// line k, divide the stamp differences for row k-2 in two dividers that
// finish in four cycles. The interpolators are two stages. The first forms
// (new - old) * f and the second rounds, adds the old pixel and orders the
// three values by strobe ID, with the row's fractions and strobe taken at
// its first slot.
module psi_registration (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  stall,

  input  logic                  line_start,
  input  logic [23:0]           line_stamp,
  input  logic                  row_queued,
  output logic                  frac_valid,
  output logic [7:0]            frac_b,
  output logic [7:0]            frac_c,

  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic                  in_bank,
  input  logic                  in_first_row,
  input  logic [1:0]            in_strobe_a,
  input  logic [7:0]            in_frac_b,
  input  logic [7:0]            in_frac_c,
  input  logic [4:0][11:0]      in_pix,

  output logic                  out_valid,
  output logic                  out_first,
  output logic                  out_last,
  output logic                  out_bank,
  output logic                  out_first_row,
  output logic [11:0]           out_v0,
  output logic [11:0]           out_v1,
  output logic [11:0]           out_v2
);

  // Stamp history, newest first
  logic [3:0][23:0] history;
  logic             history_clk;

  psi_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (line_start),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= {history[2:0], line_stamp};
  end

  // Stamp differences
  // The history still holds t(k-1) to t(k-4) in the cycle of row_queued,
  // because the shift for line k happens at the same edge.
  logic [23:0] numerator_b;
  logic [23:0] denominator_b;
  logic [23:0] excess_b;
  logic [23:0] numerator_c;
  logic [23:0] denominator_c;
  logic [23:0] excess_c;

  assign numerator_b   = history[1] - history[3];
  assign denominator_b = history[0] - history[3];
  assign excess_b      = history[1] - history[0];
  assign numerator_c   = history[1] - history[2];
  assign denominator_c = line_stamp - history[2];
  assign excess_c      = history[1] - line_stamp;

  // Divide sequence
  logic [4:0] progress;
  logic       busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      progress <= 5'd0;
    end else begin
      progress <= {progress[3:0], row_queued};
    end
  end

  assign busy       = |progress[3:0];
  assign frac_valid = progress[4];

  // Dividers
  // The excess is n - m, which the 24-bit difference gives exactly whenever
  // n and m are both positive, so its sign alone decides the 255 clamp.
  psi_registration_divider u_divider_b (
    .clk                 (clk),
    .scan_en             (scan_en),
    .load                (row_queued),
    .busy                (busy),
    .numerator           (numerator_b),
    .denominator         (denominator_b),
    .numerator_not_below (!excess_b[23]),
    .quotient            (frac_b)
  );

  psi_registration_divider u_divider_c (
    .clk                 (clk),
    .scan_en             (scan_en),
    .load                (row_queued),
    .busy                (busy),
    .numerator           (numerator_c),
    .denominator         (denominator_c),
    .numerator_not_below (!excess_c[23]),
    .quotient            (frac_c)
  );

  // Row values
  logic       take_row;
  logic       row_clk;
  logic [1:0] row_strobe_a;
  logic [7:0] row_frac_b;
  logic [7:0] row_frac_c;

  assign take_row = !stall && in_valid && in_first;

  psi_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (take_row),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_strobe_a <= in_strobe_a;
    row_frac_b   <= in_frac_b;
    row_frac_c   <= in_frac_c;
  end

  logic [1:0] strobe_a;
  logic [7:0] weight_b;
  logic [7:0] weight_c;

  assign strobe_a = in_first ? in_strobe_a : row_strobe_a;
  assign weight_b = in_first ? in_frac_b : row_frac_b;
  assign weight_c = in_first ? in_frac_c : row_frac_c;

  // Slot flags, both stages
  logic advance_clk;
  logic stage_valid;
  logic stage_first;
  logic stage_last;
  logic stage_bank;
  logic stage_first_row;

  psi_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid     <= 1'b0;
      stage_first     <= 1'b0;
      stage_last      <= 1'b0;
      stage_bank      <= 1'b0;
      stage_first_row <= 1'b0;
      out_valid       <= 1'b0;
      out_first       <= 1'b0;
      out_last        <= 1'b0;
      out_bank        <= 1'b0;
      out_first_row   <= 1'b0;
    end else begin
      stage_valid     <= in_valid;
      stage_first     <= in_first;
      stage_last      <= in_last;
      stage_bank      <= in_bank;
      stage_first_row <= in_first_row;
      out_valid       <= stage_valid;
      out_first       <= stage_first;
      out_last        <= stage_last;
      out_bank        <= stage_bank;
      out_first_row   <= stage_first_row;
    end
  end

  // Products
  logic signed [12:0] step_b;
  logic signed [12:0] step_c;
  logic signed [8:0]  signed_weight_b;
  logic signed [8:0]  signed_weight_c;

  assign step_b          = {1'b0, in_pix[3]} - {1'b0, in_pix[0]};
  assign step_c          = {1'b0, in_pix[4]} - {1'b0, in_pix[1]};
  assign signed_weight_b = {1'b0, weight_b};
  assign signed_weight_c = {1'b0, weight_c};

  // Stage one
  logic               stage_data_clk;
  logic [1:0]         stage_strobe_a;
  logic [11:0]        stage_a;
  logic [11:0]        stage_old_b;
  logic [11:0]        stage_old_c;
  logic signed [20:0] stage_product_b;
  logic signed [20:0] stage_product_c;

  psi_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!stall && in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_data_clk)
  );

  always_ff @(posedge stage_data_clk) begin
    stage_strobe_a  <= strobe_a;
    stage_a         <= in_pix[2];
    stage_old_b     <= in_pix[0];
    stage_old_c     <= in_pix[1];
    stage_product_b <= step_b * signed_weight_b;
    stage_product_c <= step_c * signed_weight_c;
  end

  // Rounding and sum
  // The rounded offset is signed and the interpolated value always lies in
  // 0 to 4095, so a 12-bit add that wraps gives it exactly.
  logic signed [20:0] rounded_b;
  logic signed [20:0] rounded_c;
  logic [11:0]        value_b;
  logic [11:0]        value_c;

  assign rounded_b = stage_product_b + 21'sd128;
  assign rounded_c = stage_product_c + 21'sd128;
  assign value_b   = stage_old_b + rounded_b[19:8];
  assign value_c   = stage_old_c + rounded_c[19:8];

  // Order by strobe ID
  logic [11:0] value_0;
  logic [11:0] value_1;
  logic [11:0] value_2;

  always_comb begin
    case (stage_strobe_a)
      2'd1: begin
        value_0 = value_c;
        value_1 = stage_a;
        value_2 = value_b;
      end
      2'd2: begin
        value_0 = value_b;
        value_1 = value_c;
        value_2 = stage_a;
      end
      default: begin
        value_0 = stage_a;
        value_1 = value_b;
        value_2 = value_c;
      end
    endcase
  end

  // Stage two
  logic out_data_clk;

  psi_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (!stall && stage_valid),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge out_data_clk) begin
    out_v0 <= value_0;
    out_v1 <= value_1;
    out_v2 <= value_2;
  end

endmodule
