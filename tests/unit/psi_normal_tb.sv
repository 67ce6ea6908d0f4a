// Unit testbench for psi_normal
`timescale 1ns/10ps

module psi_normal_tb;

  localparam int ROWS = 6000;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  stall = 1'b0;
  logic [1:0][8:0][15:0] bank_coef = '0;
  logic                  in_valid = 1'b0;
  logic                  in_first = 1'b0;
  logic                  in_last = 1'b0;
  logic                  in_bank = 1'b0;
  logic                  in_first_row = 1'b0;
  logic [11:0]           in_v0 = '0;
  logic [11:0]           in_v1 = '0;
  logic [11:0]           in_v2 = '0;
  logic                  out_valid;
  logic                  out_first;
  logic                  out_last;
  logic                  out_bank;
  logic                  out_first_row;
  logic signed [15:0]    out_nx;
  logic signed [15:0]    out_ny;
  logic signed [15:0]    out_nz;

  always #4.35 clk = !clk;

  psi_normal dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .stall         (stall),
    .bank_coef     (bank_coef),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_bank       (in_bank),
    .in_first_row  (in_first_row),
    .in_v0         (in_v0),
    .in_v1         (in_v1),
    .in_v2         (in_v2),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_bank      (out_bank),
    .out_first_row (out_first_row),
    .out_nx        (out_nx),
    .out_ny        (out_ny),
    .out_nz        (out_nz)
  );

  // Reference
  function automatic logic signed [15:0] expected_normal(input logic [2:0][15:0] row, input logic [2:0][11:0] v);
    longint acc;
    longint shifted;
    acc = 0;
    for (int strobe = 0; strobe < 3; strobe++) begin
      acc += longint'($signed(row[strobe])) * longint'(v[strobe]);
    end
    shifted = (acc + 2048) >>> 12;
    if (shifted > 32767) begin
      return 16'sd32767;
    end
    if (shifted < -32768) begin
      return -16'sd32768;
    end
    return 16'(shifted);
  endfunction

  // Coefficient and intensity patterns
  function automatic logic [15:0] coefficient(input int mode);
    case (mode)
      0:       return 16'h8000;
      1:       return 16'h7fff;
      2:       return 16'h0000;
      3:       return 16'($urandom_range(8192)) - 16'd4096;
      4:       return 16'h1000;
      5:       return 16'hffff;
      6:       return 16'haaaa;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [11:0] intensity(input int mode);
    case (mode)
      0:       return 12'd0;
      1:       return 12'd4095;
      2:       return 12'd1;
      default: return 12'($urandom);
    endcase
  endfunction

  // Expected slots in order
  typedef struct packed {
    logic [2:0][15:0] normal;
    logic             first;
    logic             last;
    logic             bank;
    logic             first_row;
    int               entry;
  } slot_t;

  slot_t            expected [$];
  logic [8:0][15:0]      row_coef;
  int               advances;
  int               errors;
  int               checked;
  int               saturated_high;
  int               saturated_low;
  int               zeros;
  int               in_range;

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      if (out_valid) begin
        slot_t want;
        if (expected.size() == 0) begin
          $error("result without a slot");
          errors++;
        end else begin
          want = expected.pop_front();
          if ({out_nz, out_ny, out_nx} !== want.normal || out_first !== want.first || out_last !== want.last ||
              out_bank !== want.bank || out_first_row !== want.first_row || advances != want.entry + 3) begin
            $error("slot %0d: got n %0d %0d %0d flags %b%b%b%b, expected %0d %0d %0d flags %b%b%b%b, latency %0d",
                   checked, out_nx, out_ny, out_nz, out_first, out_last, out_bank, out_first_row,
                   $signed(want.normal[0]), $signed(want.normal[1]), $signed(want.normal[2]),
                   want.first, want.last, want.bank, want.first_row, advances - want.entry);
            errors++;
          end
          for (int component = 0; component < 3; component++) begin
            saturated_high += (want.normal[component] == 16'h7fff) ? 1 : 0;
            saturated_low  += (want.normal[component] == 16'h8000) ? 1 : 0;
            zeros          += (want.normal[component] == 16'h0000) ? 1 : 0;
            in_range       += (want.normal[component] != 16'h0000 && want.normal[component] != 16'h7fff &&
                               want.normal[component] != 16'h8000) ? 1 : 0;
          end
          checked++;
        end
      end

      if (in_valid) begin
        slot_t next;
        if (in_first) begin
          row_coef = bank_coef[in_bank];
        end
        for (int component = 0; component < 3; component++) begin
          next.normal[component] = expected_normal({row_coef[3*component+2], row_coef[3*component+1], row_coef[3*component]},
                                         {in_v2, in_v1, in_v0});
        end
        next.first     = in_first;
        next.last      = in_last;
        next.bank      = in_bank;
        next.first_row = in_first_row;
        next.entry     = advances;
        expected.push_back(next);
      end
    end

    if (rst_n && !stall) begin
      advances++;
    end
  end

  // Stimulus
  int stall_percent;
  int bubble_percent;

  task automatic drive_row(input int length, input int coef_mode, input int v_mode);
    logic bank;
    logic first_row;

    bank      = 1'($urandom);
    first_row = 1'($urandom);

    // The bank is loaded only for this row's first slot, then scrambled
    for (int strobe = 0; strobe < 9; strobe++) begin
      bank_coef[bank][strobe] = coefficient(coef_mode < 0 ? $urandom_range(8) : coef_mode);
    end

    for (int pixel = 0; pixel < length; pixel++) begin
      while ($urandom_range(99) < bubble_percent) begin
        in_valid = 1'b0;
        in_first = 1'($urandom);
        in_last  = 1'($urandom);
        in_v0    = 12'($urandom);
        in_v1    = 12'($urandom);
        in_v2    = 12'($urandom);
        hold_slot();
      end

      in_valid     = 1'b1;
      in_first     = pixel == 0;
      in_last      = pixel == length - 1;
      in_bank      = bank;
      in_first_row = first_row;
      in_v0        = intensity(v_mode < 0 ? $urandom_range(5) : v_mode);
      in_v1        = intensity(v_mode < 0 ? $urandom_range(5) : v_mode);
      in_v2        = intensity(v_mode < 0 ? $urandom_range(5) : v_mode);
      hold_slot();

      if (pixel == 0) begin
        bank_coef = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  endtask

  // Present the slot until an edge takes it
  task automatic hold_slot();
    do begin
      stall = $urandom_range(99) < stall_percent;
      @(negedge clk);
    end while (stall);
  endtask

  initial begin
    advances       = 0;
    errors         = 0;
    checked        = 0;
    saturated_high = 0;
    saturated_low  = 0;
    zeros          = 0;
    in_range       = 0;
    stall_percent  = 0;
    bubble_percent = 0;

    // Assert the reset with an edge, as the registers reset asynchronously
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Extremes: full scale both ways, zero, -32768 against 4095
    drive_row(4, 1, 1);
    drive_row(4, 0, 1);
    drive_row(4, 2, -1);
    drive_row(4, 0, 0);
    drive_row(4, 5, 1);
    drive_row(4, 0, 2);
    drive_row(4, 6, 1);

    for (int row = 0; row < ROWS; row++) begin
      if (row % 500 == 0) begin
        stall_percent  = $urandom_range(3) * 10;
        bubble_percent = $urandom_range(3) * 10;
      end
      drive_row($urandom_range(20, 1), ($urandom_range(3) == 0) ? -1 : $urandom_range(7), ($urandom_range(3) == 0) ? -1 : 3);
    end

    in_valid = 1'b0;
    stall    = 1'b0;
    repeat (10) @(negedge clk);

    if (expected.size() != 0) begin
      $error("%0d slots never came out", expected.size());
      errors++;
    end

    $display("psi_normal_tb: %0d slots checked; components %0d in range, %0d saturated high, %0d saturated low, %0d zero; %0d errors",
             checked, in_range, saturated_high, saturated_low, zeros, errors);
    if (errors != 0) begin
      $fatal(1, "psi_normal_tb: FAIL");
    end
    $display("psi_normal_tb: PASS");
    $finish;
  end

endmodule
