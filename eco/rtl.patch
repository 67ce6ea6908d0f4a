diff --git a/rtl/psi.sv b/rtl/psi.sv
index 10930b3..3806b78 100644
--- a/rtl/psi.sv
+++ b/rtl/psi.sv
@@ -56,7 +56,7 @@ module psi #(
 
   // Configuration ring and transfers
   logic         cfg_req;
-  logic [163:0] cfg_data;
+  logic [164:0] cfg_data;
   logic         cfg_ack;
   logic         cfg_want;
   logic         stat_req;
@@ -83,7 +83,9 @@ module psi #(
   logic                   cfg_ready;
   logic                   cfg_bank;
   logic [11:0]            cfg_line_length;
+  logic                   cfg_restart;
   logic [1:0]             bank_busy;
+  logic                   row_push;
   logic [1:0][8:0][15:0]  bank_coef;
   logic [1:0][7:0]        bank_leak;
   logic                   line_start;
@@ -109,9 +111,11 @@ module psi #(
     .flag_long       (flag_long),
     .flag_overrun    (flag_overrun),
     .bank_busy       (bank_busy),
+    .row_push        (row_push),
     .cfg_ready       (cfg_ready),
     .cfg_bank        (cfg_bank),
     .cfg_line_length (cfg_line_length),
+    .cfg_restart     (cfg_restart),
     .bank_coef       (bank_coef),
     .bank_leak       (bank_leak)
   );
@@ -169,7 +173,9 @@ module psi #(
     .cfg_ready       (cfg_ready),
     .cfg_bank        (cfg_bank),
     .cfg_line_length (cfg_line_length),
+    .cfg_restart     (cfg_restart),
     .bank_busy       (bank_busy),
+    .row_push        (row_push),
     .line_start      (line_start),
     .line_stamp      (line_stamp),
     .row_queued      (row_queued),
