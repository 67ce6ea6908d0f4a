// Unit test of the line-buffer manager with the kit SRAM model
`timescale 1ns/1ps

module psi_linebuf_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             stall = 1'b0;
  logic             pix_valid = 1'b0;
  logic             pix_first = 1'b0;
  logic [11:0]      pix_data = '0;
  logic [1:0]       pix_strobe = '0;
  logic [23:0]      pix_stamp = '0;
  logic             cfg_ready = 1'b0;
  logic             cfg_bank = 1'b0;
  logic [11:0]      cfg_line_length = 12'd16;
  logic             cfg_restart = 1'b0;
  logic [1:0]       bank_busy;
  logic             row_push;
  logic             line_start;
  logic [23:0]      line_stamp;
  logic             row_queued;
  logic             frac_valid = 1'b0;
  logic [7:0]       frac_b = '0;
  logic [7:0]       frac_c = '0;
  logic             flag_rotation;
  logic             flag_short;
  logic             flag_long;
  logic             flag_overrun;
  logic             out_valid;
  logic             out_first;
  logic             out_last;
  logic             out_bank;
  logic             out_first_row;
  logic [1:0]       out_strobe_a;
  logic [7:0]       out_frac_b;
  logic [7:0]       out_frac_c;
  logic [4:0][11:0] out_pix;

  always #5 clk = ~clk;

  psi_linebuf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .stall           (stall),
    .pix_valid       (pix_valid),
    .pix_first       (pix_first),
    .pix_data        (pix_data),
    .pix_strobe      (pix_strobe),
    .pix_stamp       (pix_stamp),
    .cfg_ready       (cfg_ready),
    .cfg_bank        (cfg_bank),
    .cfg_line_length (cfg_line_length),
    .cfg_restart     (cfg_restart),
    .bank_busy       (bank_busy),
    .row_push        (row_push),
    .line_start      (line_start),
    .line_stamp      (line_stamp),
    .row_queued      (row_queued),
    .frac_valid      (frac_valid),
    .frac_b          (frac_b),
    .frac_c          (frac_c),
    .flag_rotation   (flag_rotation),
    .flag_short      (flag_short),
    .flag_long       (flag_long),
    .flag_overrun    (flag_overrun),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_last        (out_last),
    .out_bank        (out_bank),
    .out_first_row   (out_first_row),
    .out_strobe_a    (out_strobe_a),
    .out_frac_b      (out_frac_b),
    .out_frac_c      (out_frac_c),
    .out_pix         (out_pix)
  );

  // Lines sent and rows expected
  typedef struct {
    int strobe;
    int length;
    int sent;
    int bank;
    int stamp;
    int first_cycle;
    int last_cycle;
  } line_t;

  typedef struct {
    int k;
    int length;
    int strobe_a;
    bit first_row;
    bit restart;
    bit middle;
    int bank;
    int frac_b;
    int frac_c;
    bit victim;
  } row_t;

  line_t lines [int];
  row_t  rows [int];
  int    pending [$];
  int    taken [$];
  int    lines_sent;
  int    lines_started;
  int    rows_pushed;
  int    rows_checked;
  int    rows_skipped;
  int    restart_rows;
  int    plain_rows;
  int    errors;
  int    cycle;

  // Reference state
  bit model_open;
  int model_strobe;
  int model_length;
  int model_sent;
  int model_fill;
  bit model_restart;
  bit model_hold;
  bit lanes_on_head;
  int reset_line;
  bit restart_begin;
  bit restart_sampled;
  bit push_sampled;
  bit push_previous;

  // Flag counts
  int seen_rotation;
  int seen_short;
  int seen_long;
  int seen_overrun;
  int expect_rotation;
  int expect_short;
  int expect_long;
  int sweep_overruns;
  int held_overruns;
  int overruns_before;

  int slot_x;
  int frac_countdown;
  int frac_row;
  int worst_tail;
  int worst_span;
  bit measure;

  int bank_tail [2];

  bit stall_random;
  bit stall_pulses;
  int stall_percent;
  bit stall_force;
  int stall_left;

  function automatic logic [11:0] pixel_value(int line, int x);
    int id;
    id = (line % 63) + 1;
    return 12'((id << 6) | ((x ^ (x >> 6)) & 63));
  endfunction

  function automatic logic [11:0] expected_pixel(int line, int x);
    if (x < lines[line].sent && x < lines[line].length) begin
      return pixel_value(line, x);
    end
    return 12'd0;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic model_reset();
    model_open    = 1'b0;
    model_strobe  = 0;
    model_length  = 0;
    model_sent    = 0;
    model_fill    = 0;
    model_restart = 1'b0;
    model_hold    = 1'b0;
    lanes_on_head = 1'b0;
    pending.delete();
    taken.delete();
  endtask

  // Line start: fill rule, push and flags
  task automatic on_line_start();
    int  k;
    bit  in_turn;
    bit  same;
    bit  continues;
    bit  push;
    bit  short_line;
    bit  rotation;
    int  fill_before;
    k = lines_started;
    lines_started++;
    if (line_stamp !== 24'(lines[k].stamp)) begin
      fail($sformatf("line %0d stamp %0h, expected %0h", k, line_stamp, lines[k].stamp));
    end
    in_turn    = model_open && lines[k].strobe != 3 && model_strobe != 3
              && lines[k].strobe == (model_strobe + 1) % 3;
    same       = model_open && lines[k].length == model_length;
    continues  = in_turn && same && model_sent == model_length && !model_restart;
    short_line = model_open && model_sent < model_length;
    rotation   = same && !in_turn;
    if (flag_short !== short_line) begin
      fail($sformatf("line %0d: flag_short %0d, expected %0d", k, flag_short, short_line));
    end
    if (flag_rotation !== rotation) begin
      fail($sformatf("line %0d: flag_rotation %0d, expected %0d", k, flag_rotation, rotation));
    end
    expect_short    += int'(short_line);
    expect_rotation += int'(rotation);
    if (model_restart && !model_hold) begin
      model_restart = 1'b0;
    end
    fill_before = model_fill;
    model_fill  = continues ? (model_fill == 5 ? 5 : model_fill + 1) : 1;
    push        = continues && fill_before >= 4;
    if (row_queued !== push) begin
      fail($sformatf("line %0d: row_queued %0d, expected %0d", k, row_queued, push));
    end
    if (push) begin
      rows[rows_pushed] = '{k: k, length: lines[k].length, strobe_a: lines[k - 2].strobe,
                            first_row: fill_before == 4 || restart_begin, restart: restart_begin,
                            middle: fill_before == 5, bank: lines[k].bank,
                            frac_b: -1, frac_c: -1, victim: 1'b0};
      pending.push_back(rows_pushed);
      frac_row       = rows_pushed;
      frac_countdown = 1 + ($urandom % 8);
      rows_pushed++;
    end
    model_open   = 1'b1;
    model_strobe = lines[k].strobe;
    model_length = lines[k].length;
    model_sent   = lines[k].sent;
  endtask

  // Line among k-4 to k-1 of the row with newest line k, by its buffer
  function automatic bit older_line(int line, int k);
    return line > k && (line - k) % 6 >= 2;
  endfunction

  // A later line in the buffer of line k itself
  function automatic bit newest_line(int line, int k);
    return line > k && (line - k) % 6 == 0;
  endfunction

  // Words of line k in its SRAM, past which a row reads zeros
  function automatic int line_words(int k);
    return ((lines[k].sent < lines[k].length ? lines[k].sent : lines[k].length) + 3) / 4;
  endfunction

  function automatic int lane_pointer(int buffer);
    case (buffer)
      0:       return int'(dut.g_reader[0].u_reader.pointer);
      1:       return int'(dut.g_reader[1].u_reader.pointer);
      2:       return int'(dut.g_reader[2].u_reader.pointer);
      3:       return int'(dut.g_reader[3].u_reader.pointer);
      4:       return int'(dut.g_reader[4].u_reader.pointer);
      default: return int'(dut.g_reader[5].u_reader.pointer);
    endcase
  endfunction

  // Overrun decision: a write into an older line of a row that the lanes have
  // not started, or into a word that the lanes have not fetched yet
  task automatic check_overrun();
    int line;
    int lanes_row;
    int pointer;
    int k;
    bit queued;
    bit lanes;
    bit needed;
    line      = lines_started - 1;
    queued    = 1'b0;
    lanes     = 1'b0;
    lanes_row = lanes_on_head ? pending[0] : (taken.size() != 0 ? taken[taken.size() - 1] : -1);
    if (dut.write_now && !model_hold) begin
      foreach (pending[i]) begin
        if (i > 0 || !lanes_on_head) begin
          queued |= older_line(line, rows[pending[i]].k);
        end
      end
      if (lanes_row >= 0) begin
        k       = rows[lanes_row].k;
        needed  = older_line(line, k) || (newest_line(line, k) && int'(dut.write_address) < line_words(k));
        pointer = lane_pointer((line - reset_line) % 6);
        lanes   = needed && pointer <= int'(dut.write_address) && pointer != rows[lanes_row].length / 4;
      end
    end
    if (dut.overrun !== (queued || lanes)) begin
      fail($sformatf("overrun %0d on line %0d, expected %0d (queued %0d, lanes %0d)", dut.overrun, line,
                     queued || lanes, queued, lanes));
    end
  endtask

  // Output slot against the row taken first
  task automatic on_slot();
    int    id;
    row_t  row;
    if (taken.size() == 0) begin
      fail("output slot without a row");
      return;
    end
    id  = taken[0];
    row = rows[id];
    if (bank_busy[out_bank] !== 1'b1) begin
      fail("bank of an output slot not busy");
    end
    if (out_first !== (slot_x == 0)) begin
      fail($sformatf("row k=%0d slot %0d: out_first %0d", row.k, slot_x, out_first));
    end
    if (out_last !== (slot_x == row.length - 1)) begin
      fail($sformatf("row k=%0d slot %0d: out_last %0d", row.k, slot_x, out_last));
    end
    if (!row.victim) begin
      for (int lane = 0; lane < 5; lane++) begin
        if (out_pix[lane] !== expected_pixel(row.k - 4 + lane, slot_x)) begin
          fail($sformatf("row k=%0d x=%0d lane %0d: %03h, expected %03h", row.k, slot_x, lane,
                         out_pix[lane], expected_pixel(row.k - 4 + lane, slot_x)));
        end
      end
      if (out_bank !== 1'(row.bank) || out_first_row !== row.first_row
          || out_strobe_a !== 2'(row.strobe_a) || out_frac_b !== 8'(row.frac_b)
          || out_frac_c !== 8'(row.frac_c)) begin
        fail($sformatf("row k=%0d x=%0d: descriptor fields", row.k, slot_x));
      end else if (slot_x == 0 && row.middle) begin
        restart_rows += int'(row.restart);
        plain_rows   += int'(!row.restart);
      end
    end
    slot_x++;
    if (out_last) begin
      bank_tail[out_bank] = 24;
      if (row.victim) begin
        rows_skipped++;
      end else begin
        rows_checked++;
      end
      if (measure) begin
        if ($test$plusargs("verbose")) begin
          $display("row k=%0d: line k first pixel %0d, last pixel %0d, last slot %0d", row.k,
                   lines[row.k].first_cycle, lines[row.k].last_cycle, cycle - 1);
        end
        if (cycle - 1 - lines[row.k].last_cycle > worst_tail) begin
          worst_tail = cycle - 1 - lines[row.k].last_cycle;
        end
        if (cycle - 1 - lines[row.k].first_cycle > worst_span) begin
          worst_span = cycle - 1 - lines[row.k].first_cycle;
        end
      end
      if ($test$plusargs("verbose")) begin
        $display("cycle %0d: row %0d (k=%0d) done", cycle, id, row.k);
      end
      taken.pop_front();
      slot_x = 0;
      if (taken.size() == 0 && pending.size() == 0) begin
        model_hold = 1'b0;
      end
    end
  endtask

  // Monitor, in decision order
  always @(posedge clk) begin
    cycle++;
    restart_begin   = restart_sampled;
    restart_sampled = cfg_restart;
    push_previous   = push_sampled;
    push_sampled    = rst_n && row_push;
    if (rst_n) begin
      if ($isunknown({out_valid, out_first, out_last, line_start, row_queued, row_push, bank_busy,
                      flag_rotation, flag_short, flag_long, flag_overrun})) begin
        fail("control output unknown");
      end

      // row_push is the push that row_queued shows one cycle later
      if (row_queued !== push_previous) begin
        fail($sformatf("row_queued %0d after row_push %0d", row_queued, push_previous));
      end

      // The restart stays up until a push takes it, as the core holds it
      if (row_push && cfg_restart) begin
        cfg_restart <= 1'b0;
      end

      // Every bank named by a row that is queued or running is busy
      foreach (pending[i]) begin
        if (bank_busy[rows[pending[i]].bank] !== 1'b1) begin
          fail($sformatf("bank %0d of queued row k=%0d not busy", rows[pending[i]].bank, rows[pending[i]].k));
        end
      end
      foreach (taken[i]) begin
        if (bank_busy[rows[taken[i]].bank] !== 1'b1) begin
          fail($sformatf("bank %0d of running row k=%0d not busy", rows[taken[i]].bank, rows[taken[i]].k));
        end
      end

      if (line_start) begin
        on_line_start();
      end else if (row_queued || flag_short || flag_rotation) begin
        fail("row_queued or a line flag outside a line start");
      end
      seen_rotation += int'(flag_rotation);
      seen_short    += int'(flag_short);
      seen_long     += int'(flag_long);
      if (out_valid && !stall) begin
        on_slot();
      end

      // A bank stays busy for 24 cycles without stall after its row has left
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_tail[bank] > 0) begin
          if (bank_busy[bank] !== 1'b1) begin
            fail($sformatf("bank %0d not busy %0d cycles before its tail ends", bank, bank_tail[bank]));
          end
          if (!stall) begin
            bank_tail[bank]--;
          end
        end
      end
      seen_overrun += int'(flag_overrun);
      if (flag_overrun && $test$plusargs("verbose")) begin
        $display("overrun flag at cycle %0d, line %0d", cycle, lines_started);
      end

      // Overrun: only the row in the lanes and the row in the unpack stage go on
      check_overrun();
      if (dut.overrun) begin
        int victim;
        bit unpack_goes_on;
        if ($test$plusargs("verbose")) begin
          $display("cycle %0d: overrun on line %0d, queued %0d, lanes %0d", cycle, lines_started - 1,
                   dut.write_now && |(dut.write_buffer & dut.queued_lines), |dut.reader_hit);
        end
        victim         = -1;
        unpack_goes_on = dut.row_active && !dut.row_end;
        if (dut.head_kept) begin
          victim = pending[0];
          pending.delete();
          pending.push_back(victim);
        end else begin
          pending.delete();
          if (unpack_goes_on) begin
            victim = taken[taken.size() - 1];
          end
        end
        if (victim >= 0) begin
          rows[victim].victim = 1'b1;
        end
        model_restart = 1'b1;
        model_hold    = dut.head_kept || unpack_goes_on;
      end
      if (dut.unpack_take) begin
        if (pending.size() == 0) begin
          fail("row taken with no row pending");
        end else begin
          if (rows[pending[0]].frac_b < 0 && !frac_valid) begin
            fail("row taken before its fractions");
          end
          taken.push_back(pending.pop_front());
          lanes_on_head = 1'b0;
          if ($test$plusargs("verbose")) begin
            $display("cycle %0d: unpack takes row %0d (k=%0d), %0d taken", cycle, taken[taken.size() - 1],
                     rows[taken[taken.size() - 1]].k, taken.size());
          end
        end
      end
      if (dut.fetch_take) begin
        if (pending.size() == 0 || lanes_on_head) begin
          fail("lanes start a row that is not at the head");
        end
        lanes_on_head = 1'b1;
      end
    end
  end

  // Reads that had to wait for a write on the same SRAM
  int deferred_reads;

  for (genvar buffer = 0; buffer < 6; buffer++) begin : g_deferred
    always @(posedge clk) begin
      if (rst_n && dut.g_reader[buffer].u_reader.fetch && !dut.g_reader[buffer].u_reader.padding
          && dut.g_reader[buffer].u_reader.write_request) begin
        deferred_reads++;
      end
    end
  end

  // Fractions, one to eight cycles after row_queued
  always @(negedge clk) begin
    frac_valid <= 1'b0;
    if (frac_countdown > 0) begin
      frac_countdown--;
      if (frac_countdown == 0) begin
        frac_valid           <= 1'b1;
        frac_b               <= 8'((frac_row * 37 + 11) & 255);
        frac_c               <= 8'((frac_row * 91 + 3) & 255);
        rows[frac_row].frac_b = (frac_row * 37 + 11) & 255;
        rows[frac_row].frac_c = (frac_row * 91 + 3) & 255;
      end
    end
  end

  // Stall in short bursts, or held
  always @(negedge clk) begin
    if (stall_force) begin
      stall <= 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      stall <= 1'b1;
    end else if (stall_pulses && cycle % 16 == 0) begin
      stall_left = (cycle / 16) % 4;
      stall <= 1'b1;
    end else if (stall_random && $urandom % 100 < stall_percent) begin
      stall_left = $urandom % 5;
      stall <= 1'b1;
    end else begin
      stall <= 1'b0;
    end
  end

  // One line at the pins
  // A restart is raised in the cycle the line begins (1) or in its middle (2)
  task automatic send_line(int strobe, int length, int sent, int bank, int gap_percent, int restart = 0);
    int index;
    index = lines_sent;
    if (cfg_ready) begin
      lines[index] = '{strobe: strobe, length: length, sent: sent, bank: bank,
                       stamp: (index * 1234567 + 89) & 24'hFFFFFF, first_cycle: 0, last_cycle: 0};
      if (sent > length) begin
        expect_long++;
      end
      lines_sent++;
    end
    for (int x = 0; x < sent; x++) begin
      while (gap_percent > 0 && $urandom % 100 < gap_percent) begin
        pix_valid  = 1'b0;
        pix_first  = $urandom % 2;
        pix_data   = 12'($urandom);
        pix_strobe = 2'($urandom);
        pix_stamp  = 24'($urandom);
        @(negedge clk);
      end
      pix_valid  = 1'b1;
      pix_first  = x == 0;
      pix_data   = pixel_value(index, x);
      pix_strobe = x == 0 ? 2'(strobe) : 2'($urandom);
      pix_stamp  = x == 0 ? 24'((index * 1234567 + 89) & 24'hFFFFFF) : 24'($urandom);
      if (cfg_ready && x == 0) begin
        lines[index].first_cycle = cycle + 1;
      end
      if (cfg_ready && x == sent - 1) begin
        lines[index].last_cycle = cycle + 1;
      end
      @(negedge clk);

      // The line takes its configuration in the cycle after its first pixel
      if (x == 0) begin
        cfg_line_length = 12'(length);
        cfg_bank        = 1'(bank);
      end
      if ((restart == 1 && x == 0) || (restart == 2 && x == sent / 2)) begin
        cfg_restart = 1'b1;
      end
    end
    pix_valid = 1'b0;
    pix_first = 1'b0;
  endtask


  task automatic idle(int cycles);
    repeat (cycles) begin
      pix_valid  = 1'b0;
      pix_first  = $urandom % 2;
      pix_data   = 12'($urandom);
      pix_strobe = 2'($urandom);
      pix_stamp  = 24'($urandom);
      @(negedge clk);
    end
  endtask

  // Stall from the given slot of the next row to be queued
  task automatic stall_at_slot(int slots);
    int row;
    row = rows_pushed;
    do begin
      @(posedge clk);
      #1;
    end while (!(taken.size() != 0 && taken[0] == row && slot_x == slots));
    stall_force = 1'b1;
  endtask

  // Five lines at N=128, the row of the fifth held after 50 slots
  task automatic held_fill(int newest_sent);
    for (int i = 0; i < 5; i++) begin
      if (i == 4) begin
        fork
          stall_at_slot(50);
        join_none
      end
      send_line(i % 3, 128, (i == 4) ? newest_sent : 128, 0, 0);
      idle(2);
    end
  endtask

  // Lines after a held fill, the first out of turn
  task automatic newer_lines(int count, int length, int sent, int last_sent, int bank);
    for (int i = 0; i < count; i++) begin
      send_line((i + 1) % 3, length, (i == count - 1) ? last_sent : sent, bank, 0);
      idle(2);
    end
  endtask

  // 50 cycles after the last pixel the stall ends, and every queued row must
  // leave without a further line
  task automatic release_held(string what);
    int guard;
    idle(48);
    stall_force = 1'b0;
    guard = 0;
    while ((pending.size() != 0 || taken.size() != 0) && guard < 1000) begin
      @(negedge clk);
      guard++;
    end
    if (taken.size() != 0) begin
      fail($sformatf("%s: row k=%0d stopped at slot %0d of %0d with the stall released", what,
                     rows[taken[0]].k, slot_x, rows[taken[0]].length));
    end else if (pending.size() != 0) begin
      fail($sformatf("%s: %0d queued rows not taken with the stall released", what, pending.size()));
    end
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((pending.size() != 0 || taken.size() != 0) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail($sformatf("rows did not drain: %0d pending, %0d taken", pending.size(), taken.size()));
    end
    idle(40);
  endtask

  initial begin
    int seed;
    int long_lines;
    int length;
    int strobe;
    int sent;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 7;
    end
    void'($urandom(seed));
    model_reset();
    #1;
    rst_n = 1'b0;
    @(negedge clk);
    idle(4);
    rst_n = 1'b1;
    idle(3);

    // No configuration yet, so this line is ignored
    send_line(0, 16, 16, 0, 0);
    idle(3);
    cfg_ready = 1'b1;
    idle(2);

    // N=16, rotation, a break, a short line and a long line
    stall_random  = 1'b1;
    stall_percent = 4;
    for (int i = 0; i < 7; i++) begin
      send_line(i % 3, 16, 16, i % 2, 20);
    end
    send_line(0, 16, 16, 1, 20);
    send_line(1, 16, 16, 0, 20);
    send_line(2, 16, 16, 0, 20);
    send_line(0, 16, 16, 1, 20);
    send_line(1, 16, 16, 1, 20);
    send_line(2, 16, 10, 0, 20);
    send_line(0, 16, 16, 0, 20);
    send_line(1, 16, 16, 1, 20);
    send_line(2, 16, 16, 0, 20);
    send_line(0, 16, 16, 1, 20);
    send_line(1, 16, 21, 0, 20);

    // N=32, a new length, then strobe 3 on a short line
    for (int i = 0; i < 7; i++) begin
      send_line(i % 3, 32, 32, i % 2, 20);
    end
    send_line(3, 32, 8, 1, 20);
    send_line(0, 32, 32, 0, 20);
    drain();
    stall_random = 1'b0;
    if (seen_overrun != 0) begin
      fail("overrun in the directed lines");
    end

    // Restarts in the middle of a fill, one raised as line 6 begins and one inside
    // line 8, which the push of line 9 takes
    for (int i = 0; i < 12; i++) begin
      send_line(i % 3, 16, 16, i % 2, 20, (i == 6) ? 1 : (i == 8) ? 2 : 0);
    end
    send_line(0, 16, 16, 0, 20);
    drain();
    if (restart_rows != 2 || plain_rows == 0) begin
      fail($sformatf("%0d restarted and %0d plain rows in the middle of a fill, expected 2 and some",
                     restart_rows, plain_rows));
    end

    // Overrun: stall held across several lines that arrive back to back
    for (int i = 0; i < 7; i++) begin
      send_line((i + 1) % 3, 16, 16, 0, 0);
    end
    fork
      begin
        stall_force = 1'b1;
        repeat (160) @(negedge clk);
        stall_force = 1'b0;
      end
      begin
        for (int i = 0; i < 20; i++) begin
          send_line((i + 2) % 3, 16, 16, 1, 0);
        end
      end
    join
    drain();
    if (seen_overrun != 1) begin
      fail($sformatf("%0d overruns after the held stall, expected 1", seen_overrun));
    end

    // Held stalls of several starts and lengths. A short line among them
    // leaves the oldest line of the row in the lanes whole, so the next line
    // overruns a queued row first.
    for (int delay = 0; delay < 32; delay += 8) begin
      for (int length = 32; length <= 96; length += 32) begin
        for (int cut = 0; cut < 2; cut++) begin
          for (int i = 0; i < 6; i++) begin
            send_line(i % 3, 16, 16, 0, 0);
          end
          fork
            begin
              repeat (delay) @(negedge clk);
              stall_force = 1'b1;
              repeat (length) @(negedge clk);
              stall_force = 1'b0;
            end
            begin
              for (int i = 0; i < 10; i++) begin
                send_line(i % 3, 16, (cut == 1 && i == 2) ? 2 : 16, 1, 0);
              end
            end
          join
          drain();
        end
      end
    end
    sweep_overruns = seen_overrun - 1;
    if (sweep_overruns == 0) begin
      fail("no overrun in the stall sweep");
    end

    // Stall pulses of one to four cycles move the lanes against the writer, so
    // that reads meet writes on the same SRAM
    stall_pulses = 1'b1;
    for (int i = 0; i < 16; i++) begin
      send_line(i % 3, 32, 32, i % 2, 0);
      idle(8);
    end
    send_line(0, 32, 32, 0, 0);
    drain();
    stall_pulses = 1'b0;
    if (deferred_reads == 0) begin
      fail("no read met a write");
    end
    if (seen_overrun != 1 + sweep_overruns) begin
      fail($sformatf("%0d overruns after the stall pulses", seen_overrun));
    end

    // Random lines: breaks, short and long lines, length changes, gaps and a
    // light stall that keeps the processing ahead of the input
    stall_random = 1'b1;
    length = 16;
    strobe = 0;
    for (int i = 0; i < 150; i++) begin
      if ($urandom % 25 == 0) begin
        length = 16 * (1 + $urandom % 3);
      end
      strobe = ($urandom % 20 == 0) ? $urandom % 4 : (strobe + 1) % 3;
      case ($urandom % 20)
        0:       sent = 1 + $urandom % (length - 1);
        1:       sent = length + 1 + $urandom % 8;
        default: sent = length;
      endcase
      send_line(strobe, length, sent, $urandom % 2, 30, (i % 11 == 5) ? 1 : (i % 13 == 7) ? 2 : 0);
      idle($urandom % 3);
    end

    // A line ends only at the next first pixel
    send_line((strobe + 1) % 3, length, length, 0, 30);
    drain();
    stall_random = 1'b0;
    if (seen_overrun != 1 + sweep_overruns) begin
      fail($sformatf("%0d overruns after the random lines", seen_overrun));
    end

    // Held rows whose newest line's buffer takes the sixth line after it. The
    // newer lines write only words that the lanes have fetched, or the zero tail
    // of a short newest line, so the row must come out exact once the stall ends,
    // without a further line.
    overruns_before = seen_overrun;
    held_fill(128);
    newer_lines(7, 128, 9, 9, 0);
    release_held("seven short lines");
    send_line(2, 128, 128, 0, 0);
    drain();
    held_fill(128);
    newer_lines(6, 32, 32, 32, 1);
    release_held("six lines of a new length");
    send_line(2, 32, 32, 1, 0);
    drain();
    held_fill(40);
    newer_lines(6, 128, 9, 128, 0);
    release_held("short newest line");
    send_line(2, 128, 128, 0, 0);
    drain();
    if (seen_overrun != overruns_before) begin
      fail($sformatf("%0d overruns from held rows that lost no word", seen_overrun - overruns_before));
    end

    // A full line in the buffer of a full newest line overwrites words that the
    // lanes have not fetched
    overruns_before = seen_overrun;
    held_fill(128);
    newer_lines(6, 128, 9, 128, 0);
    release_held("newest line overwritten");
    send_line(1, 128, 128, 0, 0);
    drain();
    held_overruns = seen_overrun - overruns_before;
    if (held_overruns != 1) begin
      fail($sformatf("%0d overruns from a held row whose newest line was overwritten, expected 1",
                     held_overruns));
    end

    // Reset, then lines back to back for the latency, N=16 and N=2048
    rst_n       = 1'b0;
    cfg_restart = 1'b0;
    idle(3);
    rst_n = 1'b1;
    model_reset();
    reset_line = lines_sent;
    idle(3);
    measure = 1'b1;
    for (int i = 0; i < 30; i++) begin
      send_line(i % 3, 16, 16, i % 2, 0);
    end
    send_line(0, 16, 16, 0, 0);
    drain();
    if (!$value$plusargs("long_lines=%d", long_lines)) begin
      long_lines = 7;
    end
    for (int i = 0; i < long_lines; i++) begin
      send_line(i % 3, 2048, 2048, i % 2, 0);
    end
    drain();

    // Every bank tail has run out
    if (bank_busy != 2'b00) begin
      fail("bank_busy still set when idle");
    end
    if (seen_rotation != expect_rotation || seen_short != expect_short || seen_long != expect_long) begin
      fail($sformatf("flags rotation %0d/%0d short %0d/%0d long %0d/%0d", seen_rotation,
                     expect_rotation, seen_short, expect_short, seen_long, expect_long));
    end
    if (seen_overrun != 1 + sweep_overruns + held_overruns) begin
      fail($sformatf("%0d overruns at the end", seen_overrun));
    end
    $display("lines %0d, rows pushed %0d, checked %0d, skipped %0d (overrun)", lines_started,
             rows_pushed, rows_checked, rows_skipped);
    $display("reads deferred by a write: %0d", deferred_reads);
    $display("rows in the middle of a fill: %0d restarted, %0d plain", restart_rows, plain_rows);
    if (restart_rows <= 2) begin
      fail("no restarted row among the random lines");
    end
    $display("flags: rotation %0d, short %0d, long %0d, overrun %0d", seen_rotation, seen_short,
             seen_long, seen_overrun);
    $display("back to back: last pixel in to last slot out at most %0d cycles", worst_tail);
    $display("N=2048: first pixel of line k in to last slot of row k-2 out at most %0d cycles", worst_span);
    if (worst_tail > 12) begin
      fail("latency from the last pixel above 12 cycles");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("psi_linebuf_tb.vcd");
      $dumpvars(0, psi_linebuf_tb);
    end
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
