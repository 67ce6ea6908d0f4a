// Unit testbench for psi_output
`timescale 1ns/10ps

module psi_output_tb;

  localparam int CYCLES      = 200000;
  localparam int ROW_LENGTH  = 16;
  localparam int STALL_LEVEL = 4;
  localparam int DEPTH       = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        push_valid = 1'b0;
  logic [15:0] push_height = '0;
  logic [11:0] push_albedo = '0;
  logic        push_last = 1'b0;
  logic        stall;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [15:0] res_height;
  logic [11:0] res_albedo;
  logic        res_last;

  always #4.35 clk = !clk;

  psi_output dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .push_valid  (push_valid),
    .push_height (push_height),
    .push_albedo (push_albedo),
    .push_last   (push_last),
    .stall       (stall),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_height  (res_height),
    .res_albedo  (res_albedo),
    .res_last    (res_last)
  );

  // Stall copy as in the top level, then a registered push like the
  // integrator's, which still issues a word at the edge after its copy rises
  logic        stall_copy;
  logic        want;
  int unsigned issued;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_copy <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      stall_copy <= stall;
      push_valid <= want && !stall_copy;
      if (want && !stall_copy) begin
        {push_last, push_albedo, push_height} <= word_for(issued);
        issued++;
      end
    end
  end

  // Word numbering
  int unsigned pushed;
  int unsigned received;
  int unsigned errors;
  int unsigned max_fifo;
  int unsigned max_level;
  int unsigned stall_cycles;
  int unsigned transfers;
  int unsigned drops;
  int unsigned prior_level;
  int unsigned prior_fifo;
  int          phase;

  function automatic logic [28:0] word_for(input int unsigned number);
    logic [28:0] word;
    word[15:0]  = number[15:0];
    word[27:16] = 12'(number * 7 + (number >> 16));
    word[28]    = (number % ROW_LENGTH) == ROW_LENGTH - 1;
    return word;
  endfunction

  // Transfers at each edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (res_valid && res_ready) begin
        if ({res_last, res_albedo, res_height} !== word_for(received)) begin
          $error("word %0d: got %h, expected %h", received, {res_last, res_albedo, res_height}, word_for(received));
          errors++;
        end
        received++;
        transfers++;
      end

      if (push_valid) begin
        pushed++;
      end
    end
  end

  // Stall against the level one edge earlier
  always @(negedge clk) begin
    if (rst_n) begin
      if (stall !== (prior_level >= STALL_LEVEL)) begin
        $error("stall %0b after level %0d", stall, prior_level);
        errors++;
      end

      if (prior_fifo >= STALL_LEVEL && !stall) begin
        $error("stall low after %0d words waited", prior_fifo);
        errors++;
      end

      stall_cycles += stall ? 1 : 0;
      prior_level = int'(dut.level);
      prior_fifo  = pushed - received - (res_valid ? 1 : 0);
    end else begin
      prior_level = 0;
      prior_fifo  = 0;
    end

    if (prior_fifo > DEPTH) begin
      $error("%0d words held beyond the head", prior_fifo);
      errors++;
    end
    if (prior_fifo > max_fifo) begin
      max_fifo = prior_fifo;
    end
    if (prior_level > max_level) begin
      max_level = prior_level;
    end
  end

  // Stimulus, driven between edges
  int push_percent;
  int ready_percent;

  always @(negedge clk) begin
    logic ready;

    if (phase == 0) begin
      want  = 1'b1;
      ready = 1'b1;
    end else begin
      want  = ($urandom_range(99) < push_percent);
      ready = ($urandom_range(99) < ready_percent);
    end

    if (phase == 3) begin
      ready = ($urandom_range(19) != 0);
    end

    if (phase == 4) begin
      ready = ($urandom_range(9) == 0);
    end

    if (!ready && res_ready) begin
      drops++;
    end

    res_ready <= ready;
  end

  initial begin
    pushed       = 0;
    issued       = 0;
    received     = 0;
    errors       = 0;
    max_fifo     = 0;
    max_level    = 0;
    stall_cycles = 0;
    transfers    = 0;
    drops        = 0;
    prior_level  = 0;
    prior_fifo   = 0;
    phase        = 0;
    push_percent = 100;
    ready_percent = 100;

    // Reset holds the outputs low
    repeat (3) @(posedge clk);
    #1;
    if (res_valid !== 1'b0 || stall !== 1'b0) begin
      $error("outputs not low in reset");
      errors++;
    end
    rst_n = 1'b1;

    // Full rate with ready high
    repeat (2000) @(posedge clk);
    if (stall_cycles != 0) begin
      $error("stall at full rate");
      errors++;
    end

    // Random pushes and ready
    phase = 1;
    for (int round = 0; round < 40; round++) begin
      push_percent  = $urandom_range(100, 20);
      ready_percent = $urandom_range(100, 0);
      repeat (CYCLES / 100) @(posedge clk);
    end

    // Single-cycle drops of ready
    phase = 3;
    push_percent = 100;
    repeat (CYCLES / 10) @(posedge clk);

    // Single-cycle ready pulses
    phase = 4;
    repeat (CYCLES / 10) @(posedge clk);

    // Reset in mid-cycle with words in flight
    #2.1;
    rst_n = 1'b0;
    #0.1;
    if (res_valid !== 1'b0 || stall !== 1'b0) begin
      $error("reset left res_valid %0b stall %0b", res_valid, stall);
      errors++;
    end
    repeat (3) @(posedge clk);
    pushed   = 0;
    issued   = 0;
    received = 0;
    #1;
    rst_n = 1'b1;

    phase = 1;
    for (int round = 0; round < 20; round++) begin
      push_percent  = $urandom_range(100, 20);
      ready_percent = $urandom_range(100, 0);
      repeat (CYCLES / 100) @(posedge clk);
    end

    // Drain
    phase = 5;
    push_percent  = 0;
    ready_percent = 100;
    repeat (50) @(posedge clk);
    if (received != pushed || res_valid !== 1'b0) begin
      $error("drain: pushed %0d, received %0d, res_valid %0b", pushed, received, res_valid);
      errors++;
    end
    if (max_level > STALL_LEVEL + 3) begin
      $error("level reached %0d", max_level);
      errors++;
    end

    $display("psi_output: %0d transfers, %0d ready drops, %0d stall cycles, FIFO at most %0d words, level at most %0d, %0d errors",
             transfers, drops, stall_cycles, max_fifo, max_level, errors);
    if (errors != 0) begin
      $fatal(1, "psi_output: FAIL");
    end
    $display("psi_output: PASS");
    $finish;
  end

endmodule
