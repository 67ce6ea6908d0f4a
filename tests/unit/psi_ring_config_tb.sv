// Unit test of the ring node and the configuration banks
`timescale 1ns/1ps

module psi_ring_config_tb;

  localparam real CLK_HALF  = 4.35;
  localparam real RING_HALF = 25.0;
  localparam real RESET_NS  = 201.0;

  localparam logic [3:0] ADDR_LEAK        = 4'd9;
  localparam logic [3:0] ADDR_LINE_LENGTH = 4'd10;
  localparam logic [3:0] ADDR_CONTROL     = 4'd11;
  localparam logic [3:0] ADDR_STATUS      = 4'd12;
  localparam logic [3:0] ADDR_LINE_COUNT  = 4'd13;
  localparam logic [3:0] ADDR_REVISION    = 4'd14;

  localparam int RESET_RING = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_BOTH = 2;

  typedef struct packed {
    logic [11:0]      length;
    logic [7:0]       leak;
    logic [8:0][15:0] coef;
  } set_t;

  // Clocks with a random phase
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #($urandom_range(1, 8699) / 1000.0);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #($urandom_range(1, 49999) / 1000.0);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Top-level wiring
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en    = 1'b0;
  logic scan_mode  = 1'b0;
  logic core_rst_n;
  logic ring_core_rst_n;

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data  = 16'd0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  logic         cfg_req;
  logic [164:0] cfg_data;
  logic         cfg_ack;
  logic         cfg_want;
  logic         stat_req;
  logic [20:0]  stat_data;
  logic         stat_ack;

  logic                  line_start    = 1'b0;
  logic                  flag_rotation = 1'b0;
  logic                  flag_short    = 1'b0;
  logic                  flag_long     = 1'b0;
  logic                  flag_overrun  = 1'b0;
  logic [1:0]            bank_busy;
  logic                  cfg_ready;
  logic                  cfg_bank;
  logic [11:0]           cfg_line_length;
  logic                  cfg_restart;
  logic [1:0][8:0][15:0] bank_coef;
  logic [1:0][7:0]       bank_leak;

  psi_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  psi_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_core_rst_n)
  );

  psi_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .cfg_want       (cfg_want),
    .stat_req       (stat_req),
    .stat_data      (stat_data),
    .stat_ack       (stat_ack)
  );

  psi_config u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .cfg_want        (cfg_want),
    .stat_req        (stat_req),
    .stat_data       (stat_data),
    .stat_ack        (stat_ack),
    .line_start      (line_start),
    .flag_rotation   (flag_rotation),
    .flag_short      (flag_short),
    .flag_long       (flag_long),
    .flag_overrun    (flag_overrun),
    .bank_busy       (bank_busy),
    .row_push        (1'b0),
    .cfg_ready       (cfg_ready),
    .cfg_bank        (cfg_bank),
    .cfg_line_length (cfg_line_length),
    .cfg_restart     (cfg_restart),
    .bank_coef       (bank_coef),
    .bank_leak       (bank_leak)
  );

  // Error count
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("%0.1f ns ERROR %s", $realtime, message);
    end
  endfunction

  // Ring output and word timing
  logic [15:0] out_queue[$];
  logic        last_in_valid   = 1'b0;
  logic        last_reset_high = 1'b0;

  always @(negedge ring_clk) begin
    if (!ring_core_rst_n && ring_out_valid) begin
      fail("ring_out_valid high during ring reset");
    end
    if (ring_core_rst_n && last_reset_high && ring_out_valid !== last_in_valid) begin
      fail("ring word did not leave one cycle after it arrived");
    end
    if (ring_out_valid) begin
      out_queue.push_back(ring_out_data);
    end
    last_in_valid   = ring_in_valid;
    last_reset_high = ring_core_rst_n;
  end

  // No unknown control output, in a four-state simulator
  always @(negedge clk) begin
    if ($realtime > 10.0) begin
      if ($isunknown({cfg_ack, cfg_want, stat_req, cfg_ready, cfg_bank, cfg_line_length})) begin
        fail("unknown control output on the core side");
      end
      if (stat_req && $isunknown(stat_data)) begin
        fail("unknown stat_data under a request");
      end
    end
  end

  always @(negedge ring_clk) begin
    if ($realtime > 10.0) begin
      if ($isunknown({cfg_req, stat_ack, ring_out_valid, ring_out_data})) begin
        fail("unknown control output on the ring side");
      end
      if (cfg_req && $isunknown(cfg_data)) begin
        fail("unknown cfg_data under a request");
      end
    end
  end

  // Bank contents seen by the core
  set_t known_sets[$];
  set_t last_current;
  set_t last_next;

  function automatic set_t core_bank(input logic bank);
    return {u_config.bank_length[bank], bank_leak[bank], bank_coef[bank]};
  endfunction

  function automatic logic is_known(input set_t value);
    foreach (known_sets[i]) begin
      if (known_sets[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (core_rst_n && cfg_ready) begin
      if (core_bank(u_config.current) !== last_current) begin
        last_current = core_bank(u_config.current);
        if (!is_known(last_current)) begin
          fail($sformatf("current bank holds a set never applied: %h", last_current));
        end
      end
      // In a write cycle the next-line bank loads at the coming edge
      if (u_config.write) begin
        if (cfg_line_length !== cfg_data[163:152]) begin
          fail("cfg_line_length differs from the set being written");
        end
      end else begin
        if (core_bank(cfg_bank) !== last_next) begin
          last_next = core_bank(cfg_bank);
          if (!is_known(last_next)) begin
            fail($sformatf("next-line bank holds a set never applied: %h", last_next));
          end
        end
        if (cfg_line_length !== last_next.length) begin
          fail("cfg_line_length differs from the next-line bank");
        end
      end
    end
  end

  // Line model
  // As in the line buffers, a line takes cfg_bank and cfg_line_length in the cycle it
  // begins and line_start follows one cycle later. Its row keeps the bank busy for a
  // while, and the bank must hold the same set all that time. A line early in a fill
  // queues no row (rowless).
  logic [1:0]  forced_busy   = 2'b00;
  int          row_cycles[2] = '{0, 0};
  logic        line_request  = 1'b0;
  logic        line_taken    = 1'b0;
  logic        taken_bank;
  logic [11:0] taken_length;
  bit          traffic       = 1'b0;
  bit          rowless       = 1'b0;
  int          reset_epoch   = 0;
  int          lines_checked = 0;
  int          lines_on_write = 0;
  int          dropped_writes = 0;

  assign bank_busy = forced_busy | {row_cycles[1] != 0, row_cycles[0] != 0};

  always @(negedge clk) begin
    if ((line_request || (traffic && $urandom_range(0, 7) == 0)) && core_rst_n && cfg_ready) begin
      line_taken   = 1'b1;
      taken_bank   = cfg_bank;
      taken_length = cfg_line_length;
      if (u_config.write) begin
        lines_on_write++;
      end
    end
    if (u_config.armed && u_config.request_sync && u_config.promote) begin
      dropped_writes++;
    end
    if (core_rst_n && u_config.write && bank_busy[u_config.target]) begin
      fail($sformatf("bank %0d written while busy", u_config.target));
    end
    line_request = 1'b0;
  end

  task automatic check_row(input logic bank, input set_t snapshot, input int cycles, input int epoch);
    repeat (cycles) begin
      @(posedge clk);
    end
    #2;
    if (epoch == reset_epoch) begin
      lines_checked++;
      if (core_bank(bank) !== snapshot) begin
        fail($sformatf("bank %0d changed while a row used it", bank));
      end
    end
  endtask

  always @(posedge clk) begin
    int busy;
    #1;
    for (int b = 0; b < 2; b++) begin
      if (row_cycles[b] != 0) begin
        row_cycles[b]--;
      end
    end
    line_start = line_taken;
    if (line_taken && !rowless) begin
      busy = $urandom_range(2, 40);
      if (core_bank(taken_bank).length !== taken_length) begin
        fail($sformatf("line took length %0d from bank %0d, which holds %0d", taken_length, taken_bank, core_bank(taken_bank).length));
      end
      if (row_cycles[taken_bank] < busy) begin
        row_cycles[taken_bank] = busy;
      end
      fork
        check_row(taken_bank, core_bank(taken_bank), busy, reset_epoch);
      join_none
    end
    line_taken = 1'b0;
  end

  // Ring driver
  task automatic drive(input logic valid, input logic [15:0] word);
    @(posedge ring_clk);
    #2;
    ring_in_valid = valid;
    ring_in_data  = word;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, 16'($urandom));
    end
  endtask

  function automatic logic [15:0] header(input logic [3:0] hop, input logic write, input logic done, input logic [3:0] addr);
    return {hop, write, done, 6'($urandom), addr};
  endfunction

  function automatic logic [15:0] header_after(input logic [15:0] head);
    if (head[10]) begin
      return head;
    end
    if (head[15:12] != 4'd0) begin
      return {head[15:12] - 4'd1, head[11:0]};
    end
    return head | 16'h0400;
  endfunction

  task automatic take(output logic [15:0] word);
    int waited;
    waited = 0;
    while (out_queue.size() == 0) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 8) begin
        fail("ring word missing");
        word = 16'hxxxx;
        return;
      end
    end
    word = out_queue.pop_front();
  endtask

  // Frames back to back, then the words that came out
  task automatic burst(input logic [15:0] heads[$], input logic [15:0] datas[$], output logic [15:0] results[$]);
    logic [15:0] head_out;
    logic [15:0] data_out;
    results = {};
    foreach (heads[i]) begin
      drive(1'b1, heads[i]);
      drive(1'b1, datas[i]);
    end
    idle(1);
    foreach (heads[i]) begin
      take(head_out);
      take(data_out);
      if (head_out !== header_after(heads[i])) begin
        fail($sformatf("header %h left as %h", heads[i], head_out));
      end
      results.push_back(data_out);
    end
  endtask

  task automatic access(input logic [15:0] head, input logic [15:0] data, output logic [15:0] data_out);
    logic [15:0] results[$];
    burst('{head}, '{data}, results);
    data_out = results[0];
  endtask

  task automatic ring_write(input logic [3:0] addr, input logic [15:0] value);
    logic [15:0] data_out;
    access(header(4'd0, 1'b1, 1'b0, addr), value, data_out);
    if (data_out !== value) begin
      fail($sformatf("write data %h left as %h", value, data_out));
    end
  endtask

  task automatic ring_read(input logic [3:0] addr, output logic [15:0] value);
    access(header(4'd0, 1'b0, 1'b0, addr), 16'($urandom), value);
  endtask

  task automatic expect_read(input logic [3:0] addr, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: address %0d read %h, expected %h", what, addr, value, expected));
    end
  endtask

  // Sets
  function automatic set_t random_set();
    set_t value;
    for (int i = 0; i < 9; i++) begin
      value.coef[i] = 16'($urandom);
    end
    value.leak   = 8'($urandom);
    value.length = 12'(4 * $urandom_range(4, 512));
    return value;
  endfunction

  task automatic write_set(input set_t value);
    logic [15:0] heads[$];
    logic [15:0] datas[$];
    logic [15:0] results[$];
    for (int i = 0; i < 9; i++) begin
      heads.push_back(header(4'd0, 1'b1, 1'b0, 4'(i)));
      datas.push_back(value.coef[i]);
    end
    heads.push_back(header(4'd0, 1'b1, 1'b0, ADDR_LEAK));
    datas.push_back({8'($urandom), value.leak});
    heads.push_back(header(4'd0, 1'b1, 1'b0, ADDR_LINE_LENGTH));
    datas.push_back({4'($urandom), value.length});
    burst(heads, datas, results);
    foreach (results[i]) begin
      if (results[i] !== datas[i]) begin
        fail("write data changed in a burst");
      end
    end
  endtask

  task automatic apply();
    ring_write(ADDR_CONTROL, {15'($urandom), 1'b1});
  endtask

  task automatic read_status(output logic [7:0] status);
    logic [15:0] value;
    ring_read(ADDR_STATUS, value);
    if (value[15:9] !== 7'd0) begin
      fail("status bits 15:9 not zero");
    end
    status = value[7:0];
  endtask

  task automatic wait_idle();
    logic [7:0] status;
    for (int i = 0; i < 100; i++) begin
      read_status(status);
      if (!status[6]) begin
        return;
      end
    end
    fail("transfer still pending after 100 status reads");
  endtask

  task automatic check_bank(input logic bank, input set_t expected, input string what);
    if (core_bank(bank) !== expected) begin
      fail($sformatf("%s: bank %0d holds %h, expected %h", what, bank, core_bank(bank), expected));
    end
  endtask

  // Core side stimulus
  task automatic line_starts(input int count);
    repeat (count) begin
      @(posedge clk);
      #2;
      line_request = 1'b1;
      repeat (2) begin
        @(posedge clk);
      end
      #2;
      repeat ($urandom_range(0, 3)) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic pulse_flags(input logic [3:0] flags);
    @(posedge clk);
    #1;
    {flag_overrun, flag_long, flag_short, flag_rotation} = flags;
    @(posedge clk);
    #1;
    {flag_overrun, flag_long, flag_short, flag_rotation} = 4'd0;
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    #2;
  endtask

  // Apply a set and make it current in the core
  set_t current_set;

  task automatic install(input set_t value);
    known_sets.push_back(value);
    write_set(value);
    apply();
    wait_idle();
    if (u_config.pending) begin
      line_starts(1);
    end
    if (!cfg_ready || u_config.pending || cfg_bank !== u_config.current) begin
      fail("core did not take the set as current");
    end
    check_bank(cfg_bank, value, "install");
    current_set = value;
  endtask

  // Status must follow the core within a few ring cycles
  task automatic check_status_copy(input string what);
    logic [7:0]  status;
    logic [15:0] count;
    wait_ring(12);
    read_status(status);
    ring_read(ADDR_LINE_COUNT, count);
    if (status[7] !== cfg_ready) begin
      fail($sformatf("%s: core ready bit %b, core has %b", what, status[7], cfg_ready));
    end
    if (count !== u_config.line_count) begin
      fail($sformatf("%s: line count %0d, core has %0d", what, count, u_config.line_count));
    end
  endtask

  // Reset sweep over a transfer
  int outcome_old;
  int outcome_new;

  task automatic assert_reset(input int kind);
    if (kind != RESET_CORE) begin
      ring_rst_n = 1'b0;
    end
    if (kind != RESET_RING) begin
      rst_n         = 1'b0;
      forced_busy   = 2'b00;
      row_cycles    = '{0, 0};
      line_taken    = 1'b0;
      reset_epoch++;
    end
  endtask

  // Core reset across a status transfer
  // The held status word must not change while the core is in reset, so the ring side
  // keeps the core's last report until the first one after the release. The reset falls
  // from 0 to about 420 ns after a line start, which spans a whole status handshake.
  int status_cuts;

  task automatic status_reset_sweep(input int steps, input real step_ns);
    for (int step = 0; step < steps; step++) begin
      logic [15:0] count;
      logic [15:0] results[$];
      real         offset;

      offset = step * step_ns;
      line_starts(2);
      ring_write(ADDR_STATUS, 16'h001f);
      check_status_copy("before a core reset in a status transfer");
      ring_read(ADDR_LINE_COUNT, count);
      expect_read(ADDR_STATUS, 16'h00a0, "before a core reset in a status transfer");

      // One line start, then the core reset
      @(posedge clk);
      #2;
      line_request = 1'b1;
      @(posedge line_start);
      #(offset);
      if ((u_ring_node.u_stat_request_sync.first || u_ring_node.stat_request_sync) && !stat_ack) begin
        status_cuts++;
      end
      assert_reset(RESET_CORE);

      // Status, then line_count, read from the first ring_clk edge of the reset on
      fork
        begin
          #(RESET_NS);
          rst_n = 1'b1;
        end
        burst('{header(4'd0, 1'b0, 1'b0, ADDR_STATUS), header(4'd0, 1'b0, 1'b0, ADDR_LINE_COUNT)},
              '{16'($urandom), 16'($urandom)}, results);
      join
      if (results[0] !== 16'h00a0) begin
        fail($sformatf("core reset %0.1f ns after a line start: status reads %h in the reset, 00a0 expected",
                       offset, results[0]));
      end
      if (results[1] !== count && results[1] !== count + 16'd1) begin
        fail($sformatf("core reset %0.1f ns after a line start: line_count reads %0d, %0d or %0d expected",
                       offset, results[1], count, count + 16'd1));
      end

      // The set returns and status follows the core again
      for (int i = 0; i < 200 && !cfg_ready; i++) begin
        @(posedge clk);
      end
      wait_idle();
      check_status_copy("after a core reset in a status transfer");
    end
  endtask

  task automatic sweep(input int kind, input int steps, input real step_ns);
    for (int step = 0; step < steps; step++) begin
      set_t       old_set;
      set_t       new_set;
      int         stretch;
      real        offset;
      logic [7:0] status;
      logic [15:0] value;

      old_set    = current_set;
      new_set    = random_set();
      known_sets = '{old_set, new_set};
      offset     = -40.0 + step * step_ns;
      stretch    = (step % 2 == 1) ? $urandom_range(50, 300) : 0;
      write_set(new_set);

      // Apply, with the reset starting offset ns after the apply edge
      if (stretch != 0) begin
        forced_busy[!u_config.current] = 1'b1;
      end
      drive(1'b1, header(4'd0, 1'b1, 1'b0, ADDR_CONTROL));
      drive(1'b1, 16'd1);
      fork
        begin
          #(48.0 + offset);
          assert_reset(kind);
          #(RESET_NS);
          @(posedge ring_clk);
          #2;
          ring_rst_n = 1'b1;
          rst_n      = 1'b1;
        end
        begin
          if (stretch != 0) begin
            #(48.0 + stretch);
            forced_busy = 2'b00;
          end
        end
        begin
          idle(1);
        end
      join
      out_queue = {};

      // First frame header arrives on the first edge after the ring reset
      idle(1);
      ring_read(ADDR_STATUS, value);
      if (kind != RESET_CORE && value[5:0] !== 6'd0) begin
        fail($sformatf("status %h in the first frame after a ring reset", value));
      end

      case (kind)
        RESET_RING: begin
          wait_idle();
          read_status(status);
          if (status[5]) begin
            fail("configured after a ring reset");
          end
          if (!cfg_ready) begin
            fail("core lost its set on a ring reset");
          end else if (u_config.pending) begin
            check_bank(cfg_bank, new_set, "ring reset, pending");
            check_bank(u_config.current, old_set, "ring reset, current");
            outcome_new++;
          end else begin
            check_bank(u_config.current, old_set, "ring reset, no capture");
            outcome_old++;
          end
        end
        RESET_CORE: begin
          for (int i = 0; i < 200 && !cfg_ready; i++) begin
            @(posedge clk);
          end
          wait_idle();
          if (!cfg_ready || u_config.pending || u_config.current) begin
            fail("core did not take the applied set after its reset");
          end
          check_bank(1'b0, new_set, "core reset");
        end
        default: begin
          wait_ring(20);
          wait_idle();
          read_status(status);
          if (cfg_ready || !cfg_want || status[5]) begin
            fail("set transferred after both resets without an apply");
          end
        end
      endcase

      // The handshake must work again
      install(random_set());
      check_status_copy("after reset");
    end
  endtask

  // Test sequence
  initial begin
    logic [15:0] value;
    logic [15:0] heads[$];
    logic [15:0] datas[$];
    logic [15:0] results[$];
    logic [15:0] expected[$];
    logic [7:0]  status;
    set_t        set_a;
    set_t        set_b;
    set_t        set_c;
    set_t        set_d;
    set_t        set_e;
    set_t        set_f;
    real         started;
    logic [11:0] bad_lengths[6];

    // Resets
    #300;
    @(posedge ring_clk);
    #2;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(6);
    if (cfg_ready || !cfg_want) begin
      fail("core should ask for a set after reset");
    end
    check_status_copy("reset");
    expect_read(ADDR_STATUS, 16'd0, "status after reset");

    // Register write and read back
    for (int i = 0; i < 11; i++) begin
      value = 16'($urandom);
      ring_write(4'(i), value);
      if (i == 9) begin
        value = {8'd0, value[7:0]};
      end
      if (i == 10) begin
        value = {4'd0, value[11:0]};
      end
      expect_read(4'(i), value, "read back");
    end
    ring_write(ADDR_CONTROL, 16'hfffe);
    expect_read(ADDR_CONTROL, 16'd0, "control");
    ring_write(ADDR_REVISION, 16'hbeef);
    expect_read(ADDR_REVISION, 16'h0105, "revision");
    expect_read(4'd15, 16'd0, "unknown address");
    ring_write(ADDR_LINE_COUNT, 16'h1234);
    expect_read(ADDR_LINE_COUNT, 16'd0, "line count write");
    expect_read(ADDR_STATUS, 16'd0, "status after writes");

    // Hop and done handling, frames back to back
    ring_write(4'd0, 16'h1111);
    ring_write(4'd4, 16'h4444);
    access(header(4'd3, 1'b1, 1'b0, 4'd0), 16'h5a5a, value);
    if (value !== 16'h5a5a) begin
      fail("passing write frame changed its data");
    end
    access(header(4'd1, 1'b0, 1'b0, 4'd0), 16'h7777, value);
    if (value !== 16'h7777) begin
      fail("passing read frame changed its data");
    end
    access(header(4'd0, 1'b1, 1'b1, 4'd0), 16'h3c3c, value);
    if (value !== 16'h3c3c) begin
      fail("done frame changed its data");
    end
    access(header(4'd15, 1'b0, 1'b1, 4'd0), 16'h0f0f, value);
    if (value !== 16'h0f0f) begin
      fail("done frame with a hop count changed its data");
    end
    expect_read(4'd0, 16'h1111, "register written by a passing frame");
    heads = '{header(4'd0, 1'b0, 1'b0, 4'd0),
              header(4'd2, 1'b1, 1'b0, 4'd4),
              header(4'd0, 1'b0, 1'b1, 4'd4),
              header(4'd0, 1'b1, 1'b0, 4'd4),
              header(4'd0, 1'b0, 1'b0, 4'd4)};
    datas = '{16'haaaa, 16'hbbbb, 16'hcccc, 16'hdddd, 16'heeee};
    burst(heads, datas, results);
    expected = '{16'h1111, 16'hbbbb, 16'hcccc, 16'hdddd, 16'hdddd};
    if (results != expected) begin
      fail($sformatf("burst of mixed frames gave %p", results));
    end

    // Applies with an invalid line length
    bad_lengths = '{12'd0, 12'd12, 12'd18, 12'd2050, 12'd2052, 12'd4092};
    foreach (bad_lengths[i]) begin
      ring_write(ADDR_LINE_LENGTH, {4'd0, bad_lengths[i]});
      apply();
      expect_read(ADDR_STATUS, 16'h0110, "invalid length refused");
      ring_write(ADDR_STATUS, 16'h0010);
      expect_read(ADDR_STATUS, 16'h0100, "refused bit cleared");
      ring_write(ADDR_STATUS, 16'h0100);
      expect_read(ADDR_STATUS, 16'h0000, "length refused bit cleared");
    end
    if (cfg_ready) begin
      fail("core took a refused set");
    end

    // First apply goes to bank 0 at once
    set_a        = random_set();
    set_a.length = 12'd16;
    known_sets.push_back(set_a);
    write_set(set_a);
    apply();
    read_status(status);
    if (!status[5]) begin
      fail("not configured after an apply");
    end
    wait_idle();
    if (!cfg_ready || cfg_bank !== 1'b0 || cfg_want) begin
      fail("first set not current in bank 0");
    end
    check_bank(1'b0, set_a, "first apply");
    if (cfg_line_length !== 12'd16 || cfg_data[163:0] !== set_a) begin
      fail("first apply length or applied set wrong");
    end
    check_status_copy("first apply");

    // Second apply waits in bank 1 for a line start
    set_b        = random_set();
    set_b.length = 12'd2048;
    known_sets.push_back(set_b);
    write_set(set_b);
    apply();
    ring_write(4'd0, ~set_b.coef[0]);
    wait_idle();
    if (cfg_data[163:0] !== set_b) begin
      fail("register write after an apply changed the applied set");
    end
    if (cfg_bank !== 1'b1 || !u_config.pending || cfg_line_length !== 12'd2048) begin
      fail("second set not pending in bank 1");
    end
    check_bank(1'b1, set_b, "second apply");
    check_bank(1'b0, set_a, "second apply keeps the first");
    line_starts(1);
    if (u_config.current !== 1'b1 || u_config.pending || cfg_bank !== 1'b1) begin
      fail("line start did not make bank 1 current");
    end

    // A second capture before the line start overwrites the pending bank
    set_c = random_set();
    set_d = random_set();
    known_sets.push_back(set_c);
    known_sets.push_back(set_d);
    write_set(set_c);
    apply();
    wait_idle();
    check_bank(1'b0, set_c, "third apply");
    write_set(set_d);
    apply();
    wait_idle();
    check_bank(1'b0, set_d, "overwrite of the pending bank");
    check_bank(1'b1, set_b, "overwrite keeps the current bank");
    line_starts(1);
    if (u_config.current !== 1'b0 || u_config.pending) begin
      fail("line start did not make bank 0 current");
    end

    // Busy bank holds the acknowledge, and a second apply is refused
    set_e = random_set();
    set_f = random_set();
    known_sets.push_back(set_e);
    forced_busy[1] = 1'b1;
    write_set(set_e);
    apply();
    for (int i = 0; i < 5; i++) begin
      read_status(status);
      if (!status[6]) begin
        fail("transfer not pending while the bank is busy");
      end
    end
    write_set(set_f);
    apply();
    read_status(status);
    if (!status[4] || !status[6]) begin
      fail("apply while pending not refused");
    end
    if (cfg_data[163:0] !== set_e) begin
      fail("refused apply changed the applied set");
    end
    forced_busy[1] = 1'b0;
    wait_idle();
    check_bank(1'b1, set_e, "delayed capture");
    check_bank(1'b0, set_d, "delayed capture keeps the current bank");
    ring_write(ADDR_STATUS, 16'h00ff);
    read_status(status);
    if (status[4:0] !== 5'd0 || !status[5] || status[6] || !status[7]) begin
      fail($sformatf("status %h after clearing", status));
    end

    // A line that takes the pending bank in the arm cycle drops the write into it
    set_c = random_set();
    known_sets.push_back(set_c);
    forced_busy[1] = 1'b1;
    write_set(set_c);
    apply();
    started = $realtime;
    while (!u_config.request_sync && $realtime - started < 1000.0) begin
      @(posedge clk);
    end
    @(posedge clk);
    #2;
    forced_busy[1] = 1'b0;
    line_request   = 1'b1;
    wait_idle();
    if (u_config.current !== 1'b1 || !u_config.pending || cfg_bank !== 1'b0) begin
      fail("capture beside a line taking the pending bank went to the wrong bank");
    end
    check_bank(1'b1, set_e, "bank taken by the line kept");
    check_bank(1'b0, set_c, "capture after the promotion");
    line_starts(1);
    current_set = set_c;

    // A line beginning in each cycle around a capture, with and without a pending
    // set and a row, while the current bank is busy
    for (int i = 0; i < 32; i++) begin
      rowless = i >= 16;
      if (i % 2 == 1) begin
        set_c = random_set();
        known_sets.push_back(set_c);
        write_set(set_c);
        apply();
        wait_idle();
      end
      set_c = random_set();
      known_sets.push_back(set_c);
      write_set(set_c);
      forced_busy[u_config.current] = 1'b1;
      drive(1'b1, header(4'd0, 1'b1, 1'b0, ADDR_CONTROL));
      drive(1'b1, 16'd1);
      fork
        idle(1);
        begin
          do begin
            @(posedge clk);
            #2;
          end while (!(u_config.u_request_sync.first && !u_config.request_sync));
          repeat ((i / 2) % 4) begin
            @(posedge clk);
            #2;
          end
          line_request = 1'b1;
          repeat (40) begin
            @(posedge clk);
          end
          #2;
          forced_busy = 2'b00;
        end
      join
      take(value);
      take(value);
      wait_idle();
      line_starts(1);
      check_bank(u_config.current, set_c, "capture beside a line");
      current_set = set_c;
    end
    rowless = 1'b0;

    // Applies under line traffic
    traffic = 1'b1;
    for (int i = 0; i < 40; i++) begin
      set_c = random_set();
      if (i % 4 == 0) begin
        set_c.length = current_set.length;
      end
      known_sets.push_back(set_c);
      write_set(set_c);
      apply();
      wait_idle();
      current_set = set_c;
    end
    wait_idle();
    traffic = 1'b0;
    repeat (60) begin
      @(posedge clk);
    end
    line_starts(1);
    check_bank(u_config.current, current_set, "last set under traffic");
    if (u_config.pending) begin
      fail("set still pending after traffic");
    end

    // Flags and line count
    pulse_flags(4'b0001);
    wait_ring(12);
    expect_read(ADDR_STATUS, 16'h00a1, "rotation flag");
    pulse_flags(4'b1010);
    line_starts(5);
    check_status_copy("line starts");
    expect_read(ADDR_STATUS, 16'h00ab, "short and overrun flags");
    ring_write(ADDR_STATUS, 16'h0009);
    expect_read(ADDR_STATUS, 16'h00a2, "flags cleared");
    ring_write(ADDR_STATUS, 16'h0002);
    expect_read(ADDR_STATUS, 16'h00a0, "flags cleared");

    // A flag raised in the core's load cycle goes with the next send
    do begin
      @(posedge clk);
      #1;
    end while (!u_config.stat_load);
    flag_short = 1'b1;
    @(posedge clk);
    #1;
    flag_short = 1'b0;
    wait_ring(20);
    expect_read(ADDR_STATUS, 16'h00a2, "flag raised in the load cycle");
    ring_write(ADDR_STATUS, 16'h0002);

    // A clear landing on the capture edge of the same flag leaves it set
    flag_long = 1'b1;
    wait_ring(20);
    ring_write(ADDR_STATUS, 16'h0004);
    do begin
      @(posedge ring_clk);
      #2;
    end while (!(u_ring_node.u_stat_request_sync.first && !u_ring_node.u_stat_request_sync.q && !stat_ack));
    ring_in_valid = 1'b1;
    ring_in_data  = header(4'd0, 1'b1, 1'b0, ADDR_STATUS);
    drive(1'b1, 16'h0004);
    #20;
    if (!u_ring_node.stat_capture || !u_ring_node.status_write) begin
      fail("status clear did not land on a capture edge");
    end
    idle(1);
    take(value);
    take(value);
    expect_read(ADDR_STATUS, 16'h00a4, "flag set and cleared in one cycle");
    flag_long = 1'b0;
    wait_ring(40);
    ring_write(ADDR_STATUS, 16'h0004);
    expect_read(ADDR_STATUS, 16'h00a0, "long flag cleared");

    // Core reset alone: the core asks and the ring sends its applied set
    rst_n     = 1'b0;
    #(RESET_NS);
    rst_n     = 1'b1;
    for (int i = 0; i < 200 && !cfg_ready; i++) begin
      @(posedge clk);
    end
    wait_idle();
    check_bank(1'b0, set_c, "answer to the core's ask");
    check_status_copy("core reset");

    // Core resets swept over a status transfer
    status_reset_sweep(96, 4.4);
    if (status_cuts == 0) begin
      fail("no core reset fell while the ring side was taking a status word");
    end

    // Resets swept over a transfer
    install(random_set());
    sweep(RESET_RING, 216, 3.3);
    sweep(RESET_CORE, 216, 3.3);
    sweep(RESET_BOTH, 216, 3.3);

    if (lines_on_write == 0 || dropped_writes == 0) begin
      fail("no line began beside a bank write");
    end
    if (outcome_old == 0 || outcome_new == 0) begin
      fail("the ring reset sweep never saw both outcomes");
    end
    if (errors != 0) begin
      $fatal(1, "psi_ring_config_tb: %0d errors", errors);
    end
    $display("psi_ring_config_tb: PASS, %0d lines checked (%0d begun in a write cycle, %0d writes dropped), %0d resets swept, ring resets kept the old set %0d times and left the new one %0d times, %0d of 96 core resets cut a status transfer",
             lines_checked, lines_on_write, dropped_writes, 3 * 216, outcome_old, outcome_new, status_cuts);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "psi_ring_config_tb: timeout");
  end

endmodule
