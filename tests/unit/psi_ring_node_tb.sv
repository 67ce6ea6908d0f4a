// Unit test of the ring node: restart bit of control, length refused and the revision register
`timescale 1ns/1ps

module psi_ring_node_tb;

  localparam logic [3:0] ADDR_LEAK        = 4'd9;
  localparam logic [3:0] ADDR_LINE_LENGTH = 4'd10;
  localparam logic [3:0] ADDR_CONTROL     = 4'd11;
  localparam logic [3:0] ADDR_STATUS      = 4'd12;
  localparam logic [3:0] ADDR_REVISION    = 4'd14;

  typedef struct packed {
    logic [11:0]      length;
    logic [7:0]       leak;
    logic [8:0][15:0] coef;
  } set_t;

  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         cfg_req;
  logic [164:0] cfg_data;
  logic         cfg_ack = 1'b0;
  logic         stat_req = 1'b0;
  logic         stat_ack;

  always #25 ring_clk = ~ring_clk;

  psi_ring_node dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .cfg_want       (1'b0),
    .stat_req       (stat_req),
    .stat_data      (21'd0),
    .stat_ack       (stat_ack)
  );

  int errors;
  int checks;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Core side: acknowledge follows the request unless held
  bit ack_hold;
  int transfers;
  bit request_previous;

  always @(posedge ring_clk) begin
    if (!ack_hold) begin
      cfg_ack <= cfg_req;
    end
    if (cfg_req && !request_previous) begin
      transfers++;
    end
    request_previous = cfg_req;
  end

  // Ring words out
  logic [15:0] out_queue [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      out_queue.push_back(ring_out_data);
    end
  end

  // Frames
  function automatic logic [15:0] header(logic write, logic [3:0] addr);
    return {4'd0, write, 1'b0, 6'($urandom), addr};
  endfunction

  task automatic frame(logic [15:0] head, logic [15:0] data, output logic [15:0] data_out);
    logic [15:0] head_out;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = head;
    @(negedge ring_clk);
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 16'($urandom);
    @(negedge ring_clk);
    if (out_queue.size() != 2) begin
      fail($sformatf("%0d ring words out for one frame", out_queue.size()));
      out_queue = {};
      data_out  = 16'hxxxx;
      return;
    end
    head_out = out_queue.pop_front();
    data_out = out_queue.pop_front();
    if (head_out !== (head | 16'h0400)) begin
      fail($sformatf("header %h left as %h", head, head_out));
    end
  endtask

  task automatic ring_write(logic [3:0] addr, logic [15:0] value);
    logic [15:0] data_out;
    frame(header(1'b1, addr), value, data_out);
    if (data_out !== value) begin
      fail($sformatf("write data %h left as %h", value, data_out));
    end
  endtask

  task automatic expect_read(logic [3:0] addr, logic [15:0] expected, string what);
    logic [15:0] value;
    frame(header(1'b0, addr), 16'($urandom), value);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s: address %0d read %h, expected %h", what, addr, value, expected));
    end
  endtask

  task automatic expect_applied(logic [164:0] expected, string what);
    checks++;
    if (cfg_data !== expected) begin
      fail($sformatf("%s: applied set %h, expected %h", what, cfg_data, expected));
    end
  endtask

  task automatic expect_transfers(int expected, string what);
    checks++;
    if (transfers != expected) begin
      fail($sformatf("%s: %0d transfers, expected %0d", what, transfers, expected));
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

  task automatic write_set(set_t value);
    for (int i = 0; i < 9; i++) begin
      ring_write(4'(i), value.coef[i]);
    end
    ring_write(ADDR_LEAK, {8'($urandom), value.leak});
    ring_write(ADDR_LINE_LENGTH, {4'($urandom), value.length});
  endtask

  // A status transfer of zeros, whose capture opens the flags' clock gate, beside a ring write
  // whose data word comes delay cycles later
  task automatic capture_beside(int delay, logic [3:0] addr, logic [15:0] value);
    fork
      begin
        @(negedge ring_clk);
        stat_req = 1'b1;
        wait (stat_ack);
        @(negedge ring_clk);
        stat_req = 1'b0;
        wait (!stat_ack);
      end
      begin
        repeat (delay) @(negedge ring_clk);
        ring_write(addr, value);
      end
    join
  endtask

  task automatic wait_idle();
    logic [15:0] value;
    for (int i = 0; i < 40; i++) begin
      frame(header(1'b0, ADDR_STATUS), 16'd0, value);
      if (!value[6]) begin
        return;
      end
    end
    fail("transfer still pending");
  endtask

  task automatic expect_status(logic [15:0] expected, string what);
    expect_read(ADDR_STATUS, expected, what);
  endtask

  // Two frames with no idle cycle between them
  task automatic frame_pair(logic [15:0] first_head, logic [15:0] first_data,
                            logic [15:0] second_head, logic [15:0] second_data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = first_head;
    @(negedge ring_clk);
    ring_in_data  = first_data;
    @(negedge ring_clk);
    ring_in_data  = second_head;
    @(negedge ring_clk);
    ring_in_data  = second_data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 16'($urandom);
    @(negedge ring_clk);
    if (out_queue.size() != 4) begin
      fail($sformatf("%0d ring words out for two frames", out_queue.size()));
    end
    out_queue = {};
  endtask

  initial begin
    set_t first;
    set_t second;
    set_t third;
    set_t fourth;
    set_t fifth;
    set_t unused;
    logic [15:0] value;

    #1;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);

    // Revision and the address above it
    expect_read(ADDR_REVISION, 16'h0105, "revision");
    expect_read(4'd15, 16'h0000, "address 15");
    ring_write(ADDR_REVISION, 16'hbeef);
    expect_read(ADDR_REVISION, 16'h0105, "revision after a write");
    ring_write(4'd15, 16'hffff);
    expect_read(4'd15, 16'h0000, "address 15 after a write");
    expect_status(16'h0000, "status after the writes");

    // Apply with restart
    first = random_set();
    write_set(first);
    ring_write(ADDR_CONTROL, 16'h0003);
    expect_applied({1'b1, first}, "write of 3");
    wait_idle();
    expect_transfers(1, "write of 3");
    expect_status(16'h0020, "status after the write of 3");
    expect_read(ADDR_CONTROL, 16'h0000, "control");

    // Apply without restart
    second = random_set();
    write_set(second);
    ring_write(ADDR_CONTROL, 16'h0001);
    expect_applied({1'b0, second}, "write of 1");
    wait_idle();
    expect_transfers(2, "write of 1");

    // Restart bit alone, after a set without and with the bit
    unused = random_set();
    write_set(unused);
    ring_write(ADDR_CONTROL, 16'h0002);
    repeat (20) @(negedge ring_clk);
    expect_applied({1'b0, second}, "write of 2");
    expect_transfers(2, "write of 2");
    expect_status(16'h0020, "status after the write of 2");
    write_set(first);
    ring_write(ADDR_CONTROL, 16'h0003);
    wait_idle();
    write_set(unused);
    ring_write(ADDR_CONTROL, 16'hfffe);
    repeat (20) @(negedge ring_clk);
    expect_applied({1'b1, first}, "write of fffe");
    expect_transfers(3, "write of fffe");
    expect_status(16'h0020, "status after the write of fffe");

    // Refused while a transfer is pending
    ack_hold = 1'b1;
    third    = random_set();
    write_set(third);
    ring_write(ADDR_CONTROL, 16'h0001);
    expect_applied({1'b0, third}, "write of 1 before the refusal");
    write_set(unused);
    ring_write(ADDR_CONTROL, 16'h0003);
    expect_applied({1'b0, third}, "write of 3 while pending");
    expect_status(16'h0070, "status after the refusal while pending");
    ack_hold = 1'b0;
    wait_idle();
    expect_applied({1'b0, third}, "after the pending transfer");
    expect_transfers(4, "refusal while pending");
    ring_write(ADDR_STATUS, 16'h0010);

    // Refused for its line length, without and then with the bit in force
    unused.length = 12'd18;
    write_set(unused);
    ring_write(ADDR_CONTROL, 16'h0003);
    repeat (20) @(negedge ring_clk);
    expect_applied({1'b0, third}, "write of 3 with a bad length");
    expect_status(16'h0130, "status after the bad length");
    ring_write(ADDR_STATUS, 16'h0010);
    fourth = random_set();
    write_set(fourth);
    ring_write(ADDR_CONTROL, 16'h0003);
    wait_idle();
    expect_transfers(5, "write of 3 before the bad length");
    unused.length = 12'd2052;
    write_set(unused);
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_write(ADDR_CONTROL, 16'h0003);
    repeat (20) @(negedge ring_clk);
    expect_applied({1'b1, fourth}, "writes of 1 and 3 with a bad length");
    expect_transfers(5, "bad length");
    expect_status(16'h0130, "status after the second bad length");

    // Length refused: writes of 1 to bit 4, to bits 15:9 and elsewhere leave it
    ring_write(ADDR_STATUS, 16'h0010);
    expect_status(16'h0120, "status after a write of 1 to bit 4");
    ring_write(ADDR_STATUS, 16'hfe00);
    expect_status(16'h0120, "status after a write of 1 to bits 15:9");
    ring_write(ADDR_LEAK, 16'hffff);
    ring_write(ADDR_CONTROL, 16'h0102);
    ring_write(ADDR_REVISION, 16'hffff);
    frame(header(1'b0, ADDR_STATUS), 16'hffff, value);
    expect_status(16'h0120, "status after bit 8 written to other addresses");
    for (int delay = 0; delay < 6; delay++) begin
      capture_beside(delay, ADDR_LEAK, 16'h01ff);
    end
    expect_status(16'h0120, "status after writes of bit 8 beside status captures");
    ring_write(ADDR_STATUS, 16'h0100);
    expect_status(16'h0020, "status after a write of 1 to bit 8");
    for (int delay = 0; delay < 6; delay++) begin
      capture_beside(delay, ADDR_CONTROL, 16'h0102);
    end
    expect_status(16'h0020, "status after writes of control beside status captures");

    // Bit 8 cleared alone, then together with bit 4
    ring_write(ADDR_CONTROL, 16'h0001);
    expect_status(16'h0130, "status after a bad length again");
    ring_write(ADDR_STATUS, 16'h0100);
    expect_status(16'h0030, "status after a write of 1 to bit 8 alone");
    ring_write(ADDR_CONTROL, 16'h0003);
    ring_write(ADDR_STATUS, 16'h0110);
    expect_status(16'h0020, "status after a write of 1 to bits 4 and 8");

    // Set and clear in frames back to back, in both orders
    frame_pair(header(1'b1, ADDR_CONTROL), 16'h0001, header(1'b1, ADDR_STATUS), 16'h0100);
    expect_status(16'h0030, "status after a set and then a clear");
    frame_pair(header(1'b1, ADDR_STATUS), 16'h0110, header(1'b1, ADDR_CONTROL), 16'h0001);
    expect_status(16'h0130, "status after a clear and then a set");
    ring_write(ADDR_STATUS, 16'h0110);
    expect_applied({1'b1, fourth}, "bad lengths in frames back to back");
    expect_transfers(5, "bad lengths in frames back to back");

    // While a transfer is pending, refused for the transfer alone and for the length too
    ack_hold = 1'b1;
    fifth    = random_set();
    write_set(fifth);
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_write(ADDR_CONTROL, 16'h0001);
    expect_status(16'h0070, "status after a refusal for the transfer alone");
    ring_write(ADDR_LINE_LENGTH, 16'd2050);
    ring_write(ADDR_CONTROL, 16'h0003);
    expect_status(16'h0170, "status after a refusal for the transfer and the length");
    ring_write(ADDR_LINE_LENGTH, {4'd0, fifth.length});
    ring_write(ADDR_STATUS, 16'h0010);
    ring_write(ADDR_CONTROL, 16'h0001);
    expect_status(16'h0170, "status after a refusal for the transfer with bit 8 set");
    expect_applied({1'b0, fifth}, "set pending across the refusals");
    ack_hold = 1'b0;
    wait_idle();
    expect_transfers(6, "refusals while pending");

    // An accepted apply keeps it, the ring reset below clears it
    ring_write(ADDR_STATUS, 16'h0010);
    ring_write(ADDR_CONTROL, 16'h0001);
    wait_idle();
    expect_transfers(7, "apply with bit 8 set");
    expect_status(16'h0120, "status after an accepted apply");

    // The revision does not depend on the ring reset
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    out_queue = {};
    expect_read(ADDR_REVISION, 16'h0105, "revision after a ring reset");
    expect_status(16'h0000, "status after a ring reset");

    if (errors != 0) begin
      $fatal(1, "psi_ring_node_tb: FAIL, %0d errors", errors);
    end
    $display("psi_ring_node_tb: PASS, %0d checks, %0d transfers", checks, transfers);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "psi_ring_node_tb: timeout");
  end

endmodule
