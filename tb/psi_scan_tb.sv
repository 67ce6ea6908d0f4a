// Shift through every scan chain of the stitched imager
`timescale 1ns / 1ps

module psi_scan_tb;

  localparam int  CHAINS      = 9;
  localparam int  EXTRA_BITS  = 16;
  localparam real HALF_NS     = 25.0;
  localparam int  RESET_SHIFT = 4;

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

  // Chain lengths and polarity from the netlist
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int flops;
  bit failed;

  task automatic read_chains();
    int value;

    longest = 0;
    flops   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $fatal(1, "scan shift failed");
      end
      value = 0;
      void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value));
      inverted[chain] = value != 0;
      longest = length[chain] > longest ? length[chain] : longest;
      flops += length[chain];
    end
  endtask

  // Both clocks in phase at 20 MHz, as in mode shift
  initial begin
    clk      = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(HALF_NS);
      clk      = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  // Pattern and record, one bit a chain a shift
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] observed [];
  int pattern_bits;
  int shifts;

  // Errors of a chain whose output is taken as its input delayed by delay
  function automatic int errors_at(input int chain, input int delay);
    int count;

    count = 0;
    for (int bit_index = 0; bit_index < pattern_bits && bit_index + delay < shifts; bit_index++)
      if (observed[bit_index + delay][chain] !== (pattern[bit_index][chain] ^ inverted[chain]))
        count++;
    return count;
  endfunction

  task automatic report_chain(input int chain);
    int wrong;
    int first;
    int match;

    wrong = errors_at(chain, length[chain]);
    if (wrong == 0)
      return;

    failed = 1'b1;
    first  = -1;
    for (int bit_index = 0; bit_index < pattern_bits && first < 0; bit_index++)
      if (observed[bit_index + length[chain]][chain] !== (pattern[bit_index][chain] ^ inverted[chain]))
        first = bit_index;

    // A chain that is cut short or too long still returns the pattern, only
    // at another delay, which tells where to look
    match = -1;
    for (int delay = 1; delay < shifts - EXTRA_BITS && match < 0; delay++)
      if (delay != length[chain] && errors_at(chain, delay) == 0)
        match = delay;

    if (match > 0)
      $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, the output follows the input after %0d shifts, %0d expected",
               chain, wrong, pattern_bits, match, length[chain]);
    else
      $display("SCAN FAIL chain %0d: %0d of %0d bits wrong from bit %0d, the output matches no delay",
               chain, wrong, pattern_bits, first);
  endtask

  initial begin
    read_chains();
    pattern_bits = longest + EXTRA_BITS;
    shifts       = pattern_bits + longest;
    pattern      = new[pattern_bits];
    observed     = new[shifts];
    void'($urandom(11));
    foreach (pattern[bit_index])
      pattern[bit_index] = CHAINS'($urandom);

    // Functional inputs held quiet
    pix_valid     = 1'b0;
    pix_first     = 1'b0;
    pix_data      = 12'd0;
    pix_strobe    = 2'd0;
    pix_stamp     = 24'd0;
    res_ready     = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'd0;

    // Shift mode with both resets pulsed and released
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_SHIFT) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // Sample each output before the next bit goes in
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      observed[shift] = scan_out;
      scan_in = shift < pattern_bits ? pattern[shift] : CHAINS'($urandom);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      report_chain(chain);

    if (failed)
      $fatal(1, "scan shift failed");
    $display("SCAN PASS %0d chains, %0d flops, %0d bits through each, longest chain %0d",
             CHAINS, flops, pattern_bits, longest);
    $finish;
  end

endmodule
