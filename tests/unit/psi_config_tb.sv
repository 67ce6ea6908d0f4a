// Unit test of the restart in the configuration banks
`timescale 1ns/1ps

module psi_config_tb;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  cfg_req = 1'b0;
  logic [164:0]          cfg_data = '0;
  logic                  cfg_ack;
  logic                  cfg_want;
  logic                  stat_req;
  logic [20:0]           stat_data;
  logic                  line_start = 1'b0;
  logic                  row_push = 1'b0;
  logic                  cfg_ready;
  logic                  cfg_bank;
  logic [11:0]           cfg_line_length;
  logic                  cfg_restart;
  logic [1:0][8:0][15:0] bank_coef;
  logic [1:0][7:0]       bank_leak;

  always #5 clk = ~clk;

  psi_config dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .cfg_want        (cfg_want),
    .stat_req        (stat_req),
    .stat_data       (stat_data),
    .stat_ack        (stat_req),
    .line_start      (line_start),
    .flag_rotation   (1'b0),
    .flag_short      (1'b0),
    .flag_long       (1'b0),
    .flag_overrun    (1'b0),
    .bank_busy       (2'b00),
    .row_push        (row_push),
    .cfg_ready       (cfg_ready),
    .cfg_bank        (cfg_bank),
    .cfg_line_length (cfg_line_length),
    .cfg_restart     (cfg_restart),
    .bank_coef       (bank_coef),
    .bank_leak       (bank_leak)
  );

  int errors;
  int checks;
  int captures;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic expect_restart(logic expected, string what);
    checks++;
    if (cfg_restart !== expected) begin
      fail($sformatf("%s: cfg_restart %b, expected %b", what, cfg_restart, expected));
    end
  endtask

  // Reference of the armed restart, checked on every edge
  // The write cycle is taken from the bank logic, so we also check that the
  // acknowledge rises exactly one cycle after it.
  bit model_armed;
  bit write_previous;
  bit ack_previous;
  bit hold_low;

  always @(posedge clk) begin
    bit expected;
    if (!rst_n) begin
      model_armed    = 1'b0;
      write_previous = 1'b0;
      ack_previous   = 1'b0;
    end else begin
      expected = model_armed || (dut.write && cfg_data[164]);
      checks++;
      if (cfg_restart !== expected) begin
        fail($sformatf("cfg_restart %b, expected %b (armed %b, write %b, bit %b, push %b)", cfg_restart,
                       expected, model_armed, dut.write, cfg_data[164], row_push));
      end
      if (hold_low && cfg_restart !== 1'b0) begin
        fail("restart raised by a capture without the bit");
      end
      if ((cfg_ack && !ack_previous) !== write_previous) begin
        fail($sformatf("acknowledge rise %b after write %b", cfg_ack && !ack_previous, write_previous));
      end
      model_armed    = expected && !row_push;
      write_previous = dut.write;
      ack_previous   = cfg_ack;
    end
  end

  // Ring side of a transfer
  // With push_in_write set, a row is pushed in the write cycle.
  task automatic capture(bit restart, bit push_in_write = 1'b0);
    int guard;
    logic [163:0] set;
    set          = {12'(4 * $urandom_range(4, 512)), 8'($urandom), 144'({5{$urandom}})};
    cfg_data     = {restart, set};
    @(negedge clk);
    cfg_req = 1'b1;
    guard   = 0;
    while (!dut.write && guard < 20) begin
      @(negedge clk);
      guard++;
    end
    if (!dut.write) begin
      fail("no write cycle");
    end else begin
      if (restart) begin
        expect_restart(1'b1, "write cycle of a set with the bit");
      end
      if (push_in_write) begin
        row_push = 1'b1;
        expect_restart(restart || model_armed, "write cycle with a push");
        @(negedge clk);
        row_push   = 1'b0;
        line_start = 1'b1;
        @(negedge clk);
        line_start = 1'b0;
      end
    end
    while (!cfg_ack && guard < 40) begin
      @(negedge clk);
      guard++;
    end
    cfg_req = 1'b0;
    while (cfg_ack && guard < 60) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 60) begin
      fail("handshake did not end");
    end
    repeat (3) @(negedge clk);

    // The set without its restart bit is the one for the next line
    if ({dut.bank_length[cfg_bank], bank_leak[cfg_bank], bank_coef[cfg_bank]} !== set
        || cfg_line_length !== set[163:152]) begin
      fail("captured set differs from the one sent");
    end
    captures++;
  endtask

  // A row queued outside a capture, with the line start one cycle later
  task automatic push_row();
    @(negedge clk);
    row_push = 1'b1;
    @(negedge clk);
    row_push   = 1'b0;
    line_start = 1'b1;
    @(negedge clk);
    line_start = 1'b0;
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    expect_restart(1'b0, "after reset");

    // A capture with the bit arms
    capture(1'b1);
    expect_restart(1'b1, "after a capture with the bit");
    repeat (10) @(negedge clk);
    expect_restart(1'b1, "armed restart held");

    // A second capture without the bit leaves it armed
    capture(1'b0);
    expect_restart(1'b1, "after a second capture without the bit");

    // A push disarms
    @(negedge clk);
    row_push = 1'b1;
    expect_restart(1'b1, "push cycle");
    @(negedge clk);
    row_push = 1'b0;
    expect_restart(1'b0, "after the push");
    repeat (5) @(negedge clk);
    expect_restart(1'b0, "disarmed");

    // A push in the write cycle of a set with the bit takes the restart at once
    capture(1'b1, 1'b1);
    expect_restart(1'b0, "after a push in the write cycle");
    push_row();
    expect_restart(1'b0, "after a later push");

    // The same while armed and with a set without the bit
    capture(1'b1);
    capture(1'b0, 1'b1);
    expect_restart(1'b0, "armed, push in the write cycle of a set without the bit");

    // rst_n disarms
    capture(1'b1);
    expect_restart(1'b1, "armed before the reset");
    #2;
    rst_n = 1'b0;
    #1;
    expect_restart(1'b0, "in reset");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    expect_restart(1'b0, "after reset");

    // Captures without the bit never arm, with and without pushes
    hold_low = 1'b1;
    for (int i = 0; i < 8; i++) begin
      capture(1'b0, i % 2 == 1);
      if (i % 3 == 0) begin
        push_row();
      end
    end
    expect_restart(1'b0, "after captures without the bit");
    hold_low = 1'b0;

    // Random captures and pushes against the reference
    for (int i = 0; i < 200; i++) begin
      case ($urandom % 4)
        0:       capture(1'($urandom), 1'($urandom));
        1:       capture(1'($urandom));
        2:       push_row();
        default: repeat ($urandom % 4) @(negedge clk);
      endcase
    end

    if (captures < 50) begin
      fail($sformatf("only %0d captures", captures));
    end
    if (errors != 0) begin
      $fatal(1, "psi_config_tb: FAIL, %0d errors", errors);
    end
    $display("psi_config_tb: PASS, %0d captures, %0d checks", captures, checks);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "psi_config_tb: timeout");
  end

endmodule
