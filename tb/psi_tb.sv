// Top-level testbench of the imager, driven by the case files in tests/cases
`timescale 1ns / 1ps

module psi_tb;

  // Design ports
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

  // Constants
  localparam int          CASE_WORDS     = 1 << 20;
  localparam logic [31:0] RESET_MARK     = 32'hE000_0000;
  localparam logic [31:0] CHOICE_MARK    = 32'h6000_0000;
  localparam real         RING_HALF_NS   = 25.0;
  localparam real         RESET_NS       = 200.0;
  localparam int          QUIET_CYCLES   = 300;
  localparam int          STATUS_SETTLE  = 20;
  localparam int          POLL_LIMIT     = 400;
  localparam int          PROGRESS_LIMIT = 5000;
  localparam int          WINDOW         = 128;
  localparam int          STALL_COMBOS   = 48;
  localparam int          PHASE_WINDOW   = 2_000;
  localparam longint      PATTERN_LIMIT  = 20_000_000;

  localparam logic [3:0] ADDR_LEAK    = 4'd9;
  localparam logic [3:0] ADDR_LENGTH  = 4'd10;
  localparam logic [3:0] ADDR_CONTROL = 4'd11;
  localparam logic [3:0] ADDR_STATUS  = 4'd12;
  localparam logic [3:0] ADDR_COUNT   = 4'd13;

  localparam int BIT_REFUSED    = 4;
  localparam int BIT_CONFIGURED = 5;
  localparam int BIT_PENDING    = 6;
  localparam int BIT_READY      = 7;

  typedef enum int {
    READY_HIGH,
    READY_MILD,
    READY_RANDOM,
    READY_STALLS,
    READY_WINDOWS
  } ready_mode_t;

  // Run options
  string       test_name;
  int          seed;
  real         period_ns;
  real         ring_phase_ns;
  int          gap_percent;
  bit          inner_gaps;
  bit          quiet_inputs;
  int          window_budget;
  int          drop_line;
  int          apply_gap;
  int          sweep_cycles;
  longint      max_cycles;
  bit          fixed_limit;
  ready_mode_t ready_mode;
  string       case_names [$];

  // Case data
  logic [31:0] stim [0:CASE_WORDS-1];
  logic [31:0] rows [0:CASE_WORDS-1];
  int          stim_words;
  int          row_words;

  // Run state
  bit     failed;
  bit     checks_on;
  bit     ring_checks_on;
  longint cycle;
  longint progress_cycle;

  // Pixel side
  int     lines_sent;
  int     lines_since_reset;
  int     line_pixel;
  int     previous_line_pixels;
  bit     last_was_line;
  logic [1:0]  last_strobe;
  logic [23:0] last_stamp;
  logic [23:0] stamp_step;
  int     next_inner_gap;
  longint line_start_cycle [$];

  // Result side
  bit     exact;
  int     expected_index;
  int     frame_length;
  int     row_pixel;
  int     rows_received;
  int     results_received;
  int     words_compared;
  longint row_end_cycle [$];
  bit     held;
  logic [28:0] held_word;

  // Ready generation
  bit     draining;
  bit     hold_low;
  int     hold_low_left;
  int     hold_cycles;
  int     hold_until_pixel;
  bit     previous_ready;
  int     window_position;
  int     window_lows;
  int     low_run;
  int     longest_low_run;
  int     segment_left;
  int     segment_kind;
  int     stall_state;
  int     stall_left;
  int     stall_combo;
  int     stall_done [STALL_COMBOS];

  // Ring side
  int          ring_edge_count;
  bit          ring_accepting;
  logic        ring_seen_valid;
  logic [15:0] ring_seen_data;
  bit          ring_seen_live;
  bit          ring_expect_header;
  bit          ring_execute;
  bit          ring_execute_write;
  logic [3:0]  ring_execute_addr;
  logic [15:0] ring_shadow [16];
  bit          core_wait;
  int          core_resets;
  bit          flags_stale;
  int          applies_accepted;
  bit          written_since_apply;
  bit          reapply_started;
  bit          reapply_busy;
  bit          overrun_window;
  bit          overrun_flag_checked;
  real         ring_reset_offsets [3];

  // Rows after a ring reset inside a transfer
  bit          choice_open;
  int          choice_length;
  int          choice_position;
  int          choice_kept;
  int          choice_new;
  bit          choice_kept_match;
  bit          choice_new_match;
  int          cut_phase;
  int          cut_resets;
  int          kept_count [3];
  int          new_count [3];

  // Core reset release phase
  longint      clk_period_ps;
  longint      ring_period_ps;
  longint      pattern_ps;
  longint      clk_origin_ps;
  longint      clk_low_ps;
  longint      ring_origin_ps;
  int          phase_trials;

  // Failure and progress

  task automatic bench_fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $time);
    end
    $finish;
  endtask

  function automatic void note_progress();
    progress_cycle = cycle;
  endfunction

  function automatic logic [31:0] noise();
    return quiet_inputs ? 32'd0 : $urandom;
  endfunction

  // Options and case files

  task automatic read_options();
    string text;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 8.7;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    ring_phase_ns = 3.1 + 0.7 * real'(seed % 5);

    gap_percent   = 25;
    inner_gaps    = 1'b0;
    quiet_inputs  = 1'b0;
    window_budget = 8;
    drop_line     = 7;
    apply_gap     = 0;
    sweep_cycles  = 16;
    max_cycles    = 0;
    ready_mode    = READY_MILD;

    case (test_name)
      "workload": begin
        ready_mode   = READY_HIGH;
        gap_percent  = 0;
        quiet_inputs = 1'b1;
      end
      "ready_random": begin
        ready_mode    = READY_RANDOM;
        gap_percent   = 200;
        window_budget = 48;
      end
      "stalls": begin
        ready_mode    = READY_STALLS;
        gap_percent   = 200;
        window_budget = 48;
        inner_gaps    = 1'b1;
      end
      "lag_apply": begin
        ready_mode  = READY_WINDOWS;
        gap_percent = 100;
        apply_gap   = 2000;
      end
      "overrun": begin
        ready_mode  = READY_WINDOWS;
        gap_percent = 0;
      end
      "reset_core", "reset_ring", "reset_both", "breaks", "extremes", "ring", "reset_phase",
      "ring_mix": ;
      // Sign-off takes at most twelve runs, so this one plays three cases
      "stamps": case_names = '{"stamps", "breaks", "extremes"};
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    if (case_names.size() == 0)
      case_names = '{test_name};

    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("drop_line=%d", drop_line));
    void'($value$plusargs("apply_gap=%d", apply_gap));
    void'($value$plusargs("sweep=%d", sweep_cycles));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    fixed_limit = max_cycles != 0;
  endtask

  task automatic load_case(input string name);
    stim[0] = '0;
    rows[0] = '0;
    $readmemh({"tests/cases/", name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", name, ".rows.hex"}, rows);
    stim_words = int'(stim[0]);
    row_words  = int'(rows[0]);
    if (stim_words <= 0 || stim_words >= CASE_WORDS)
      bench_fail($sformatf("no command stream in tests/cases/%s.stim.hex", name));
    if (row_words < 0 || row_words >= CASE_WORDS)
      bench_fail($sformatf("bad length word in tests/cases/%s.rows.hex", name));
    $display("case %s: %0d commands, %0d expected words", name, stim_words, row_words);
    if (!fixed_limit)
      max_cycles = cycle + cycle_limit();
    $display("watchdog at %0d cycles", max_cycles);
  endtask

  // Twice a generous estimate of the run, for the watchdog
  function automatic longint cycle_limit();
    longint      estimate;
    logic [31:0] word;
    int          count;

    estimate = 20_000 + 3 * sweep_cycles * 1_000;
    for (int index = 1; index <= stim_words; index++) begin
      word = stim[index];
      case (word[31:28])
        4'h1:    estimate += 40;
        4'h2:    estimate += 2_000 + apply_gap;
        4'h3: begin
          count     = int'(stim[index + 1][15:0]);
          estimate += count * (100 + gap_percent) / 100 + (inner_gaps ? count : 0) + 100;
          index    += 1 + count;
        end
        4'h6:    estimate += word[19:0];
        4'h7:    estimate += 3_000;
        4'h8:    estimate += 3_000;
        4'h9:    estimate += 2 * QUIET_CYCLES;
        4'hA:    estimate += 2 * QUIET_CYCLES + 1_000;
        4'hB:    estimate += 3_000;
        default: ;
      endcase
    end
    if (test_name == "overrun")
      estimate *= 3;
    if (test_name == "reset_phase")
      estimate += 100_000;
    return 2 * estimate;
  endfunction

  // Clocks

  task automatic run_clock();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > max_cycles)
      bench_fail($sformatf("watchdog: cycle limit %0d reached", max_cycles));
    if (cycle - progress_cycle > PROGRESS_LIMIT)
      bench_fail($sformatf("watchdog: no pixel, result or ring frame for %0d cycles", PROGRESS_LIMIT));
  end

  // Pixel input

  task automatic pixel_idle();
    logic [31:0] bits;

    bits       = noise();
    pix_valid  = 1'b0;
    pix_first  = bits[31];
    pix_data   = bits[11:0];
    pix_strobe = bits[13:12];
    pix_stamp  = quiet_inputs ? 24'd0 : 24'($urandom);
  endtask

  task automatic end_pixels();
    if (pix_valid) begin
      @(negedge clk);
      pixel_idle();
    end
  endtask

  task automatic idle_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      pixel_idle();
      note_progress();
    end
  endtask

  function automatic bit inner_gap_wanted(input int index, input int count);
    if (!inner_gaps || index == 0)
      return 1'b0;
    if (index == 1 || index == count - 1)
      return (lines_sent % 2) == 0;
    return $urandom_range(0, 15) == 0;
  endfunction

  task automatic send_line(input logic [1:0] strobe, input logic [23:0] stamp,
                           input int first, input int count);
    logic [31:0] word;

    if (last_was_line && gap_percent > 0)
      idle_cycles(previous_line_pixels * gap_percent / 100);

    for (int i = 0; i < count; i++) begin
      word = stim[first + i];
      if (word[31:28] != 4'h5)
        bench_fail($sformatf("case word %0d: pixel expected, found %08h", first + i, word));

      if (inner_gap_wanted(i, count)) begin
        idle_cycles(next_inner_gap);
        next_inner_gap = next_inner_gap % 7 + 1;
      end

      @(negedge clk);
      pix_valid  = 1'b1;
      pix_first  = (i == 0);
      pix_data   = word[11:0];
      pix_strobe = (i == 0) ? strobe : 2'(noise());
      pix_stamp  = (i == 0) ? stamp : 24'(noise());
      if (i == 0) begin
        stamp_step  = stamp - last_stamp;
        last_stamp  = stamp;
        last_strobe = strobe;
        line_start_cycle.push_back(cycle + 1);
        lines_sent++;
        lines_since_reset++;
        line_pixel = 0;
        line_started();
      end
      line_pixel++;
      pixel_sent();
      note_progress();
      if (test_name == "lag_apply" && applies_accepted == 2 && !written_since_apply && !reapply_started) begin
        reapply_started = 1'b1;
        reapply_busy    = 1'b1;
        fork
          reapply_same_set();
        join_none
      end
    end

    previous_line_pixels = count;
    last_was_line = 1'b1;
  endtask

  // Ready windows tied to the pixel stream

  task automatic line_started();
    if (test_name == "overrun" && !overrun_window && lines_sent == drop_line + 1) begin
      // Every result taken before res_ready falls here is compared with the model. Later results
      // may follow the overrun, so only their framing is checked until the replay.
      hold_low       = 1'b1;
      hold_low_left  = 0;
      exact          = 1'b0;
      overrun_window = 1'b1;
      $display("overrun: res_ready held low from line %0d, %0d result words compared so far",
               drop_line, words_compared);
      if (words_compared < frame_length)
        bench_fail("no complete row before the overrun window");
    end
  endtask

  function automatic void pixel_sent();
    if (test_name != "lag_apply")
      return;

    // Drops of two line times from the middle of lines 2 and 9
    if ((lines_sent == 3 || lines_sent == 10) && line_pixel == frame_length / 2)
      hold_cycles = 2 * frame_length;
    if (hold_low && hold_until_pixel > 0 && line_pixel >= hold_until_pixel) begin
      hold_low         = 1'b0;
      hold_until_pixel = 0;
    end
  endfunction

  // Result output

  function automatic bit budget_left(input int lows);
    return window_lows + lows <= window_budget;
  endfunction

  function automatic bit ready_random();
    if (segment_left == 0) begin
      segment_kind = $urandom_range(0, 3);
      segment_left = $urandom_range(1, 48);
    end
    segment_left--;
    case (segment_kind)
      0: return 1'b1;
      1: return !previous_ready || $urandom_range(0, 5) != 0;
      2: return 1'($urandom);
      default: return 1'b0;
    endcase
  endfunction

  // Ready drops of 1 to 12 cycles, started at each phase of the four-pixel word
  function automatic bit ready_stalls();
    int length;
    int phase;

    length = stall_combo / 4 + 1;
    phase  = stall_combo % 4;
    case (stall_state)
      0: begin
        if (res_valid && rst_n && row_pixel % 4 == phase && budget_left(length)) begin
          stall_done[stall_combo]++;
          stall_left  = length - 1;
          stall_state = (stall_left > 0) ? 1 : 2;
          if (stall_state == 2)
            stall_left = $urandom_range(3, 10);
          return 1'b0;
        end
        return 1'b1;
      end
      1: begin
        stall_left--;
        if (stall_left == 0) begin
          stall_state = 2;
          stall_left  = $urandom_range(3, 10);
        end
        return 1'b0;
      end
      default: begin
        stall_left--;
        if (stall_left <= 0) begin
          stall_state = 0;
          stall_combo = (stall_combo + 7) % STALL_COMBOS;
        end
        return 1'b1;
      end
    endcase
  endfunction

  function automatic bit next_ready();
    bit ready;

    case (ready_mode)
      READY_HIGH:    ready = 1'b1;
      READY_MILD:    ready = $urandom_range(0, 15) != 0;
      READY_RANDOM:  ready = ready_random();
      READY_STALLS:  ready = ready_stalls();
      default:       ready = 1'b1;
    endcase

    // The drops stay within a budget per window, so the output keeps pace with the input
    if (ready_mode == READY_MILD || ready_mode == READY_RANDOM) begin
      if (!ready && !budget_left(1))
        ready = 1'b1;
    end

    if (hold_low || hold_cycles > 0)
      ready = 1'b0;
    if (hold_cycles > 0)
      hold_cycles--;
    if (hold_low && hold_low_left > 0) begin
      hold_low_left--;
      hold_low = hold_low_left > 0;
    end
    if (draining) begin
      ready       = 1'b1;
      hold_low    = 1'b0;
      hold_cycles = 0;
    end

    window_position++;
    if (window_position == WINDOW) begin
      window_position = 0;
      window_lows     = 0;
    end
    if (!ready) begin
      window_lows++;
      low_run++;
      if (low_run > longest_low_run)
        longest_low_run = low_run;
    end else begin
      low_run = 0;
    end
    previous_ready = ready;
    return ready;
  endfunction

  task automatic show_mismatch(input logic [31:0] expected);
    $display("mismatch at row %0d pixel %0d (expected word %0d of %0d), transfer at cycle %0d:",
             rows_received, row_pixel, expected_index, row_words, cycle + 1);
    $display("  expected height %0d albedo %0d last %0b",
             $signed(expected[27:12]), expected[11:0], expected[31]);
    $display("  received height %0d albedo %0d last %0b",
             $signed(res_height), res_albedo, res_last);
  endtask

  function automatic bit is_choice(input logic [31:0] word);
    return word[31:29] == 3'b011;
  endfunction

  function automatic bit result_is(input logic [31:0] expected);
    return expected[31] === res_last && expected[27:12] === res_height && expected[11:0] === res_albedo;
  endfunction

  // Rows after a ring reset inside a transfer come as two blocks of equal length, under the old
  // set and under the new one
  task automatic open_choice();
    int second;

    choice_length = int'(rows[expected_index][19:0]);
    choice_kept   = expected_index + 1;
    second        = choice_kept + choice_length;
    if (choice_length == 0 || second > row_words || rows[second] !== (CHOICE_MARK | 32'(choice_length)))
      bench_fail($sformatf("expected word %0d: broken pair of row blocks", expected_index));
    choice_new        = second + 1;
    choice_position   = 0;
    choice_kept_match = 1'b1;
    choice_new_match  = 1'b1;
    choice_open       = 1'b1;
  endtask

  // The interface allows the core either the whole set that was in transfer or nothing, and
  // nothing means it keeps the old set. So every row after the reset must follow the old set
  // throughout, or the new set throughout. A core left with no set at all sends no rows, and
  // the missing words fail at the next core reset.
  task automatic take_choice();
    logic [31:0] kept;
    logic [31:0] taken;

    kept              = rows[choice_kept + choice_position];
    taken             = rows[choice_new + choice_position];
    choice_kept_match = choice_kept_match && result_is(kept);
    choice_new_match  = choice_new_match && result_is(taken);
    if (!choice_kept_match && !choice_new_match) begin
      $display("mismatch at row %0d pixel %0d, result %0d of %0d after the ring reset:",
               rows_received, row_pixel, choice_position, choice_length);
      $display("  old set height %0d albedo %0d last %0b", $signed(kept[27:12]), kept[11:0], kept[31]);
      $display("  new set height %0d albedo %0d last %0b", $signed(taken[27:12]), taken[11:0],
               taken[31]);
      $display("  received height %0d albedo %0d last %0b", $signed(res_height), res_albedo, res_last);
      bench_fail("rows after a ring reset in a transfer follow neither the old set nor the new one");
    end

    choice_position++;
    words_compared++;
    if (choice_position == choice_length) begin
      if (choice_kept_match)
        kept_count[cut_phase]++;
      else
        new_count[cut_phase]++;
      expected_index = choice_new + choice_length;
      choice_open    = 1'b0;
    end
  endtask

  task automatic take_result();
    logic [31:0] expected;

    results_received++;
    note_progress();

    if (exact) begin
      if (expected_index > row_words)
        bench_fail($sformatf("result beyond the %0d expected words (row %0d pixel %0d)",
                             row_words, rows_received, row_pixel));
      if (!choice_open && is_choice(rows[expected_index]))
        open_choice();
      if (choice_open) begin
        take_choice();
      end else begin
        expected = rows[expected_index];
        if (expected == RESET_MARK)
          bench_fail($sformatf("result at row %0d pixel %0d where the case expects a core reset",
                               rows_received, row_pixel));
        if (!result_is(expected)) begin
          show_mismatch(expected);
          bench_fail("result differs from the model");
        end
        expected_index++;
        words_compared++;
      end
    end

    if (res_last) begin
      if (!exact && row_pixel + 1 != frame_length)
        bench_fail($sformatf("row %0d ends after %0d results, %0d expected",
                             rows_received, row_pixel + 1, frame_length));
      row_end_cycle.push_back(cycle + 1);
      rows_received++;
      row_pixel = 0;
    end else begin
      row_pixel++;
      if (!exact && row_pixel >= frame_length)
        bench_fail($sformatf("row %0d has no res_last on result %0d", rows_received, frame_length));
    end
  endtask

  always @(negedge clk) begin
    bit ready;

    if (held && checks_on && rst_n) begin
      if (res_valid !== 1'b1 || {res_last, res_height, res_albedo} !== held_word)
        bench_fail("res_ outputs changed while res_valid was high and res_ready low");
    end

    ready     = next_ready();
    res_ready = ready;
    held      = checks_on && rst_n && res_valid === 1'b1 && !ready;
    held_word = {res_last, res_height, res_albedo};
    if (checks_on && rst_n && res_valid === 1'b1 && ready)
      take_result();
  end

  // Core reset drops what was in flight, up to the next mark in the expected rows
  task automatic skip_to_reset_mark();
    int index;

    if (choice_open || (expected_index <= row_words && is_choice(rows[expected_index])))
      bench_fail("core reset before all rows after the ring reset had arrived");
    index = expected_index;
    while (index <= row_words && rows[index] != RESET_MARK)
      index++;
    if (index > row_words)
      bench_fail("core reset without a reset mark in the expected rows");
    $display("core reset at cycle %0d: %0d expected words dropped, %0d compared so far",
             cycle, index - expected_index, words_compared);
    expected_index = index + 1;
    row_pixel      = 0;
  endtask

  task automatic drain();
    int quiet;

    end_pixels();
    draining = 1'b1;
    quiet    = 0;
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk);
      quiet = (res_valid === 1'b1) ? 0 : quiet + 1;
      note_progress();
    end
    draining = 1'b0;
  endtask

  // Ring monitor: every word must leave one ring_clk cycle after it arrives

  function automatic logic [15:0] shadow_read(input logic [3:0] addr);
    return (addr <= ADDR_LENGTH) ? ring_shadow[addr] : 16'd0;
  endfunction

  function automatic void shadow_write(input logic [3:0] addr, input logic [15:0] data);
    if (addr < ADDR_LEAK)
      ring_shadow[addr] = data;
    else if (addr == ADDR_LEAK)
      ring_shadow[addr] = {8'd0, data[7:0]};
    else if (addr == ADDR_LENGTH)
      ring_shadow[addr] = {4'd0, data[11:0]};
  endfunction

  function automatic void shadow_clear();
    for (int i = 0; i < 16; i++)
      ring_shadow[i] = '0;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_edge_count = 0;
    else if (ring_edge_count < 3)
      ring_edge_count++;
    ring_seen_valid = ring_in_valid;
    ring_seen_data  = ring_in_data;
    ring_seen_live  = ring_rst_n && ring_edge_count >= 3;
    ring_accepting  = ring_rst_n && ring_edge_count >= 2;
  end

  task automatic ring_check_word();
    logic [15:0] word;
    logic [15:0] expected;

    word = ring_seen_data;
    if (ring_expect_header) begin
      ring_execute = 1'b0;
      if (word[10])
        expected = word;
      else if (word[15:12] != 4'd0)
        expected = {word[15:12] - 4'd1, word[11:0]};
      else begin
        expected           = word | 16'h0400;
        ring_execute       = 1'b1;
        ring_execute_write = word[11];
        ring_execute_addr  = word[3:0];
      end
      if (ring_out_data !== expected)
        bench_fail($sformatf("ring header %04h left as %04h, %04h expected", word, ring_out_data, expected));
      ring_expect_header = 1'b0;
    end else begin
      expected = word;
      if (ring_execute && !ring_execute_write) begin
        if (ring_execute_addr == ADDR_STATUS || ring_execute_addr == ADDR_COUNT)
          expected = ring_out_data;
        else
          expected = shadow_read(ring_execute_addr);
      end
      if (ring_execute && ring_execute_write)
        shadow_write(ring_execute_addr, word);
      if (ring_out_data !== expected)
        bench_fail($sformatf("ring data word %04h for address %0d left as %04h, %04h expected",
                             word, ring_execute_addr, ring_out_data, expected));
      ring_expect_header = 1'b1;
    end
  endtask

  always @(negedge ring_clk) begin
    if (ring_checks_on) begin
      if (!ring_rst_n) begin
        if (ring_out_valid !== 1'b0)
          bench_fail("ring_out_valid high during ring reset");
        ring_expect_header = 1'b1;
        ring_execute       = 1'b0;
        shadow_clear();
      end else if (!ring_seen_live) begin
        if (ring_out_valid !== 1'b0)
          bench_fail("ring word passed on before the third edge after ring reset");
      end else begin
        if (ring_out_valid !== ring_seen_valid)
          bench_fail($sformatf("ring_out_valid %0b one cycle after ring_in_valid %0b",
                               ring_out_valid, ring_seen_valid));
        if (ring_seen_valid)
          ring_check_word();
      end
    end
  end

  // Ring frames

  function automatic logic [15:0] header(input logic [3:0] hop, input bit write, input bit done,
                                         input logic [3:0] addr);
    logic [5:0] reserved;

    reserved = quiet_inputs ? 6'd0 : 6'($urandom);
    return {hop, write, done, reserved, addr};
  endfunction

  task automatic ring_frame(input logic [15:0] head, input logic [15:0] data,
                            output logic [15:0] answer);
    int waited;

    waited = 0;
    @(negedge ring_clk);
    while (!ring_accepting) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 20)
        bench_fail("ring side never left reset");
    end
    ring_in_valid = 1'b1;
    ring_in_data  = head;
    @(negedge ring_clk);
    ring_in_data  = data;
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1)
      bench_fail($sformatf("ring frame %04h did not return", head));
    answer        = ring_out_data;
    ring_in_valid = 1'b0;
    ring_in_data  = 16'(noise());
    note_progress();
  endtask

  task automatic ring_write(input logic [3:0] addr, input logic [15:0] data);
    logic [15:0] answer;

    ring_frame(header(4'd0, 1'b1, 1'b0, addr), data, answer);
  endtask

  task automatic ring_read(input logic [3:0] addr, output logic [15:0] data);
    ring_frame(header(4'd0, 1'b0, 1'b0, addr), 16'(noise()), data);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
    note_progress();
  endtask

  // Configuration and status

  task automatic wait_status(input string what, input bit need_count_zero);
    logic [15:0] status;
    logic [15:0] count;

    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      ring_read(ADDR_STATUS, status);
      if (!status[BIT_PENDING] && status[BIT_READY]) begin
        if (!need_count_zero)
          return;
        ring_read(ADDR_COUNT, count);
        if (count == 16'd0)
          return;
      end
    end
    bench_fail($sformatf("%s: status %02h after %0d polls", what, status[7:0], POLL_LIMIT));
  endtask

  task automatic apply(input bit refusal_expected);
    logic [15:0] status;

    end_pixels();

    wait (!reapply_busy);
    ring_write(ADDR_CONTROL, 16'd1);
    if (refusal_expected) begin
      ring_read(ADDR_STATUS, status);
      if (!status[BIT_REFUSED])
        bench_fail($sformatf("apply with line length %0d was not refused (status %02h)",
                             ring_shadow[ADDR_LENGTH], status[7:0]));
      ring_write(ADDR_STATUS, 16'h0010);
      ring_read(ADDR_STATUS, status);
      if (status[BIT_REFUSED])
        bench_fail("apply refused flag did not clear");
      return;
    end

    wait_status("apply", core_wait);
    core_wait = 1'b0;
    ring_read(ADDR_STATUS, status);
    if (status[BIT_REFUSED] || !status[BIT_CONFIGURED])
      bench_fail($sformatf("apply not taken cleanly (status %02h)", status[7:0]));
    frame_length = int'(ring_shadow[ADDR_LENGTH]);
    applies_accepted++;
    written_since_apply = 1'b0;
    last_was_line = 1'b0;
  endtask

  // The rows before the last apply still hold one bank and the newest row the other, so this
  // apply of the same set must wait, and a second one must be refused meanwhile. The set is
  // unchanged, so the rows do not depend on when it is taken.
  task automatic reapply_same_set();
    logic [15:0] status;
    int          polls;

    ring_write(ADDR_CONTROL, 16'd1);
    ring_read(ADDR_STATUS, status);
    if (!status[BIT_PENDING])
      bench_fail($sformatf("apply with both banks in use was taken at once (status %02h)", status[7:0]));
    ring_write(ADDR_CONTROL, 16'd1);
    ring_read(ADDR_STATUS, status);
    if (!status[BIT_REFUSED] || !status[BIT_PENDING])
      bench_fail($sformatf("apply during a pending transfer not refused (status %02h)", status[7:0]));
    ring_write(ADDR_STATUS, 16'h0010);

    polls = 0;
    do begin
      ring_read(ADDR_STATUS, status);
      polls++;
      if (polls > POLL_LIMIT)
        bench_fail("apply with both banks in use never completed");
    end while (status[BIT_PENDING] || !status[BIT_READY]);
    if (status[BIT_REFUSED])
      bench_fail("apply refused flag did not clear");
    $display("lag_apply: apply of the same set waited %0d status reads for a free bank", polls);
    reapply_busy = 1'b0;
  endtask

  task automatic check_flags(input logic [3:0] expected);
    logic [15:0] status;

    drain();
    wait (!reapply_busy);
    ring_cycles(STATUS_SETTLE);
    if (test_name == "overrun" && overrun_window && !overrun_flag_checked) begin
      expected[3]          = 1'b1;
      overrun_flag_checked = 1'b1;
    end
    ring_read(ADDR_STATUS, status);
    if (status[3:0] !== expected)
      bench_fail($sformatf("status flags %04b, %04b expected", status[3:0], expected));
    ring_write(ADDR_STATUS, 16'h001F);
    ring_read(ADDR_STATUS, status);
    if (status[4:0] !== 5'd0)
      bench_fail($sformatf("status bits 4:0 read %05b after clearing", status[4:0]));
    last_was_line = 1'b0;
  endtask

  // Resets

  task automatic reset_garbage_pixels();
    // The core holds no set yet, so every one of these is ignored
    for (int i = 0; i < 16; i++) begin
      if (i > 0)
        @(negedge clk);
      pix_valid  = 1'b1;
      pix_first  = (i == 0 || i == 9);
      pix_data   = 12'($urandom);
      pix_strobe = 2'($urandom);
      pix_stamp  = 24'($urandom);
    end
    @(negedge clk);
    pixel_idle();
  endtask

  task automatic ring_after_release();
    logic [15:0] answer;

    // A frame in the first cycle after the release must be dropped whole
    ring_in_valid = 1'b1;
    ring_in_data  = header(4'd0, 1'b1, 1'b0, ADDR_LEAK);
    @(negedge ring_clk);
    ring_in_data  = 16'h00A5;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_read(ADDR_LEAK, answer);
    if (answer !== 16'd0)
      bench_fail($sformatf("frame sent during the ring reset release was executed (leak %04h)", answer));
    ring_read(ADDR_STATUS, answer);
    if (answer[6:4] !== 3'd0)
      bench_fail($sformatf("status %02h after ring reset", answer[7:0]));
  endtask

  task automatic pulse_resets(input bit core, input bit ring);
    end_pixels();
    wait (!reapply_busy);
    @(posedge clk);
    #1;
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #0.5;
    if (core && res_valid !== 1'b0)
      bench_fail("res_valid did not fall at the core reset");
    if (ring && ring_out_valid !== 1'b0)
      bench_fail("ring_out_valid did not fall at the ring reset");
    if (core) begin
      skip_to_reset_mark();
      exact             = 1'b1;
      row_pixel         = 0;
      core_resets++;
      lines_since_reset = 0;
      core_wait         = 1'b1;
    end
    #(RESET_NS);

    fork
      if (core) begin
        @(negedge clk);
        rst_n = 1'b1;
        reset_garbage_pixels();
      end
      if (ring) begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_after_release();
      end
    join
    last_was_line = 1'b0;
    note_progress();
  endtask

  task automatic wait_core_ready();
    // A stale core-ready bit can still be in status, so the count must read zero as well
    ring_cycles(STATUS_SETTLE);
    wait_status("core reset", 1'b1);
    core_wait = 1'b0;
    if (flags_stale) begin
      ring_write(ADDR_STATUS, 16'h001F);
      flags_stale = 1'b0;
    end
  endtask

  // The core is reset while a row reads the zero tail of a short line. The extra lines are not
  // in the case, so once the case's rows have drained only framing is checked up to the reset,
  // and the flags they raise are cleared afterwards.
  task automatic short_line_before_reset();
    drain();
    exact       = 1'b0;
    flags_stale = 1'b1;
    for (int i = 0; i < frame_length / 2; i++) begin
      @(negedge clk);
      pix_valid  = 1'b1;
      pix_first  = (i == 0);
      pix_data   = 12'($urandom);
      pix_strobe = (last_strobe == 2'd2) ? 2'd0 : last_strobe + 2'd1;
      pix_stamp  = last_stamp + stamp_step;
    end
    @(negedge clk);
    pix_first  = 1'b1;
    pix_strobe = 2'd3;
    idle_cycles(6);
  endtask

  // Release phase of the core reset

  // The time goes through a real variable, because the simulator truncates $realtime to whole
  // nanoseconds inside an integer cast
  function automatic longint now_ps();
    real now;

    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_until(input longint when);
    longint now;

    now = now_ps();
    if (when < now)
      bench_fail($sformatf("release trial %0d ps behind its schedule", now - when));
    if (when > now)
      #(real'(when - now) / 1000.0);
  endtask

  function automatic longint edge_after(input longint origin, input longint period, input longint after);
    return origin + ((after - origin) / period + 1) * period;
  endfunction

  task automatic measure_clocks();
    longint previous;
    longint a;
    longint b;
    longint rest;

    @(posedge clk);
    previous = now_ps();
    @(posedge clk);
    clk_origin_ps = now_ps();
    clk_period_ps = clk_origin_ps - previous;
    @(negedge clk);
    clk_low_ps = clk_period_ps - (now_ps() - clk_origin_ps);
    @(posedge ring_clk);
    previous = now_ps();
    @(posedge ring_clk);
    ring_origin_ps = now_ps();
    ring_period_ps = ring_origin_ps - previous;

    a = clk_period_ps;
    b = ring_period_ps;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    pattern_ps = clk_period_ps / a * ring_period_ps;
    if (pattern_ps > PATTERN_LIMIT)
      bench_fail($sformatf("clk and ring_clk repeat their phases only every %0d ps", pattern_ps));
  endtask

  // The release falls on a falling clk edge, with a ring_clk rising edge between the second and
  // third clk rising edges after it, placed within the given fractions of a clk period after the
  // second. The trial starts at the last ring_clk edge that leaves the minimum reset length.
  task automatic pick_release(input real low, input real high, output longint start,
                              output longint release_offset, output longint ring_offset);
    longint rise;
    longint second;
    longint third;
    longint ring_edge;
    longint release_time;

    rise = edge_after(clk_origin_ps, clk_period_ps, now_ps() + 1_000_000);
    for (longint tries = 0; tries <= pattern_ps / clk_period_ps; tries++) begin
      second    = rise + clk_period_ps;
      third     = second + clk_period_ps;
      ring_edge = edge_after(ring_origin_ps, ring_period_ps, second);
      if (ring_edge < third && real'(ring_edge - second) >= low * real'(clk_period_ps)
          && real'(ring_edge - second) <= high * real'(clk_period_ps)
          && edge_after(ring_origin_ps, ring_period_ps, third - 1) > third + clk_period_ps) begin
        release_time   = rise - clk_low_ps;
        start          = edge_after(ring_origin_ps, ring_period_ps,
                                    release_time - longint'(RESET_NS * 1000.0) - 1_000 - ring_period_ps);
        release_offset = release_time - start;
        ring_offset    = ring_edge - start;
        return;
      end
      rise += clk_period_ps;
    end
    bench_fail("no release phase with a ring_clk edge between the second and third clk edges");
  endtask

  // One core reset, then a full line whose first pixel arrives at the given clk edge. The times
  // are offsets from a ring_clk edge, and each trial starts a whole number of phase patterns
  // after the first, so both clocks stand exactly as they did then.
  task automatic release_trial(input longint start, input longint release_offset,
                               input longint edge_offset, output bit accepted);
    longint      begin_time;
    logic [15:0] count;
    logic [15:0] status;

    begin_time = start;
    if (now_ps() + 1_000 > begin_time)
      begin_time += (now_ps() + 1_000 - begin_time + pattern_ps - 1) / pattern_ps * pattern_ps;

    wait_until(begin_time + 1_000);
    if (ring_clk !== 1'b1)
      bench_fail("ring_clk is not where the measured phase pattern puts it");
    rst_n = 1'b0;
    #0.5;
    if (res_valid !== 1'b0)
      bench_fail("res_valid did not fall at the core reset");
    wait_until(begin_time + release_offset);
    rst_n = 1'b1;

    wait_until(begin_time + edge_offset - clk_low_ps / 2);
    for (int i = 0; i < frame_length; i++) begin
      if (i > 0)
        @(negedge clk);
      pix_valid  = 1'b1;
      pix_first  = (i == 0);
      pix_data   = 12'($urandom);
      pix_strobe = (i == 0) ? 2'd0 : 2'(noise());
      pix_stamp  = 24'($urandom);
    end
    @(negedge clk);
    pixel_idle();

    ring_cycles(STATUS_SETTLE);
    ring_read(ADDR_COUNT, count);
    ring_read(ADDR_STATUS, status);
    if (count > 16'd1)
      bench_fail($sformatf("line_count %0d after one line", count));
    if (!status[BIT_READY] || status[BIT_PENDING] || !status[BIT_CONFIGURED])
      bench_fail($sformatf("status %02h after a core reset: the applied set did not return",
                           status[7:0]));
    accepted          = count == 16'd1;
    lines_sent++;
    lines_since_reset = int'(count);
    phase_trials++;
    note_progress();
  endtask

  // Bisection for the first clk edge of the window at which a line is accepted
  task automatic first_accepting_edge(input longint start, input longint release_offset,
                                      input longint first_offset, input int edges,
                                      output longint found);
    int low;
    int high;
    int middle;
    bit accepted;

    release_trial(start, release_offset, first_offset, accepted);
    if (accepted)
      bench_fail($sformatf("line accepted %0.1f ns after its core reset was released",
                           real'(first_offset - release_offset) / 1000.0));
    release_trial(start, release_offset, first_offset + edges * clk_period_ps, accepted);
    if (!accepted)
      bench_fail($sformatf("no line accepted up to %0d ns after the core reset was released",
                           PHASE_WINDOW));

    low  = 0;
    high = edges;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      release_trial(start, release_offset, first_offset + middle * clk_period_ps, accepted);
      if (accepted)
        high = middle;
      else
        low = middle;
    end

    // Both sides of the step once more
    if (high + 1 < edges) begin
      release_trial(start, release_offset, first_offset + (high + 1) * clk_period_ps, accepted);
      if (!accepted)
        bench_fail($sformatf("line accepted at +%0.1f ns but not one clk edge later",
                             real'(first_offset + high * clk_period_ps) / 1000.0));
    end
    if (low > 0) begin
      release_trial(start, release_offset, first_offset + (low - 1) * clk_period_ps, accepted);
      if (accepted)
        bench_fail($sformatf("line refused at +%0.1f ns but accepted one clk edge earlier",
                             real'(first_offset + low * clk_period_ps) / 1000.0));
    end
    found = first_offset + high * clk_period_ps;
  endtask

  // Two releases one clk period apart whose third clk edges fall in the same ring_clk period.
  // A core that acted at the second edge would take its set a ring_clk period sooner after the
  // first release than after the second.
  task automatic release_pair(input real low, input real high, output string summary);
    longint start;
    longint first_release;
    longint ring_offset;
    longint first_edge;
    longint earlier;
    longint later;
    int     edges;

    pick_release(low, high, start, first_release, ring_offset);
    first_edge = first_release + clk_period_ps + clk_low_ps;
    edges      = int'(longint'(PHASE_WINDOW) * 1000 / clk_period_ps);
    first_accepting_edge(start, first_release, first_edge, edges, earlier);
    first_accepting_edge(start, first_release + clk_period_ps, first_edge, edges, later);

    summary = $sformatf("+%0.1f/+%0.1f ns for releases at +%0.1f/+%0.1f ns (ring_clk edge at +%0.1f ns)",
                        real'(earlier) / 1000.0, real'(later) / 1000.0,
                        real'(first_release) / 1000.0, real'(first_release + clk_period_ps) / 1000.0,
                        real'(ring_offset) / 1000.0);
    if (earlier != later)
      bench_fail({"core reset: first line accepted at ", summary, ", not at the same time"});
  endtask

  task automatic release_phase_sweep();
    string early;
    string late;

    end_pixels();
    measure_clocks();
    release_pair(0.15, 0.45, early);
    release_pair(0.55, 0.85, late);
    $display("release phase: first line accepted at %s and at %s after a ring_clk edge, %0d trials",
             early, late, phase_trials);
  endtask

  // Reset of the ring side at every cycle of an apply's transfer
  task automatic ring_reset_sweep();
    logic [15:0] status;
    logic [15:0] answer;

    for (int phase = 0; phase < 3; phase++) begin
      for (int delay = 0; delay < sweep_cycles; delay++) begin
        ring_write(ADDR_LENGTH, 16'(16 + 4 * ((phase + delay) % 8)));
        ring_write(ADDR_LEAK, 16'(delay));
        ring_write(ADDR_CONTROL, 16'd1);
        repeat (delay) @(posedge ring_clk);
        #(ring_reset_offsets[phase]);
        ring_rst_n = 1'b0;
        #0.5;
        if (ring_out_valid !== 1'b0)
          bench_fail("ring_out_valid did not fall at the ring reset");
        #(RESET_NS);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_after_release();

        ring_write(ADDR_LENGTH, 16'd64);
        ring_write(ADDR_CONTROL, 16'd1);
        wait_status($sformatf("apply after ring reset %0d cycles into a transfer", delay), 1'b0);
        ring_read(ADDR_STATUS, status);
        if (!status[BIT_CONFIGURED] || status[BIT_REFUSED])
          bench_fail($sformatf("apply after ring reset not taken (status %02h)", status[7:0]));
        ring_read(ADDR_LENGTH, answer);
      end
    end
    $display("ring reset sweep: %0d resets during transfers, all recovered", 3 * sweep_cycles);
  endtask

  // Apply the registers, then reset the ring side a given number of ring_clk edges later
  task automatic apply_with_ring_reset(input int delay, input int phase);
    end_pixels();
    wait (!reapply_busy);
    if (phase > 2)
      bench_fail($sformatf("ring reset offset %0d out of range", phase));
    ring_write(ADDR_CONTROL, 16'd1);
    repeat (delay) @(posedge ring_clk);
    #(ring_reset_offsets[phase]);
    ring_rst_n = 1'b0;
    #0.5;
    if (ring_out_valid !== 1'b0)
      bench_fail("ring_out_valid did not fall at the ring reset");
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_after_release();
    cut_phase = phase;
    cut_resets++;
    last_was_line = 1'b0;
    note_progress();
  endtask

  // Ring register checks

  task automatic ring_register_checks();
    logic [15:0] answer;

    for (int addr = 0; addr < 16; addr++) begin
      ring_read(4'(addr), answer);
      if (addr >= 14 && answer !== 16'd0)
        bench_fail($sformatf("address %0d reads %04h", addr, answer));
    end

    // Frames for other nodes pass untouched
    for (int hop = 1; hop < 16; hop++)
      ring_frame(header(4'(hop), 1'b1, 1'b0, 4'($urandom_range(0, 10))), 16'($urandom), answer);
    for (int hop = 0; hop < 16; hop++)
      ring_frame(header(4'(hop), hop % 2 == 0, 1'b1, 4'($urandom_range(0, 15))), 16'($urandom), answer);

    // Writes that must not land
    ring_write(4'd14, 16'hFFFF);
    ring_write(4'd15, 16'h1234);
    ring_write(ADDR_CONTROL, 16'd0);

    // Frames back to back
    @(negedge ring_clk);
    for (int addr = 0; addr < 16; addr++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = header(4'd0, 1'b0, 1'b0, 4'(addr));
      @(negedge ring_clk);
      ring_in_data  = 16'($urandom);
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    $display("ring register checks done");
  endtask

  // Command stream

  task automatic run_stream(input bit replay);
    int          index;
    logic [31:0] word;
    logic [31:0] count_word;

    index = 1;
    while (index <= stim_words) begin
      word = stim[index];
      if (test_name == "overrun" && hold_low && word[31:28] != 4'h3 && word[31:28] != 4'h6)
        hold_low = 1'b0;

      // The row in progress is held from the end of the lines before an apply to the next line
      if (test_name == "lag_apply" && last_was_line && applies_accepted > 0 && !replay
          && (word[31:28] == 4'h1 || word[31:28] == 4'h2 || word[31:28] == 4'h6)) begin
        hold_low         = 1'b1;
        hold_low_left    = 2500;
        hold_until_pixel = 100;
      end

      case (word[31:28])
        4'h1: begin
          if (replay) begin
            index++;
            continue;
          end
          end_pixels();
          wait (!reapply_busy);
          ring_write(word[19:16], word[15:0]);
          written_since_apply |= word[19:16] <= ADDR_LENGTH;
          if (test_name == "ring") begin
            logic [15:0] answer;
            ring_read(word[19:16], answer);
          end
          last_was_line = 1'b0;
          index++;
        end

        4'h2: begin
          if (!replay) begin
            if (test_name == "ring" && !word[0])
              ring_register_checks();
            apply(word[0]);
          end
          index++;
        end

        4'h3: begin
          count_word = stim[index + 1];
          if (count_word[31:28] != 4'h4)
            bench_fail($sformatf("case word %0d: count expected, found %08h", index + 1, count_word));
          if (core_wait)
            wait_core_ready();
          if (count_word[15:0] == 16'd0)
            bench_fail($sformatf("case word %0d: line without pixels", index));
          send_line(word[25:24], word[23:0], index + 2, int'(count_word[15:0]));
          index += 2 + int'(count_word[15:0]);
        end

        4'h6: begin
          end_pixels();
          if (test_name == "lag_apply" && stim[index + 1][31:28] == 4'h2 && applies_accepted > 0) begin
            hold_low_left += int'(word[19:0]) + apply_gap;
            idle_cycles(apply_gap);
          end
          idle_cycles(int'(word[19:0]));
          last_was_line = 1'b0;
          index++;
        end

        4'h7: begin
          if (replay)
            bench_fail("replay of a stream with resets");
          if (stim[index + 1][31:28] == 4'h8 && test_name == "reset_both") begin
            pulse_resets(1'b1, 1'b1);
            index += 2;
          end else begin
            if (test_name == "reset_core" && core_resets == 1)
              short_line_before_reset();
            pulse_resets(1'b1, 1'b0);
            index++;
          end
        end

        4'h8: begin
          if (replay)
            bench_fail("replay of a stream with resets");
          pulse_resets(1'b0, 1'b1);
          index++;
        end

        4'h9: begin
          drain();
          last_was_line = 1'b0;
          index++;
        end

        4'hA: begin
          if (!replay)
            check_flags(word[3:0]);
          index++;
        end

        4'hB: begin
          if (replay)
            bench_fail("replay of a stream with resets");
          apply_with_ring_reset(int'(word[7:0]), int'(word[11:8]));
          index++;
        end

        4'hF: begin
          end_pixels();
          return;
        end

        default: bench_fail($sformatf("case word %0d: unknown command %08h", index, word));
      endcase
    end
    bench_fail("command stream has no end");
  endtask

  // The row in progress at the overrun is held until the traffic has ended, so the first line
  // of the replay is the first to start after it and must begin a new fill by itself. The
  // rows of the replay then match the model's rows from the first one on. This holds only for
  // a case with a single apply and no resets.
  task automatic overrun_replay();
    int          applies;
    bit          resets;
    logic [3:0]  flags;
    logic [15:0] status;

    applies = 0;
    resets  = 1'b0;
    flags   = 4'd0;
    for (int index = 1; index <= stim_words; index++) begin
      if (stim[index][31:28] == 4'h2 && !stim[index][0])
        applies++;
      if (stim[index][31:28] == 4'h7 || stim[index][31:28] == 4'h8)
        resets = 1'b1;
      if (stim[index][31:28] == 4'hA)
        flags |= stim[index][3:0];
      if (stim[index][31:28] == 4'h3)
        index += 1 + int'(stim[index + 1][15:0]);
    end
    if (!overrun_window)
      bench_fail("the overrun window never opened");

    drain();
    if (row_pixel != 0)
      bench_fail($sformatf("row %0d ended with %0d results after the overrun", rows_received, row_pixel));
    if (!overrun_flag_checked) begin
      ring_cycles(STATUS_SETTLE);
      ring_read(ADDR_STATUS, status);
      if (status[3:0] !== {1'b1, flags[2:0]})
        bench_fail($sformatf("status flags %04b after the overrun window, %04b expected", status[3:0],
                             {1'b1, flags[2:0]}));
      ring_write(ADDR_STATUS, 16'h001F);
      overrun_flag_checked = 1'b1;
    end

    if (applies != 1 || resets) begin
      $display("overrun: no replay, the case has %0d applies%s", applies, resets ? " and resets" : "");
      return;
    end

    exact          = 1'b1;
    expected_index = 1;
    words_compared = 0;
    last_was_line  = 1'b0;
    run_stream(1'b1);
    drain();
    if (expected_index != row_words + 1)
      bench_fail($sformatf("replay after the overrun: %0d of %0d expected words received",
                           expected_index - 1, row_words));
    $display("overrun: replay matched all %0d expected words", row_words);

    ring_cycles(STATUS_SETTLE);
    ring_read(ADDR_STATUS, status);
    if (status[3:0] !== {1'b0, flags[2:0]})
      bench_fail($sformatf("status flags %04b after the replay, %04b expected", status[3:0],
                           {1'b0, flags[2:0]}));
  endtask

  // Random activity before the first reset

  task automatic random_start();
    fork
      for (int i = 0; i < 300; i++) begin
        @(negedge clk);
        pix_valid  = 1'($urandom);
        pix_first  = $urandom_range(0, 31) == 0;
        pix_data   = 12'($urandom);
        pix_strobe = 2'($urandom);
        pix_stamp  = 24'($urandom);
      end
      for (int i = 0; i < 50; i++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'($urandom);
        ring_in_data  = 16'($urandom);
      end
    join
    ring_in_valid = 1'b0;
    pixel_idle();
  endtask

  // Results and figures

  task automatic finish_case();
    logic [15:0] count;

    drain();
    wait (!reapply_busy);
    if (test_name == "overrun")
      overrun_replay();

    if (exact && expected_index != row_words + 1)
      bench_fail($sformatf("%0d of %0d expected words received (next expected row %0d)",
                           expected_index - 1, row_words, rows_received));
    if (row_pixel != 0)
      bench_fail($sformatf("output stopped inside row %0d after %0d results", rows_received, row_pixel));

    ring_cycles(STATUS_SETTLE);
    ring_read(ADDR_COUNT, count);
    if (count !== 16'(lines_since_reset))
      bench_fail($sformatf("line_count reads %0d, %0d lines were sent", count, lines_since_reset));
  endtask

  // Both resets between the cases of one run, so that each case starts as the first one did
  task automatic next_case(input string name);
    end_pixels();
    @(posedge clk);
    #1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #0.5;
    if (res_valid !== 1'b0 || ring_out_valid !== 1'b0)
      bench_fail("outputs did not fall at the resets between cases");
    #(RESET_NS);
    release_resets();

    exact             = 1'b1;
    expected_index    = 1;
    frame_length      = 0;
    row_pixel         = 0;
    lines_since_reset = 0;
    last_was_line     = 1'b0;
    core_wait         = 1'b0;
    flags_stale       = 1'b0;
    load_case(name);
    note_progress();
  endtask

  task automatic finish_run();
    longint worst;
    int     kept;
    int     taken;

    finish_case();

    if (test_name == "ring_mix") begin
      kept  = kept_count[0] + kept_count[1] + kept_count[2];
      taken = new_count[0] + new_count[1] + new_count[2];
      $display("ring mix: %0d ring resets in a transfer, old set kept %0d/%0d/%0d, new set taken %0d/%0d/%0d",
               cut_resets, kept_count[0], kept_count[1], kept_count[2], new_count[0], new_count[1],
               new_count[2]);
      if (kept + taken != cut_resets)
        bench_fail($sformatf("rows after %0d of %0d ring resets", kept + taken, cut_resets));
      // Without both outcomes no reset fell inside the transfer, and no mixture could have shown
      if (kept == 0 || taken == 0)
        bench_fail("the ring resets never left both the old set and the new one in the core");
    end

    if (test_name == "stalls") begin
      int covered;

      covered = 0;
      for (int i = 0; i < STALL_COMBOS; i++)
        covered += (stall_done[i] > 0);
      $display("stalls: %0d of %0d length and phase pairs", covered, STALL_COMBOS);
      if (covered != STALL_COMBOS)
        bench_fail("not every res_ready drop length met every word phase");
    end

    if (test_name == "workload") begin
      // One fill from the first line, so row r is produced while line r+4 arrives
      if (rows_received == 0 || rows_received + 4 != line_start_cycle.size())
        bench_fail($sformatf("%0d rows for %0d lines, no line timing", rows_received,
                             line_start_cycle.size()));
      worst = 0;
      for (int r = 0; r < rows_received; r++) begin
        if (row_end_cycle[r] - line_start_cycle[r + 4] > worst)
          worst = row_end_cycle[r] - line_start_cycle[r + 4];
      end
      $display("FIGURE line_cycles %0d", worst);
    end

    $display("lines %0d, rows %0d, results %0d, compared %0d, longest res_ready low %0d cycles",
             lines_sent, rows_received, results_received, words_compared, longest_low_run);
    $display("FIGURE cycles %0d", cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // Interface rules

  property result_held;
    @(posedge clk) disable iff (!rst_n || !checks_on)
      res_valid && !res_ready |=> res_valid && $stable(res_height) && $stable(res_albedo) && $stable(res_last);
  endproperty

  assert property (result_held)
    else bench_fail("res_ outputs changed while res_valid was high and res_ready low");

  assert property (@(posedge clk) disable iff (!checks_on) !rst_n |-> !res_valid)
    else bench_fail("res_valid high during core reset");

  assert property (@(posedge ring_clk) disable iff (!ring_checks_on) !ring_rst_n |-> !ring_out_valid)
    else bench_fail("ring_out_valid high during ring reset");

  // Main sequence

  task automatic release_resets();
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  initial begin
    failed            = 1'b0;
    checks_on         = 1'b0;
    ring_checks_on    = 1'b0;
    cycle             = 0;
    progress_cycle    = 0;
    lines_sent        = 0;
    lines_since_reset = 0;
    line_pixel        = 0;
    previous_line_pixels = 0;
    last_was_line     = 1'b0;
    last_strobe       = 2'd0;
    last_stamp        = 24'd0;
    stamp_step        = 24'd0;
    next_inner_gap    = 1;
    exact             = 1'b1;
    expected_index    = 1;
    frame_length      = 0;
    row_pixel         = 0;
    rows_received     = 0;
    results_received  = 0;
    words_compared    = 0;
    held              = 1'b0;
    held_word         = '0;
    draining          = 1'b0;
    hold_low          = 1'b0;
    hold_low_left     = 0;
    hold_cycles       = 0;
    hold_until_pixel  = 0;
    previous_ready    = 1'b1;
    window_position   = 0;
    window_lows       = 0;
    low_run           = 0;
    longest_low_run   = 0;
    segment_left      = 0;
    segment_kind      = 0;
    stall_state       = 0;
    stall_left        = 0;
    stall_combo       = 0;
    for (int i = 0; i < STALL_COMBOS; i++)
      stall_done[i] = 0;
    ring_edge_count    = 0;
    ring_accepting     = 1'b0;
    ring_seen_valid    = 1'b0;
    ring_seen_data     = '0;
    ring_seen_live     = 1'b0;
    ring_expect_header = 1'b1;
    ring_execute       = 1'b0;
    ring_execute_write = 1'b0;
    ring_execute_addr  = '0;
    shadow_clear();
    core_wait            = 1'b0;
    core_resets          = 0;
    flags_stale          = 1'b0;
    applies_accepted     = 0;
    written_since_apply  = 1'b0;
    reapply_started      = 1'b0;
    reapply_busy         = 1'b0;
    overrun_window       = 1'b0;
    overrun_flag_checked = 1'b0;
    ring_reset_offsets   = '{1.0, 17.3, 33.6};
    choice_open          = 1'b0;
    cut_phase            = 0;
    cut_resets           = 0;
    kept_count           = '{0, 0, 0};
    new_count            = '{0, 0, 0};
    phase_trials         = 0;

    read_options();
    void'($urandom(seed));
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk phase %0.1f ns", test_name, seed, period_ns,
             ring_phase_ns);
    load_case(case_names[0]);

    clk           = 1'b0;
    ring_clk      = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    res_ready     = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    pixel_idle();

    // The first reset comes before any clock edge. It is repeated once the synchronized resets
    // have risen, because a register with an asynchronous reset that starts low in simulation
    // sees no edge and keeps its initial value.
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    fork
      run_clock();
      run_ring_clock();
    join_none
    #1;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    release_resets();
    repeat (3) @(posedge ring_clk);
    if (test_name == "reset_both")
      random_start();
    @(posedge clk);
    #1;

    // Both resets together, from whatever state the design is in
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #0.5;
    checks_on      = 1'b1;
    ring_checks_on = 1'b1;
    #(RESET_NS);
    release_resets();
    note_progress();

    if (test_name == "reset_ring")
      ring_reset_sweep();

    run_stream(1'b0);
    if (test_name == "reset_phase")
      release_phase_sweep();
    for (int part = 1; part < case_names.size(); part++) begin
      finish_case();
      next_case(case_names[part]);
      run_stream(1'b0);
    end
    finish_run();
  end

endmodule
