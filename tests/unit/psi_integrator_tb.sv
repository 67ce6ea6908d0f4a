// Unit testbench for psi_integrator
`timescale 1ns/10ps

module psi_integrator_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               stall = 1'b0;
  logic [1:0][7:0]    bank_leak = '0;
  logic               in_valid = 1'b0;
  logic               in_first = 1'b0;
  logic               in_last = 1'b0;
  logic               in_bank = 1'b0;
  logic               in_first_row = 1'b0;
  logic [11:0]        in_albedo = '0;
  logic signed [15:0] in_p = '0;
  logic signed [15:0] in_q = '0;
  logic               out_valid;
  logic signed [15:0] out_height;
  logic [11:0]        out_albedo;
  logic               out_last;

  always #4.35 clk = !clk;

  psi_integrator dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .stall        (stall),
    .bank_leak    (bank_leak),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_bank      (in_bank),
    .in_first_row (in_first_row),
    .in_albedo    (in_albedo),
    .in_p         (in_p),
    .in_q         (in_q),
    .out_valid    (out_valid),
    .out_height   (out_height),
    .out_albedo   (out_albedo),
    .out_last     (out_last)
  );

  // Reference
  function automatic logic signed [15:0] height_of(input int leak, input int left, input int up, input int p, input int q);
    longint total;
    total = longint'(leak) * (left + up) + 256 * longint'(p + q) + 256;
    total = total >>> 9;
    if (total > 32767) begin
      return 16'sd32767;
    end
    if (total < -32768) begin
      return -16'sd32768;
    end
    return 16'(total);
  endfunction

  typedef struct {
    logic signed [15:0] height;
    logic [11:0]        albedo;
    logic               last;
    int                 entry;
  } result_t;

  result_t expected [$];
  int      previous_row [2048];
  int      current_row [2048];
  int      row_leak;
  int      column;
  int      left;
  int      advances;
  int      errors;
  int      checked;
  int      rows_checked;
  int      saturated;

  // Model on the slots that enter, checks on the results that leave
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      result_t want;
      if (expected.size() == 0) begin
        $error("result without a slot");
        errors++;
      end else begin
        want = expected.pop_front();
        if (out_height !== want.height || out_albedo !== want.albedo || out_last !== want.last ||
            advances != want.entry + 3) begin
          $error("result %0d: got %0d %0d %b, expected %0d %0d %b, latency %0d", checked, out_height, out_albedo,
                 out_last, want.height, want.albedo, want.last, advances - want.entry);
          errors++;
        end
        saturated += (want.height == 16'sd32767 || want.height == -16'sd32768) ? 1 : 0;
        rows_checked += want.last ? 1 : 0;
        checked++;
      end
    end

    if (rst_n && !stall && in_valid) begin
      result_t next;
      int      up;
      if (in_first) begin
        row_leak = int'(bank_leak[in_bank]);
        column   = 0;
        left     = 0;
      end
      up             = in_first_row ? 0 : previous_row[column];
      next.height    = height_of(row_leak, left, up, int'(in_p), int'(in_q));
      next.albedo    = in_albedo;
      next.last      = in_last;
      next.entry     = advances;
      left           = int'(next.height);
      current_row[column] = left;
      column++;
      if (in_last) begin
        previous_row = current_row;
      end
      expected.push_back(next);
    end

    if (rst_n && !stall) begin
      advances++;
    end
  end

  // Stimulus
  int stall_percent;
  int bubble_percent;
  int slope_mode;

  function automatic logic signed [15:0] slope();
    case (slope_mode)
      0:       return 16'(int'($urandom_range(4000)) - 2000);
      1:       return 16'($urandom);
      2:       return ($urandom_range(1) == 0) ? 16'sd32767 : -16'sd32768;
      default: return ($urandom_range(3) == 0) ? 16'($urandom) : 16'(int'($urandom_range(400)) - 200);
    endcase
  endfunction

  function automatic logic [7:0] leak();
    case ($urandom_range(4))
      0:       return 8'd0;
      1:       return 8'd1;
      2:       return 8'd128;
      3:       return 8'd255;
      default: return 8'($urandom);
    endcase
  endfunction

  // Present the slot until an edge takes it
  task automatic hold_slot();
    do begin
      stall = $urandom_range(99) < stall_percent;
      @(negedge clk);
    end while (stall);
  endtask

  task automatic drive_row(input int length, input logic first_row);
    logic bank;

    bank = 1'($urandom);
    bank_leak[bank] = leak();

    for (int pixel = 0; pixel < length; pixel++) begin
      while ($urandom_range(99) < bubble_percent) begin
        in_valid  = 1'b0;
        in_first  = 1'($urandom);
        in_last   = 1'($urandom);
        in_albedo = 12'($urandom);
        in_p      = 16'($urandom);
        in_q      = 16'($urandom);
        hold_slot();
      end

      in_valid     = 1'b1;
      in_first     = pixel == 0;
      in_last      = pixel == length - 1;
      in_bank      = bank;
      in_first_row = first_row;
      in_albedo    = 12'($urandom);
      in_p         = slope();
      in_q         = slope();
      hold_slot();

      // The row took its leak at the first slot
      if (pixel == 0) begin
        bank_leak = 16'($urandom);
      end
    end
  endtask

  // A fill: a first row, then rows that integrate on the one before
  task automatic drive_fill(input int length, input int rows);
    for (int row = 0; row < rows; row++) begin
      slope_mode = $urandom_range(3);
      drive_row(length, row == 0);
    end
  endtask

  initial begin
    advances       = 0;
    errors         = 0;
    checked        = 0;
    rows_checked   = 0;
    saturated      = 0;
    stall_percent  = 0;
    bubble_percent = 0;
    slope_mode     = 0;

    // Assert the reset with an edge, as the registers reset asynchronously
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Back to back at full rate, the tightest case for the prefetch
    drive_fill(16, 6);
    drive_fill(32, 4);
    drive_fill(16, 3);

    // Stall pulses and bubbles
    for (int round = 0; round < 600; round++) begin
      stall_percent  = $urandom_range(4) * 10;
      bubble_percent = $urandom_range(4) * 10;
      drive_fill(($urandom_range(1) == 0) ? 16 : 32, $urandom_range(6, 1));
    end

    // Longest row
    stall_percent  = 0;
    bubble_percent = 0;
    drive_fill(2048, 3);

    in_valid = 1'b0;
    repeat (10) @(negedge clk);

    if (expected.size() != 0) begin
      $error("%0d slots never came out", expected.size());
      errors++;
    end

    $display("psi_integrator_tb: %0d results in %0d rows checked, %0d saturated, %0d errors",
             checked, rows_checked, saturated, errors);
    if (errors != 0) begin
      $fatal(1, "psi_integrator_tb: FAIL");
    end
    $display("psi_integrator_tb: PASS");
    $finish;
  end

endmodule