diff --git a/rtl/psi_config.sv b/rtl/psi_config.sv
index ec7fcec..2b5e5a9 100644
--- a/rtl/psi_config.sv
+++ b/rtl/psi_config.sv
@@ -9,7 +9,7 @@ module psi_config (
   input  logic                  scan_en,
 
   input  logic                  cfg_req,
-  input  logic [163:0]          cfg_data,
+  input  logic [164:0]          cfg_data,
   output logic                  cfg_ack,
   output logic                  cfg_want,
 
@@ -23,10 +23,12 @@ module psi_config (
   input  logic                  flag_long,
   input  logic                  flag_overrun,
   input  logic [1:0]            bank_busy,
+  input  logic                  row_push,
 
   output logic                  cfg_ready,
   output logic                  cfg_bank,
   output logic [11:0]           cfg_line_length,
+  output logic                  cfg_restart,
   output logic [1:0][8:0][15:0] bank_coef,
   output logic [1:0][7:0]       bank_leak
 );
@@ -103,7 +105,8 @@ module psi_config (
   end
 
   // Banks
-  // Order on cfg_data: line length in 163:152, leak in 151:144, coef i in 16i+15:16i.
+  // Order on cfg_data: restart in 164, line length in 163:152, leak in 151:144,
+  // coef i in 16i+15:16i.
   logic [1:0][11:0] bank_length;
 
   for (genvar b = 0; b < 2; b++) begin : g_bank
@@ -147,6 +150,22 @@ module psi_config (
     end
   end
 
+  // Restart
+  // A capture of a set with the restart bit arms the restart until the next row is
+  // queued, and a capture without the bit leaves it armed. In the write cycle the bit
+  // goes to the line buffers directly, as the new line length does.
+  logic restart_armed;
+
+  assign cfg_restart = restart_armed || (write && cfg_data[164]);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      restart_armed <= 1'b0;
+    end else begin
+      restart_armed <= (restart_armed || (write && cfg_data[164])) && !row_push;
+    end
+  end
+
   // Line count
   logic [15:0] line_count;
   logic        count_clk;
diff --git a/rtl/psi_linebuf.sv b/rtl/psi_linebuf.sv
index 9f06a20..12b5f2a 100644
--- a/rtl/psi_linebuf.sv
+++ b/rtl/psi_linebuf.sv
@@ -20,7 +20,9 @@ module psi_linebuf (
   input  logic             cfg_ready,
   input  logic             cfg_bank,
   input  logic [11:0]      cfg_line_length,
+  input  logic             cfg_restart,
   output logic [1:0]       bank_busy,
+  output logic             row_push,
 
   output logic             line_start,
   output logic [23:0]      line_stamp,
@@ -120,7 +122,7 @@ module psi_linebuf (
   assign strobe_in_turn  = in_strobe != 2'd3 && strobe_previous != 2'd3 && in_strobe == strobe_expected;
   assign same_length     = cfg_line_length == line_length;
   assign fill_continues  = line_open && strobe_in_turn && same_length && line_full && !long_seen && !restart_due;
-  assign first_row       = fill_count == 3'd4;
+  assign first_row       = fill_count == 3'd4 || cfg_restart;
 
   always_comb begin
     if (!fill_continues) begin
@@ -132,7 +134,8 @@ module psi_linebuf (
     end
   end
 
-  assign push = line_begin && fill_continues && fill_count >= 3'd4;
+  assign push     = line_begin && fill_continues && fill_count >= 3'd4;
+  assign row_push = push;
 
   // Line state
   logic line_clk;
diff --git a/rtl/psi_revision_bit.sv b/rtl/psi_revision_bit.sv
new file mode 100644
index 0000000..44224ca
--- /dev/null
+++ b/rtl/psi_revision_bit.sv
@@ -0,0 +1,23 @@
+// One revision bit from its own pair of tie cells.
+// The cell that does not give the bit is kept beside it, so that a later release can
+// change the bit in the metal layers alone.
+module psi_revision_bit #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  sg13g2_tiehi u_high (
+    .L_HI (high)
+  );
+
+  sg13g2_tielo u_low (
+    .L_LO (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
diff --git a/rtl/psi_ring_node.sv b/rtl/psi_ring_node.sv
index 06aac1a..9d2f101 100644
--- a/rtl/psi_ring_node.sv
+++ b/rtl/psi_ring_node.sv
@@ -1,8 +1,9 @@
 // Configuration ring node in ring_clk.
 // Every ring word is registered and leaves on the next edge, and a header with done 0
-// and hop 0 is executed on its data word. An accepted apply copies registers 0 to 10
-// into the applied set and sends it to the core by a four-phase handshake, which also
-// answers the core when it asks after its own reset. Status returns by a second handshake.
+// and hop 0 is executed on its data word. An accepted apply copies registers 0 to 10 and
+// the restart bit of control into the applied set and sends it to the core by a
+// four-phase handshake, which also answers the core when it asks after its own reset.
+// Status returns by a second handshake.
 module psi_ring_node (
   input  logic         ring_clk,
   input  logic         ring_rst_n,
@@ -14,7 +15,7 @@ module psi_ring_node (
   output logic [15:0]  ring_out_data,
 
   output logic         cfg_req,
-  output logic [163:0] cfg_data,
+  output logic [164:0] cfg_data,
   input  logic         cfg_ack,
   input  logic         cfg_want,
 
@@ -28,6 +29,9 @@ module psi_ring_node (
   localparam logic [3:0] ADDR_CONTROL     = 4'd11;
   localparam logic [3:0] ADDR_STATUS      = 4'd12;
   localparam logic [3:0] ADDR_LINE_COUNT  = 4'd13;
+  localparam logic [3:0] ADDR_REVISION    = 4'd14;
+
+  localparam logic [15:0] REVISION = 16'h0103;
 
   // Crossings from the core
   logic ack_sync;
@@ -183,8 +187,9 @@ module psi_ring_node (
   assign apply_refuse     = apply_command && !apply_accept;
 
   // Applied set
-  // Order on cfg_data: line length in 163:152, leak in 151:144, coef i in 16i+15:16i.
-  // The set has no reset, so a ring reset leaves it as the core may still be taking it.
+  // Order on cfg_data: restart in 164, line length in 163:152, leak in 151:144,
+  // coef i in 16i+15:16i. The set has no reset, so a ring reset leaves it as the core
+  // may still be taking it.
   logic applied_clk;
 
   psi_clock_gate u_applied_gate (
@@ -195,7 +200,7 @@ module psi_ring_node (
   );
 
   always_ff @(posedge applied_clk) begin
-    cfg_data <= {line_length, leak, coef};
+    cfg_data <= {ring_in_data[1], line_length, leak, coef};
   end
 
   always_ff @(posedge applied_clk or negedge ring_rst_n) begin
@@ -285,6 +290,17 @@ module psi_ring_node (
     end
   end
 
+  // Revision
+  logic [15:0] revision;
+
+  for (genvar i = 0; i < 16; i++) begin : g_revision
+    psi_revision_bit #(
+      .VALUE (REVISION[i])
+    ) u_bit (
+      .value (revision[i])
+    );
+  end
+
   // Register read
   logic [15:0] read_value;
 
@@ -300,6 +316,7 @@ module psi_ring_node (
       ADDR_LINE_LENGTH: read_value = {4'd0, line_length};
       ADDR_STATUS:      read_value = {8'd0, core_ready, transfer_pending, configured, flags};
       ADDR_LINE_COUNT:  read_value = line_count;
+      ADDR_REVISION:    read_value = revision;
       default:          ;
     endcase
   end
diff --git a/tests/unit/psi_config_tb.sv b/tests/unit/psi_config_tb.sv
new file mode 100644
index 0000000..a5f507c
--- /dev/null
+++ b/tests/unit/psi_config_tb.sv
@@ -0,0 +1,252 @@
+// Unit test of the restart in the configuration banks
+`timescale 1ns/1ps
+
+module psi_config_tb;
+
+  logic                  clk = 1'b0;
+  logic                  rst_n = 1'b1;
+  logic                  cfg_req = 1'b0;
+  logic [164:0]          cfg_data = '0;
+  logic                  cfg_ack;
+  logic                  cfg_want;
+  logic                  stat_req;
+  logic [20:0]           stat_data;
+  logic                  line_start = 1'b0;
+  logic                  row_push = 1'b0;
+  logic                  cfg_ready;
+  logic                  cfg_bank;
+  logic [11:0]           cfg_line_length;
+  logic                  cfg_restart;
+  logic [1:0][8:0][15:0] bank_coef;
+  logic [1:0][7:0]       bank_leak;
+
+  always #5 clk = ~clk;
+
+  psi_config dut (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (1'b0),
+    .cfg_req         (cfg_req),
+    .cfg_data        (cfg_data),
+    .cfg_ack         (cfg_ack),
+    .cfg_want        (cfg_want),
+    .stat_req        (stat_req),
+    .stat_data       (stat_data),
+    .stat_ack        (stat_req),
+    .line_start      (line_start),
+    .flag_rotation   (1'b0),
+    .flag_short      (1'b0),
+    .flag_long       (1'b0),
+    .flag_overrun    (1'b0),
+    .bank_busy       (2'b00),
+    .row_push        (row_push),
+    .cfg_ready       (cfg_ready),
+    .cfg_bank        (cfg_bank),
+    .cfg_line_length (cfg_line_length),
+    .cfg_restart     (cfg_restart),
+    .bank_coef       (bank_coef),
+    .bank_leak       (bank_leak)
+  );
+
+  int errors;
+  int checks;
+  int captures;
+
+  task automatic fail(string message);
+    errors++;
+    if (errors <= 20) begin
+      $display("ERROR %0t: %s", $time, message);
+    end
+  endtask
+
+  task automatic expect_restart(logic expected, string what);
+    checks++;
+    if (cfg_restart !== expected) begin
+      fail($sformatf("%s: cfg_restart %b, expected %b", what, cfg_restart, expected));
+    end
+  endtask
+
+  // Reference of the armed restart, checked on every edge
+  // The write cycle is taken from the bank logic, so we also check that the
+  // acknowledge rises exactly one cycle after it.
+  bit model_armed;
+  bit write_previous;
+  bit ack_previous;
+  bit hold_low;
+
+  always @(posedge clk) begin
+    bit expected;
+    if (!rst_n) begin
+      model_armed    = 1'b0;
+      write_previous = 1'b0;
+      ack_previous   = 1'b0;
+    end else begin
+      expected = model_armed || (dut.write && cfg_data[164]);
+      checks++;
+      if (cfg_restart !== expected) begin
+        fail($sformatf("cfg_restart %b, expected %b (armed %b, write %b, bit %b, push %b)", cfg_restart,
+                       expected, model_armed, dut.write, cfg_data[164], row_push));
+      end
+      if (hold_low && cfg_restart !== 1'b0) begin
+        fail("restart raised by a capture without the bit");
+      end
+      if ((cfg_ack && !ack_previous) !== write_previous) begin
+        fail($sformatf("acknowledge rise %b after write %b", cfg_ack && !ack_previous, write_previous));
+      end
+      model_armed    = expected && !row_push;
+      write_previous = dut.write;
+      ack_previous   = cfg_ack;
+    end
+  end
+
+  // Ring side of a transfer
+  // With push_in_write set, a row is pushed in the write cycle.
+  task automatic capture(bit restart, bit push_in_write = 1'b0);
+    int guard;
+    logic [163:0] set;
+    set          = {12'(4 * $urandom_range(4, 512)), 8'($urandom), 144'({5{$urandom}})};
+    cfg_data     = {restart, set};
+    @(negedge clk);
+    cfg_req = 1'b1;
+    guard   = 0;
+    while (!dut.write && guard < 20) begin
+      @(negedge clk);
+      guard++;
+    end
+    if (!dut.write) begin
+      fail("no write cycle");
+    end else begin
+      if (restart) begin
+        expect_restart(1'b1, "write cycle of a set with the bit");
+      end
+      if (push_in_write) begin
+        row_push = 1'b1;
+        expect_restart(restart || model_armed, "write cycle with a push");
+        @(negedge clk);
+        row_push   = 1'b0;
+        line_start = 1'b1;
+        @(negedge clk);
+        line_start = 1'b0;
+      end
+    end
+    while (!cfg_ack && guard < 40) begin
+      @(negedge clk);
+      guard++;
+    end
+    cfg_req = 1'b0;
+    while (cfg_ack && guard < 60) begin
+      @(negedge clk);
+      guard++;
+    end
+    if (guard >= 60) begin
+      fail("handshake did not end");
+    end
+    repeat (3) @(negedge clk);
+
+    // The set without its restart bit is the one for the next line
+    if ({dut.bank_length[cfg_bank], bank_leak[cfg_bank], bank_coef[cfg_bank]} !== set
+        || cfg_line_length !== set[163:152]) begin
+      fail("captured set differs from the one sent");
+    end
+    captures++;
+  endtask
+
+  // A row queued outside a capture, with the line start one cycle later
+  task automatic push_row();
+    @(negedge clk);
+    row_push = 1'b1;
+    @(negedge clk);
+    row_push   = 1'b0;
+    line_start = 1'b1;
+    @(negedge clk);
+    line_start = 1'b0;
+  endtask
+
+  initial begin
+    #1;
+    rst_n = 1'b0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (3) @(negedge clk);
+    expect_restart(1'b0, "after reset");
+
+    // A capture with the bit arms
+    capture(1'b1);
+    expect_restart(1'b1, "after a capture with the bit");
+    repeat (10) @(negedge clk);
+    expect_restart(1'b1, "armed restart held");
+
+    // A second capture without the bit leaves it armed
+    capture(1'b0);
+    expect_restart(1'b1, "after a second capture without the bit");
+
+    // A push disarms
+    @(negedge clk);
+    row_push = 1'b1;
+    expect_restart(1'b1, "push cycle");
+    @(negedge clk);
+    row_push = 1'b0;
+    expect_restart(1'b0, "after the push");
+    repeat (5) @(negedge clk);
+    expect_restart(1'b0, "disarmed");
+
+    // A push in the write cycle of a set with the bit takes the restart at once
+    capture(1'b1, 1'b1);
+    expect_restart(1'b0, "after a push in the write cycle");
+    push_row();
+    expect_restart(1'b0, "after a later push");
+
+    // The same while armed and with a set without the bit
+    capture(1'b1);
+    capture(1'b0, 1'b1);
+    expect_restart(1'b0, "armed, push in the write cycle of a set without the bit");
+
+    // rst_n disarms
+    capture(1'b1);
+    expect_restart(1'b1, "armed before the reset");
+    #2;
+    rst_n = 1'b0;
+    #1;
+    expect_restart(1'b0, "in reset");
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (3) @(negedge clk);
+    expect_restart(1'b0, "after reset");
+
+    // Captures without the bit never arm, with and without pushes
+    hold_low = 1'b1;
+    for (int i = 0; i < 8; i++) begin
+      capture(1'b0, i % 2 == 1);
+      if (i % 3 == 0) begin
+        push_row();
+      end
+    end
+    expect_restart(1'b0, "after captures without the bit");
+    hold_low = 1'b0;
+
+    // Random captures and pushes against the reference
+    for (int i = 0; i < 200; i++) begin
+      case ($urandom % 4)
+        0:       capture(1'($urandom), 1'($urandom));
+        1:       capture(1'($urandom));
+        2:       push_row();
+        default: repeat ($urandom % 4) @(negedge clk);
+      endcase
+    end
+
+    if (captures < 50) begin
+      fail($sformatf("only %0d captures", captures));
+    end
+    if (errors != 0) begin
+      $fatal(1, "psi_config_tb: FAIL, %0d errors", errors);
+    end
+    $display("psi_config_tb: PASS, %0d captures, %0d checks", captures, checks);
+    $finish;
+  end
+
+  initial begin
+    #1ms;
+    $fatal(1, "psi_config_tb: timeout");
+  end
+
+endmodule
diff --git a/tests/unit/psi_linebuf_tb.sv b/tests/unit/psi_linebuf_tb.sv
index cd1f6ee..933381f 100644
--- a/tests/unit/psi_linebuf_tb.sv
+++ b/tests/unit/psi_linebuf_tb.sv
@@ -14,7 +14,9 @@ module psi_linebuf_tb;
   logic             cfg_ready = 1'b0;
   logic             cfg_bank = 1'b0;
   logic [11:0]      cfg_line_length = 12'd16;
+  logic             cfg_restart = 1'b0;
   logic [1:0]       bank_busy;
+  logic             row_push;
   logic             line_start;
   logic [23:0]      line_stamp;
   logic             row_queued;
@@ -50,7 +52,9 @@ module psi_linebuf_tb;
     .cfg_ready       (cfg_ready),
     .cfg_bank        (cfg_bank),
     .cfg_line_length (cfg_line_length),
+    .cfg_restart     (cfg_restart),
     .bank_busy       (bank_busy),
+    .row_push        (row_push),
     .line_start      (line_start),
     .line_stamp      (line_stamp),
     .row_queued      (row_queued),
@@ -88,6 +92,8 @@ module psi_linebuf_tb;
     int length;
     int strobe_a;
     bit first_row;
+    bit restart;
+    bit middle;
     int bank;
     int frac_b;
     int frac_c;
@@ -103,6 +109,8 @@ module psi_linebuf_tb;
   int    rows_pushed;
   int    rows_checked;
   int    rows_skipped;
+  int    restart_rows;
+  int    plain_rows;
   int    errors;
   int    cycle;
 
@@ -116,6 +124,10 @@ module psi_linebuf_tb;
   bit model_hold;
   bit lanes_on_head;
   int reset_line;
+  bit restart_begin;
+  bit restart_sampled;
+  bit push_sampled;
+  bit push_previous;
 
   // Flag counts
   int seen_rotation;
@@ -215,7 +227,8 @@ module psi_linebuf_tb;
     end
     if (push) begin
       rows[rows_pushed] = '{k: k, length: lines[k].length, strobe_a: lines[k - 2].strobe,
-                            first_row: fill_before == 4, bank: lines[k].bank,
+                            first_row: fill_before == 4 || restart_begin, restart: restart_begin,
+                            middle: fill_before == 5, bank: lines[k].bank,
                             frac_b: -1, frac_c: -1, victim: 1'b0};
       pending.push_back(rows_pushed);
       frac_row       = rows_pushed;
@@ -303,6 +316,9 @@ module psi_linebuf_tb;
           || out_strobe_a !== 2'(row.strobe_a) || out_frac_b !== 8'(row.frac_b)
           || out_frac_c !== 8'(row.frac_c)) begin
         fail($sformatf("row k=%0d x=%0d: descriptor fields", row.k, slot_x));
+      end else if (slot_x == 0 && row.middle) begin
+        restart_rows += int'(row.restart);
+        plain_rows   += int'(!row.restart);
       end
     end
     slot_x++;
@@ -339,11 +355,26 @@ module psi_linebuf_tb;
   // Monitor, in decision order
   always @(posedge clk) begin
     cycle++;
+    restart_begin   = restart_sampled;
+    restart_sampled = cfg_restart;
+    push_previous   = push_sampled;
+    push_sampled    = rst_n && row_push;
     if (rst_n) begin
-      if ($isunknown({out_valid, out_first, out_last, line_start, row_queued, bank_busy, flag_rotation,
-                      flag_short, flag_long, flag_overrun})) begin
+      if ($isunknown({out_valid, out_first, out_last, line_start, row_queued, row_push, bank_busy,
+                      flag_rotation, flag_short, flag_long, flag_overrun})) begin
         fail("control output unknown");
       end
+
+      // row_push is the push that row_queued shows one cycle later
+      if (row_queued !== push_previous) begin
+        fail($sformatf("row_queued %0d after row_push %0d", row_queued, push_previous));
+      end
+
+      // The restart stays up until a push takes it, as the core holds it
+      if (row_push && cfg_restart) begin
+        cfg_restart <= 1'b0;
+      end
+
       // Every bank named by a row that is queued or running is busy
       foreach (pending[i]) begin
         if (bank_busy[rows[pending[i]].bank] !== 1'b1) begin
@@ -481,7 +512,8 @@ module psi_linebuf_tb;
   end
 
   // One line at the pins
-  task automatic send_line(int strobe, int length, int sent, int bank, int gap_percent);
+  // A restart is raised in the cycle the line begins (1) or in its middle (2)
+  task automatic send_line(int strobe, int length, int sent, int bank, int gap_percent, int restart = 0);
     int index;
     index = lines_sent;
     if (cfg_ready) begin
@@ -519,6 +551,9 @@ module psi_linebuf_tb;
         cfg_line_length = 12'(length);
         cfg_bank        = 1'(bank);
       end
+      if ((restart == 1 && x == 0) || (restart == 2 && x == sent / 2)) begin
+        cfg_restart = 1'b1;
+      end
     end
     pix_valid = 1'b0;
     pix_first = 1'b0;
@@ -603,6 +638,18 @@ module psi_linebuf_tb;
       fail("overrun in the directed lines");
     end
 
+    // Restarts in the middle of a fill, one raised as line 6 begins and one inside
+    // line 8, which the push of line 9 takes
+    for (int i = 0; i < 12; i++) begin
+      send_line(i % 3, 16, 16, i % 2, 20, (i == 6) ? 1 : (i == 8) ? 2 : 0);
+    end
+    send_line(0, 16, 16, 0, 20);
+    drain();
+    if (restart_rows != 2 || plain_rows == 0) begin
+      fail($sformatf("%0d restarted and %0d plain rows in the middle of a fill, expected 2 and some",
+                     restart_rows, plain_rows));
+    end
+
     // Overrun: stall held across several lines that arrive back to back
     for (int i = 0; i < 7; i++) begin
       send_line((i + 1) % 3, 16, 16, 0, 0);
@@ -687,7 +734,7 @@ module psi_linebuf_tb;
         1:       sent = length + 1 + $urandom % 8;
         default: sent = length;
       endcase
-      send_line(strobe, length, sent, $urandom % 2, 30);
+      send_line(strobe, length, sent, $urandom % 2, 30, (i % 11 == 5) ? 1 : (i % 13 == 7) ? 2 : 0);
       idle($urandom % 3);
     end
 
@@ -700,7 +747,8 @@ module psi_linebuf_tb;
     end
 
     // Reset, then lines back to back for the latency, N=16 and N=2048
-    rst_n = 1'b0;
+    rst_n       = 1'b0;
+    cfg_restart = 1'b0;
     idle(3);
     rst_n = 1'b1;
     model_reset();
@@ -734,6 +782,10 @@ module psi_linebuf_tb;
     $display("lines %0d, rows pushed %0d, checked %0d, skipped %0d (overrun)", lines_started,
              rows_pushed, rows_checked, rows_skipped);
     $display("reads deferred by a write: %0d", deferred_reads);
+    $display("rows in the middle of a fill: %0d restarted, %0d plain", restart_rows, plain_rows);
+    if (restart_rows <= 2) begin
+      fail("no restarted row among the random lines");
+    end
     $display("flags: rotation %0d, short %0d, long %0d, overrun %0d", seen_rotation, seen_short,
              seen_long, seen_overrun);
     $display("back to back: last pixel in to last slot out at most %0d cycles", worst_tail);
diff --git a/tests/unit/psi_ring_config_tb.sv b/tests/unit/psi_ring_config_tb.sv
index f60bd17..da81b0b 100644
--- a/tests/unit/psi_ring_config_tb.sv
+++ b/tests/unit/psi_ring_config_tb.sv
@@ -12,6 +12,7 @@ module psi_ring_config_tb;
   localparam logic [3:0] ADDR_CONTROL     = 4'd11;
   localparam logic [3:0] ADDR_STATUS      = 4'd12;
   localparam logic [3:0] ADDR_LINE_COUNT  = 4'd13;
+  localparam logic [3:0] ADDR_REVISION    = 4'd14;
 
   localparam int RESET_RING = 0;
   localparam int RESET_CORE = 1;
@@ -51,7 +52,7 @@ module psi_ring_config_tb;
   logic [15:0] ring_out_data;
 
   logic         cfg_req;
-  logic [163:0] cfg_data;
+  logic [164:0] cfg_data;
   logic         cfg_ack;
   logic         cfg_want;
   logic         stat_req;
@@ -67,6 +68,7 @@ module psi_ring_config_tb;
   logic                  cfg_ready;
   logic                  cfg_bank;
   logic [11:0]           cfg_line_length;
+  logic                  cfg_restart;
   logic [1:0][8:0][15:0] bank_coef;
   logic [1:0][7:0]       bank_leak;
 
@@ -118,9 +120,11 @@ module psi_ring_config_tb;
     .flag_long       (flag_long),
     .flag_overrun    (flag_overrun),
     .bank_busy       (bank_busy),
+    .row_push        (1'b0),
     .cfg_ready       (cfg_ready),
     .cfg_bank        (cfg_bank),
     .cfg_line_length (cfg_line_length),
+    .cfg_restart     (cfg_restart),
     .bank_coef       (bank_coef),
     .bank_leak       (bank_leak)
   );
@@ -668,8 +672,8 @@ module psi_ring_config_tb;
     end
     ring_write(ADDR_CONTROL, 16'hfffe);
     expect_read(ADDR_CONTROL, 16'd0, "control");
-    ring_write(4'd14, 16'hbeef);
-    expect_read(4'd14, 16'd0, "unknown address");
+    ring_write(ADDR_REVISION, 16'hbeef);
+    expect_read(ADDR_REVISION, 16'h0103, "revision");
     expect_read(4'd15, 16'd0, "unknown address");
     ring_write(ADDR_LINE_COUNT, 16'h1234);
     expect_read(ADDR_LINE_COUNT, 16'd0, "line count write");
@@ -735,7 +739,7 @@ module psi_ring_config_tb;
       fail("first set not current in bank 0");
     end
     check_bank(1'b0, set_a, "first apply");
-    if (cfg_line_length !== 12'd16 || cfg_data !== set_a) begin
+    if (cfg_line_length !== 12'd16 || cfg_data[163:0] !== set_a) begin
       fail("first apply length or applied set wrong");
     end
     check_status_copy("first apply");
@@ -748,7 +752,7 @@ module psi_ring_config_tb;
     apply();
     ring_write(4'd0, ~set_b.coef[0]);
     wait_idle();
-    if (cfg_data !== set_b) begin
+    if (cfg_data[163:0] !== set_b) begin
       fail("register write after an apply changed the applied set");
     end
     if (cfg_bank !== 1'b1 || !u_config.pending || cfg_line_length !== 12'd2048) begin
@@ -799,7 +803,7 @@ module psi_ring_config_tb;
     if (!status[4] || !status[6]) begin
       fail("apply while pending not refused");
     end
-    if (cfg_data !== set_e) begin
+    if (cfg_data[163:0] !== set_e) begin
       fail("refused apply changed the applied set");
     end
     forced_busy[1] = 1'b0;
diff --git a/tests/unit/psi_ring_node_tb.sv b/tests/unit/psi_ring_node_tb.sv
new file mode 100644
index 0000000..22b56e6
--- /dev/null
+++ b/tests/unit/psi_ring_node_tb.sv
@@ -0,0 +1,293 @@
+// Unit test of the ring node: restart bit of control and the revision register
+`timescale 1ns/1ps
+
+module psi_ring_node_tb;
+
+  localparam logic [3:0] ADDR_LEAK        = 4'd9;
+  localparam logic [3:0] ADDR_LINE_LENGTH = 4'd10;
+  localparam logic [3:0] ADDR_CONTROL     = 4'd11;
+  localparam logic [3:0] ADDR_STATUS      = 4'd12;
+  localparam logic [3:0] ADDR_REVISION    = 4'd14;
+
+  typedef struct packed {
+    logic [11:0]      length;
+    logic [7:0]       leak;
+    logic [8:0][15:0] coef;
+  } set_t;
+
+  logic         ring_clk = 1'b0;
+  logic         ring_rst_n = 1'b1;
+  logic         ring_in_valid = 1'b0;
+  logic [15:0]  ring_in_data = '0;
+  logic         ring_out_valid;
+  logic [15:0]  ring_out_data;
+  logic         cfg_req;
+  logic [164:0] cfg_data;
+  logic         cfg_ack = 1'b0;
+  logic         stat_ack;
+
+  always #25 ring_clk = ~ring_clk;
+
+  psi_ring_node dut (
+    .ring_clk       (ring_clk),
+    .ring_rst_n     (ring_rst_n),
+    .scan_en        (1'b0),
+    .ring_in_valid  (ring_in_valid),
+    .ring_in_data   (ring_in_data),
+    .ring_out_valid (ring_out_valid),
+    .ring_out_data  (ring_out_data),
+    .cfg_req        (cfg_req),
+    .cfg_data       (cfg_data),
+    .cfg_ack        (cfg_ack),
+    .cfg_want       (1'b0),
+    .stat_req       (1'b0),
+    .stat_data      (21'd0),
+    .stat_ack       (stat_ack)
+  );
+
+  int errors;
+  int checks;
+
+  task automatic fail(string message);
+    errors++;
+    if (errors <= 20) begin
+      $display("ERROR %0t: %s", $time, message);
+    end
+  endtask
+
+  // Core side: acknowledge follows the request unless held
+  bit ack_hold;
+  int transfers;
+  bit request_previous;
+
+  always @(posedge ring_clk) begin
+    if (!ack_hold) begin
+      cfg_ack <= cfg_req;
+    end
+    if (cfg_req && !request_previous) begin
+      transfers++;
+    end
+    request_previous = cfg_req;
+  end
+
+  // Ring words out
+  logic [15:0] out_queue [$];
+
+  always @(negedge ring_clk) begin
+    if (ring_out_valid) begin
+      out_queue.push_back(ring_out_data);
+    end
+  end
+
+  // Frames
+  function automatic logic [15:0] header(logic write, logic [3:0] addr);
+    return {4'd0, write, 1'b0, 6'($urandom), addr};
+  endfunction
+
+  task automatic frame(logic [15:0] head, logic [15:0] data, output logic [15:0] data_out);
+    logic [15:0] head_out;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b1;
+    ring_in_data  = head;
+    @(negedge ring_clk);
+    ring_in_data  = data;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_data  = 16'($urandom);
+    @(negedge ring_clk);
+    if (out_queue.size() != 2) begin
+      fail($sformatf("%0d ring words out for one frame", out_queue.size()));
+      out_queue = {};
+      data_out  = 16'hxxxx;
+      return;
+    end
+    head_out = out_queue.pop_front();
+    data_out = out_queue.pop_front();
+    if (head_out !== (head | 16'h0400)) begin
+      fail($sformatf("header %h left as %h", head, head_out));
+    end
+  endtask
+
+  task automatic ring_write(logic [3:0] addr, logic [15:0] value);
+    logic [15:0] data_out;
+    frame(header(1'b1, addr), value, data_out);
+    if (data_out !== value) begin
+      fail($sformatf("write data %h left as %h", value, data_out));
+    end
+  endtask
+
+  task automatic expect_read(logic [3:0] addr, logic [15:0] expected, string what);
+    logic [15:0] value;
+    frame(header(1'b0, addr), 16'($urandom), value);
+    checks++;
+    if (value !== expected) begin
+      fail($sformatf("%s: address %0d read %h, expected %h", what, addr, value, expected));
+    end
+  endtask
+
+  task automatic expect_applied(logic [164:0] expected, string what);
+    checks++;
+    if (cfg_data !== expected) begin
+      fail($sformatf("%s: applied set %h, expected %h", what, cfg_data, expected));
+    end
+  endtask
+
+  task automatic expect_transfers(int expected, string what);
+    checks++;
+    if (transfers != expected) begin
+      fail($sformatf("%s: %0d transfers, expected %0d", what, transfers, expected));
+    end
+  endtask
+
+  // Sets
+  function automatic set_t random_set();
+    set_t value;
+    for (int i = 0; i < 9; i++) begin
+      value.coef[i] = 16'($urandom);
+    end
+    value.leak   = 8'($urandom);
+    value.length = 12'(4 * $urandom_range(4, 512));
+    return value;
+  endfunction
+
+  task automatic write_set(set_t value);
+    for (int i = 0; i < 9; i++) begin
+      ring_write(4'(i), value.coef[i]);
+    end
+    ring_write(ADDR_LEAK, {8'($urandom), value.leak});
+    ring_write(ADDR_LINE_LENGTH, {4'($urandom), value.length});
+  endtask
+
+  task automatic wait_idle();
+    logic [15:0] value;
+    for (int i = 0; i < 40; i++) begin
+      frame(header(1'b0, ADDR_STATUS), 16'd0, value);
+      if (!value[6]) begin
+        return;
+      end
+    end
+    fail("transfer still pending");
+  endtask
+
+  task automatic expect_status(logic [7:0] expected, string what);
+    expect_read(ADDR_STATUS, {8'd0, expected}, what);
+  endtask
+
+  initial begin
+    set_t first;
+    set_t second;
+    set_t third;
+    set_t fourth;
+    set_t unused;
+
+    #1;
+    ring_rst_n = 1'b0;
+    repeat (3) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (2) @(negedge ring_clk);
+
+    // Revision and the address above it
+    expect_read(ADDR_REVISION, 16'h0103, "revision");
+    expect_read(4'd15, 16'h0000, "address 15");
+    ring_write(ADDR_REVISION, 16'hbeef);
+    expect_read(ADDR_REVISION, 16'h0103, "revision after a write");
+    ring_write(4'd15, 16'hffff);
+    expect_read(4'd15, 16'h0000, "address 15 after a write");
+    expect_status(8'h00, "status after the writes");
+
+    // Apply with restart
+    first = random_set();
+    write_set(first);
+    ring_write(ADDR_CONTROL, 16'h0003);
+    expect_applied({1'b1, first}, "write of 3");
+    wait_idle();
+    expect_transfers(1, "write of 3");
+    expect_status(8'h20, "status after the write of 3");
+    expect_read(ADDR_CONTROL, 16'h0000, "control");
+
+    // Apply without restart
+    second = random_set();
+    write_set(second);
+    ring_write(ADDR_CONTROL, 16'h0001);
+    expect_applied({1'b0, second}, "write of 1");
+    wait_idle();
+    expect_transfers(2, "write of 1");
+
+    // Restart bit alone, after a set without and with the bit
+    unused = random_set();
+    write_set(unused);
+    ring_write(ADDR_CONTROL, 16'h0002);
+    repeat (20) @(negedge ring_clk);
+    expect_applied({1'b0, second}, "write of 2");
+    expect_transfers(2, "write of 2");
+    expect_status(8'h20, "status after the write of 2");
+    write_set(first);
+    ring_write(ADDR_CONTROL, 16'h0003);
+    wait_idle();
+    write_set(unused);
+    ring_write(ADDR_CONTROL, 16'hfffe);
+    repeat (20) @(negedge ring_clk);
+    expect_applied({1'b1, first}, "write of fffe");
+    expect_transfers(3, "write of fffe");
+    expect_status(8'h20, "status after the write of fffe");
+
+    // Refused while a transfer is pending
+    ack_hold = 1'b1;
+    third    = random_set();
+    write_set(third);
+    ring_write(ADDR_CONTROL, 16'h0001);
+    expect_applied({1'b0, third}, "write of 1 before the refusal");
+    write_set(unused);
+    ring_write(ADDR_CONTROL, 16'h0003);
+    expect_applied({1'b0, third}, "write of 3 while pending");
+    expect_status(8'h70, "status after the refusal while pending");
+    ack_hold = 1'b0;
+    wait_idle();
+    expect_applied({1'b0, third}, "after the pending transfer");
+    expect_transfers(4, "refusal while pending");
+    ring_write(ADDR_STATUS, 16'h0010);
+
+    // Refused for its line length, without and then with the bit in force
+    unused.length = 12'd18;
+    write_set(unused);
+    ring_write(ADDR_CONTROL, 16'h0003);
+    repeat (20) @(negedge ring_clk);
+    expect_applied({1'b0, third}, "write of 3 with a bad length");
+    expect_status(8'h30, "status after the bad length");
+    ring_write(ADDR_STATUS, 16'h0010);
+    fourth = random_set();
+    write_set(fourth);
+    ring_write(ADDR_CONTROL, 16'h0003);
+    wait_idle();
+    expect_transfers(5, "write of 3 before the bad length");
+    unused.length = 12'd2052;
+    write_set(unused);
+    ring_write(ADDR_CONTROL, 16'h0001);
+    ring_write(ADDR_CONTROL, 16'h0003);
+    repeat (20) @(negedge ring_clk);
+    expect_applied({1'b1, fourth}, "writes of 1 and 3 with a bad length");
+    expect_transfers(5, "bad length");
+    expect_status(8'h30, "status after the second bad length");
+
+    // The revision does not depend on the ring reset
+    ring_rst_n = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (2) @(negedge ring_clk);
+    out_queue = {};
+    expect_read(ADDR_REVISION, 16'h0103, "revision after a ring reset");
+    expect_status(8'h00, "status after a ring reset");
+
+    if (errors != 0) begin
+      $fatal(1, "psi_ring_node_tb: FAIL, %0d errors", errors);
+    end
+    $display("psi_ring_node_tb: PASS, %0d checks, %0d transfers", checks, transfers);
+    $finish;
+  end
+
+  initial begin
+    #1ms;
+    $fatal(1, "psi_ring_node_tb: timeout");
+  end
+
+endmodule
