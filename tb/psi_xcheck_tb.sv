// Unknowns on the imager's outputs after both resets, from an unset start
`timescale 1ns / 1ps

module psi_xcheck_tb;

  logic        clk;
  logic        rst_n;
  logic        pix_valid;
  logic        pix_first;
  logic [11:0] pix_data;
  logic [1:0]  pix_strobe;
  logic [23:0] pix_stamp;
  logic        res_valid;
  logic        res_ready;
  logic [15:0] res_height;
  logic [11:0] res_albedo;
  logic        res_last;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  psi dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_valid      (pix_valid),
    .pix_first      (pix_first),
    .pix_data       (pix_data),
    .pix_strobe     (pix_strobe),
    .pix_stamp      (pix_stamp),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_height     (res_height),
    .res_albedo     (res_albedo),
    .res_last       (res_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  localparam real CLK_HALF_NS   = 4.35;
  localparam real RING_HALF_NS  = 25.0;
  localparam real RING_PHASE_NS = 3.1;
  localparam real RESET_AT_NS   = 1.0;
  localparam real RESET_NS      = 200.0;
  localparam real TIMEOUT_NS    = 100_000.0;
  localparam int  SYNC_EDGES    = 3;
  localparam int  POLL_LIMIT    = 50;

  localparam int LINE_LENGTH   = 16;
  localparam int LINES         = 8;
  localparam int ROWS          = LINES - 4;
  localparam int LINE_GAP      = 5;
  localparam int RESULT_CYCLES = 2000;
  localparam int TAIL_CYCLES   = 40;

  localparam logic [3:0] ADDR_LEAK    = 4'd9;
  localparam logic [3:0] ADDR_LENGTH  = 4'd10;
  localparam logic [3:0] ADDR_CONTROL = 4'd11;
  localparam logic [3:0] ADDR_STATUS  = 4'd12;
  localparam logic [3:0] ADDR_COUNT   = 4'd13;

  localparam int BIT_PENDING = 6;
  localparam int BIT_READY   = 7;

  // Lighting matrix of three strobes 120 degrees apart in azimuth, Q3.12
  localparam logic [15:0] COEF [9] = '{
    16'sd2731, -16'sd1365, -16'sd1365,
    16'sd0,     16'sd2365, -16'sd2365,
    16'sd1365,  16'sd1365,  16'sd1365
  };
  localparam logic [15:0] LEAK = 16'd200;

  // Failures
  // Each kind of failure is told once and the run goes on, so that one
  // unknown does not hide the next.
  int failures;
  bit told [string];

  function automatic void check_fail(input string what);
    if (!told.exists(what)) begin
      told[what] = 1'b1;
      failures++;
      $display("XCHECK FAIL %s (%0.1f ns)", what, $realtime);
    end
  endfunction

  task automatic finish_check(input string summary);
    if (failures > 0)
      $fatal(1, "%0d kinds of failure in the reset check", failures);
    $display("XCHECK PASS %s", summary);
    $finish;
  endtask

  initial begin
    #(TIMEOUT_NS);
    check_fail("timeout");
    finish_check("");
  end

  // Clocks, running from time zero
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Resets
  // The reset ports start unknown and fall at 1 ns rather than at time
  // zero, where an asynchronous reset may miss the edge.
  bit core_reset_seen;
  bit ring_reset_seen;
  int core_edges;
  int ring_edges;

  initial begin
    pix_valid     = 1'b0;
    pix_first     = 1'b0;
    pix_data      = 12'd0;
    pix_strobe    = 2'd0;
    pix_stamp     = 24'd0;
    res_ready     = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'd0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = 9'd0;

    #(RESET_AT_NS);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      core_reset_seen = 1'b1;
    if (rst_n === 1'b1 && core_reset_seen)
      core_edges++;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0)
      ring_reset_seen = 1'b1;
    if (ring_rst_n === 1'b1 && ring_reset_seen)
      ring_edges++;
  end

  // Output checks
  // The outputs change only after rising edges, so they are sampled at the
  // falling edge, which is the value the next rising edge takes. The valid
  // bits must be low from the assertion, everything else known from the
  // third edge after the release.
  always @(negedge clk) begin
    if (core_reset_seen) begin
      if (res_valid !== 1'b0 && core_edges < SYNC_EDGES)
        check_fail("res_valid not low during core reset");
      if (core_edges >= SYNC_EDGES) begin
        if ($isunknown(res_valid))
          check_fail("res_valid unknown");
        if ($isunknown(res_last))
          check_fail("res_last unknown");
        if ($isunknown(scan_out))
          check_fail("scan_out unknown");
        if (res_valid && $isunknown(res_height))
          check_fail("res_height unknown with res_valid");
        if (res_valid && $isunknown(res_albedo))
          check_fail("res_albedo unknown with res_valid");
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_seen) begin
      if (ring_out_valid !== 1'b0 && ring_edges < SYNC_EDGES)
        check_fail("ring_out_valid not low during ring reset");
      if (ring_edges >= SYNC_EDGES) begin
        if ($isunknown(ring_out_valid))
          check_fail("ring_out_valid unknown");
        if ($isunknown(scan_out))
          check_fail("scan_out unknown");
        if (ring_out_valid && $isunknown(ring_out_data))
          check_fail("ring_out_data unknown with ring_out_valid");
      end
    end
  end

  // Ring frames
  task automatic ring_frame(input bit write, input logic [3:0] addr, input logic [15:0] data,
                            output logic [15:0] answer);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {4'd0, write, 1'b0, 6'd0, addr};
    @(negedge ring_clk);
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 16'd0;
    if (ring_out_valid !== 1'b1)
      check_fail("a ring frame did not return");
    answer = ring_out_data;
  endtask

  task automatic ring_write(input logic [3:0] addr, input logic [15:0] data);
    logic [15:0] answer;

    ring_frame(1'b1, addr, data, answer);
  endtask

  task automatic ring_read(input logic [3:0] addr, output logic [15:0] data);
    ring_frame(1'b0, addr, 16'hA5A5, data);
  endtask

  // Pixels
  task automatic send_line(input logic [1:0] strobe, input logic [23:0] stamp);
    for (int pixel = 0; pixel < LINE_LENGTH; pixel++) begin
      @(negedge clk);
      pix_valid  = 1'b1;
      pix_first  = pixel == 0;
      pix_data   = 12'($urandom_range(200, 3800));
      pix_strobe = strobe;
      pix_stamp  = stamp;
    end
    @(negedge clk);
    pix_valid = 1'b0;
    pix_first = 1'b0;
    repeat (LINE_GAP - 1) @(negedge clk);
  endtask

  // Results
  // res_ready is drawn anew each cycle. A result moves at the rising edge
  // after a falling edge that shows both valid and ready high.
  bit taking;
  int results;

  always @(negedge clk) begin
    if (taking) begin
      res_ready = 1'($urandom);
      if (res_valid === 1'b1 && res_ready) begin
        if (!$isunknown(res_last) && res_last != ((results + 1) % LINE_LENGTH == 0))
          check_fail("res_last out of place");
        results++;
      end
    end
  end

  // Sequence
  logic [15:0] status;
  logic [15:0] count;
  bit          ready;

  initial begin
    void'($urandom(7));

    wait (ring_edges >= SYNC_EDGES + 1);
    ring_read(ADDR_STATUS, status);

    // Configuration
    for (int index = 0; index < 9; index++)
      ring_write(4'(index), COEF[index]);
    ring_write(ADDR_LEAK, LEAK);
    ring_write(ADDR_LENGTH, 16'(LINE_LENGTH));
    ring_write(ADDR_CONTROL, 16'd1);

    ready = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT && !ready; poll++) begin
      ring_read(ADDR_STATUS, status);
      ready = status[BIT_READY] && !status[BIT_PENDING];
    end
    if (!ready) begin
      check_fail("the core never took the configuration");
      finish_check("");
    end

    // Lines in rotation, results taken as they come
    taking = 1'b1;
    for (int line = 0; line < LINES; line++)
      send_line(2'(line % 3), 24'(1000 + 97 * line));

    for (int cycle = 0; cycle < RESULT_CYCLES && results < ROWS * LINE_LENGTH; cycle++)
      @(negedge clk);
    repeat (TAIL_CYCLES) @(negedge clk);
    if (results != ROWS * LINE_LENGTH)
      check_fail($sformatf("%0d results, %0d expected", results, ROWS * LINE_LENGTH));

    // Status and line count after the lines
    repeat (20) @(negedge ring_clk);
    ring_read(ADDR_STATUS, status);
    ring_read(ADDR_COUNT, count);
    if (count !== 16'(LINES))
      check_fail($sformatf("line count %0d, %0d expected", count, LINES));

    repeat (4) @(negedge ring_clk);
    finish_check($sformatf("%0d results, status %02h, line count %0d", results, status[7:0], count));
  end

endmodule
