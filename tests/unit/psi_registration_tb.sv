// Unit testbench for psi_registration
`timescale 1ns/10ps

module psi_registration_tb;

  localparam int LINES      = 20000;
  localparam int FRAC_LIMIT = 8;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             stall = 1'b0;
  logic             line_start = 1'b0;
  logic [23:0]      line_stamp = '0;
  logic             row_queued = 1'b0;
  logic             frac_valid;
  logic [7:0]       frac_b;
  logic [7:0]       frac_c;
  logic             in_valid = 1'b0;
  logic             in_first = 1'b0;
  logic             in_last = 1'b0;
  logic             in_bank = 1'b0;
  logic             in_first_row = 1'b0;
  logic [1:0]       in_strobe_a = '0;
  logic [7:0]       in_frac_b = '0;
  logic [7:0]       in_frac_c = '0;
  logic [4:0][11:0] in_pix = '0;
  logic             out_valid;
  logic             out_first;
  logic             out_last;
  logic             out_bank;
  logic             out_first_row;
  logic [11:0]      out_v0;
  logic [11:0]      out_v1;
  logic [11:0]      out_v2;

  always #4.35 clk = !clk;

  psi_registration dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .stall         (stall),
    .line_start    (line_start),
    .line_stamp    (line_stamp),
    .row_queued    (row_queued),
    .frac_valid    (frac_valid),
    .frac_b        (frac_b),
    .frac_c        (frac_c),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_bank       (in_bank),
    .in_first_row  (in_first_row),
    .in_strobe_a   (in_strobe_a),
    .in_frac_b     (in_frac_b),
    .in_frac_c     (in_frac_c),
    .in_pix        (in_pix),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_bank      (out_bank),
    .out_first_row (out_first_row),
    .out_v0        (out_v0),
    .out_v1        (out_v1),
    .out_v2        (out_v2)
  );

  int unsigned errors;
  int unsigned cycle;
  logic        done;

  always @(posedge clk) begin
    cycle++;
  end

  // Reference fraction and interpolation
  function automatic int frac(input logic [23:0] numerator_raw, input logic [23:0] denominator_raw);
    logic signed [23:0] numerator_signed;
    logic signed [23:0] denominator_signed;
    longint             numerator;
    longint             denominator;
    longint             quotient;
    numerator_signed   = numerator_raw;
    denominator_signed = denominator_raw;
    numerator          = longint'(numerator_signed);
    denominator        = longint'(denominator_signed);
    if (denominator <= 0 || numerator <= 0) begin
      return 0;
    end
    quotient = (256 * numerator) / denominator;
    return (quotient > 255) ? 255 : int'(quotient);
  endfunction

  function automatic logic [11:0] interp(input int old_value, input int new_value, input int weight);
    return 12'((old_value * (256 - weight) + new_value * weight + 128) >> 8);
  endfunction

  // Stamps
  logic [23:0] stamps [$];
  int          expected_b [$];
  int          expected_c [$];
  int          issued [$];
  int unsigned rows;
  int unsigned saturated;
  int unsigned zeros;
  int unsigned worst_latency;

  function automatic logic [23:0] next_stamp(input logic [23:0] previous);
    case ($urandom_range(9))
      0: return previous;
      1: return previous - 24'($urandom_range(1000, 1));
      2: return 24'(24'hFFFFFF - $urandom_range(40));
      3: return 24'($urandom);
      4: return previous + 24'($urandom_range(24'h7FFFFF, 1));
      5: return previous + 24'($urandom_range(3, 1));
      default: return previous + 24'($urandom_range(400, 1));
    endcase
  endfunction

  task automatic start_line(input logic [23:0] stamp, input logic queue);
    int count;
    count = stamps.size();
    @(negedge clk);
    line_start = 1'b1;
    line_stamp = stamp;
    row_queued = queue && count >= 4;
    if (row_queued) begin
      expected_b.push_back(frac(stamps[count - 2] - stamps[count - 4], stamps[count - 1] - stamps[count - 4]));
      expected_c.push_back(frac(stamps[count - 2] - stamps[count - 3], stamp - stamps[count - 3]));
      issued.push_back(cycle);
      rows++;
    end
    stamps.push_back(stamp);
    if (stamps.size() > 4) begin
      void'(stamps.pop_front());
    end
    @(negedge clk);
    line_start = 1'b0;
    row_queued = 1'b0;
    line_stamp = 24'($urandom);
  endtask

  always @(posedge clk) begin
    if (rst_n && frac_valid) begin
      int latency;
      if (issued.size() == 0) begin
        $error("frac_valid without a queued row");
        errors++;
      end else begin
        latency = cycle - issued.pop_front();
        if (latency > FRAC_LIMIT) begin
          $error("fractions after %0d cycles", latency);
          errors++;
        end
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (frac_b !== 8'(expected_b[0]) || frac_c !== 8'(expected_c[0])) begin
          $error("row %0d: fb %0d fc %0d, expected %0d %0d", rows, frac_b, frac_c, expected_b[0], expected_c[0]);
          errors++;
        end
        saturated += int'(expected_b[0] == 255) + int'(expected_c[0] == 255);
        zeros     += int'(expected_b[0] == 0) + int'(expected_c[0] == 0);
        void'(expected_b.pop_front());
        void'(expected_c.pop_front());
      end
    end
  end

  // Pipeline reference, two stages held by stall
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic        bank;
    logic        first_row;
    logic [11:0] v0;
    logic [11:0] v1;
    logic [11:0] v2;
  } slot_t;

  slot_t       model_first;
  slot_t       model_out;
  logic [1:0]  model_strobe_a;
  logic [7:0]  model_frac_b;
  logic [7:0]  model_frac_c;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_first <= '0;
      model_out   <= '0;
    end else if (!stall) begin
      slot_t       next;
      logic [1:0]  strobe_a;
      int          weight_b;
      int          weight_c;
      logic [11:0] value [3];

      strobe_a = in_first ? in_strobe_a : model_strobe_a;
      weight_b = in_first ? int'(in_frac_b) : int'(model_frac_b);
      weight_c = in_first ? int'(in_frac_c) : int'(model_frac_c);
      if (in_valid && in_first) begin
        model_strobe_a <= in_strobe_a;
        model_frac_b   <= in_frac_b;
        model_frac_c   <= in_frac_c;
      end

      value[strobe_a]            = in_pix[2];
      value[(strobe_a + 1) % 3]  = interp(int'(in_pix[0]), int'(in_pix[3]), weight_b);
      value[(strobe_a + 2) % 3]  = interp(int'(in_pix[1]), int'(in_pix[4]), weight_c);

      next.valid     = in_valid;
      next.first     = in_first;
      next.last      = in_last;
      next.bank      = in_bank;
      next.first_row = in_first_row;
      next.v0        = value[0];
      next.v1        = value[1];
      next.v2        = value[2];

      model_first <= next;
      model_out   <= model_first;
    end
  end

  int unsigned slots;
  int unsigned stall_cycles;

  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid !== model_out.valid) begin
        $error("out_valid %0b, expected %0b", out_valid, model_out.valid);
        errors++;
      end else if (out_valid) begin
        if ({out_first, out_last, out_bank, out_first_row, out_v0, out_v1, out_v2} !==
            {model_out.first, model_out.last, model_out.bank, model_out.first_row, model_out.v0, model_out.v1, model_out.v2}) begin
          $error("slot %0d: got %b %b %b %b %0d %0d %0d, expected %b %b %b %b %0d %0d %0d", slots,
                 out_first, out_last, out_bank, out_first_row, out_v0, out_v1, out_v2,
                 model_out.first, model_out.last, model_out.bank, model_out.first_row,
                 model_out.v0, model_out.v1, model_out.v2);
          errors++;
        end
      end
    end
  end

  // Slot stimulus
  int row_left;
  int stall_percent;

  always @(negedge clk) begin
    if (rst_n && !done) begin
      if (!stall) begin
        if (out_valid) begin
          slots++;
        end
        in_valid     = ($urandom_range(4) != 0);
        in_first     = 1'b0;
        in_last      = 1'b0;
        in_bank      = 1'($urandom_range(1));
        in_first_row = 1'($urandom_range(1));
        in_strobe_a  = 2'($urandom_range(2));
        in_frac_b    = 8'($urandom);
        in_frac_c    = 8'($urandom);
        for (int lane = 0; lane < 5; lane++) begin
          case ($urandom_range(3))
            0: in_pix[lane] = 12'd0;
            1: in_pix[lane] = 12'hFFF;
            default: in_pix[lane] = 12'($urandom);
          endcase
        end
        if (in_valid) begin
          if (row_left == 0) begin
            in_first = 1'b1;
            row_left = $urandom_range(24, 4);
            if ($urandom_range(9) == 0) begin
              in_frac_b = ($urandom_range(1) != 0) ? 8'd255 : 8'd0;
            end
          end
          row_left--;
          in_last = (row_left == 0);
        end
      end
      stall = ($urandom_range(99) < stall_percent);
      stall_cycles += stall ? 1 : 0;
    end else begin
      stall = 1'b0;
      in_valid = 1'b0;
    end
  end

  // Directed and random lines
  logic [23:0] stamp;

  initial begin
    errors        = 0;
    cycle         = 0;
    done          = 1'b0;
    rows          = 0;
    saturated     = 0;
    zeros         = 0;
    worst_latency = 0;
    slots         = 0;
    stall_cycles  = 0;
    row_left      = 0;
    stall_percent = 0;

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Train backing up, then a wrap
    start_line(24'd1000, 1'b0);
    start_line(24'd990, 1'b0);
    start_line(24'd980, 1'b0);
    start_line(24'd970, 1'b0);
    start_line(24'd960, 1'b1);
    repeat (16) @(negedge clk);
    start_line(24'd16777190, 1'b1);
    repeat (16) @(negedge clk);
    start_line(24'd16777200, 1'b1);
    repeat (16) @(negedge clk);
    start_line(24'd16777210, 1'b1);
    repeat (16) @(negedge clk);
    start_line(24'd6, 1'b1);
    repeat (16) @(negedge clk);
    start_line(24'd18, 1'b1);
    repeat (16) @(negedge clk);

    // Random stamps with random stalls on the slots
    stamp = 24'd6;
    for (int line = 0; line < LINES; line++) begin
      if (line % 2000 == 0) begin
        stall_percent = $urandom_range(60);
      end
      stamp = next_stamp(stamp);
      start_line(stamp, $urandom_range(7) != 0);
      repeat ($urandom_range(30, 14)) @(negedge clk);
    end

    done = 1'b1;
    repeat (20) @(negedge clk);

    if (issued.size() != 0) begin
      $error("%0d rows without fractions", issued.size());
      errors++;
    end

    $display("psi_registration: %0d rows (%0d fractions clamped to 255, %0d zero), latency at most %0d, %0d slots, %0d stall cycles, %0d errors",
             rows, saturated, zeros, worst_latency, slots, stall_cycles, errors);
    if (errors != 0) begin
      $fatal(1, "psi_registration: FAIL");
    end
    $display("psi_registration: PASS");
    $finish;
  end

endmodule
