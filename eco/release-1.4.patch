--- a/rtl/psi_ring_node.sv
+++ b/rtl/psi_ring_node.sv
@@ -31,7 +31,7 @@
   localparam logic [3:0] ADDR_LINE_COUNT  = 4'd13;
   localparam logic [3:0] ADDR_REVISION    = 4'd14;
 
-  localparam logic [15:0] REVISION = 16'h0103;
+  localparam logic [15:0] REVISION = 16'h0104;
 
   // Crossings from the core
   logic ack_sync;
@@ -290,6 +290,24 @@
     end
   end
 
+  // Length refused, status bit 8
+  // Every apply with an invalid length is refused, so the flags' gate is
+  // open for its set as well as for its clear.
+  logic length_refused;
+  logic length_set;
+  logic length_clear;
+
+  assign length_set   = apply_command && !length_valid;
+  assign length_clear = status_write && ring_in_data[8];
+
+  always_ff @(posedge flags_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      length_refused <= 1'b0;
+    end else begin
+      length_refused <= (length_refused && !length_clear) || length_set;
+    end
+  end
+
   // Revision
   logic [15:0] revision;
 
@@ -314,7 +332,7 @@
     case (header_addr)
       ADDR_LEAK:        read_value = {8'd0, leak};
       ADDR_LINE_LENGTH: read_value = {4'd0, line_length};
-      ADDR_STATUS:      read_value = {8'd0, core_ready, transfer_pending, configured, flags};
+      ADDR_STATUS:      read_value = {7'd0, length_refused, core_ready, transfer_pending, configured, flags};
       ADDR_LINE_COUNT:  read_value = line_count;
       ADDR_REVISION:    read_value = revision;
       default:          ;
--- a/model/psi_model.py
+++ b/model/psi_model.py
@@ -10,6 +10,8 @@ FLAG_SHORT = 1 << 1
 FLAG_LONG = 1 << 2
 FLAG_OVERRUN = 1 << 3
 FLAG_REFUSED = 1 << 4
+FLAG_LENGTH_REFUSED = 1 << 8
+FLAGS_STICKY = 0x1F | FLAG_LENGTH_REFUSED
 
 ADDRESS_LEAK = 9
 ADDRESS_LINE_LENGTH = 10
@@ -25,7 +27,7 @@ CONTROL_RESTART = 1 << 1
 STATUS_CONFIGURED = 1 << 5
 STATUS_CORE_READY = 1 << 7
 
-REVISION = 0x0103
+REVISION = 0x0104
 
 
 # Arithmetic
@@ -191,14 +193,14 @@ class Imager:
             if data & CONTROL_APPLY:
                 raise ValueError("an apply is written by apply()")
         elif address == ADDRESS_STATUS:
-            self.flags &= ~(data & 0x1F)
+            self.flags &= ~(data & FLAGS_STICKY)
 
     def read(self, address):
         """Register value as a ring read returns it once the core is idle."""
         if address < REGISTER_COUNT:
             return self.registers[address]
         if address == ADDRESS_STATUS:
-            status = self.flags & 0x1F
+            status = self.flags & FLAGS_STICKY
             if self.configured:
                 status |= STATUS_CONFIGURED
             if self.core_set is not None:
@@ -215,7 +217,10 @@ class Imager:
 
         pending says that a transfer is still in progress, which the line-level model cannot see.
         """
-        if pending or not line_length_valid(self.registers[ADDRESS_LINE_LENGTH]):
+        length_valid = line_length_valid(self.registers[ADDRESS_LINE_LENGTH])
+        if not length_valid:
+            self.flags |= FLAG_LENGTH_REFUSED
+        if pending or not length_valid:
             self.flags |= FLAG_REFUSED
             return False
         self.applied = ConfigSet(self.registers, restart)
@@ -231,9 +236,9 @@ class Imager:
         self.core_set = config
 
     def take_flags(self):
-        """Status bits 3:0 as read, then cleared together with bit 4."""
+        """Status bits 3:0 as read, then cleared together with bit 4; bit 8 stays."""
         flags = self.flags & 0xF
-        self.flags = 0
+        self.flags &= ~0x1F
         return flags
 
     # Resets
--- a/tb/psi_tb.sv
+++ b/tb/psi_tb.sv
@@ -74,9 +74,9 @@ module psi_tb;
   localparam logic [3:0] ADDR_COUNT   = 4'd13;
   localparam logic [3:0] ADDR_REVISION = 4'd14;
 
-  localparam logic [15:0] REVISION       = 16'h0103;
+  localparam logic [15:0] REVISION       = 16'h0104;
   localparam logic [15:0] CONTROL_APPLY  = 16'd1;
-  localparam logic [15:0] STATUS_COMPARE = 16'h0070;
+  localparam logic [15:0] STATUS_COMPARE = 16'hFF70;
   // Trials needed on each side of the capture, so -4 to +3 cycles at least
   localparam int          RACE_SIDE_MIN  = 4;
 
@@ -84,6 +84,7 @@ module psi_tb;
   localparam int BIT_CONFIGURED = 5;
   localparam int BIT_PENDING    = 6;
   localparam int BIT_READY      = 7;
+  localparam int BIT_LENGTH     = 8;
 
   typedef enum int {
     READY_HIGH,
@@ -219,6 +220,9 @@ module psi_tb;
   logic [15:0] line_apply_value;
   bit          reapply_due;
   logic [15:0] reapply_value;
+  bit          busy_apply_due;
+  logic [31:0] busy_apply_word;
+  bit          busy_checked;
   int          hold_from_pixel;
   int          release_at_pixel;
   int          case_rows_start;
@@ -265,11 +269,11 @@ module psi_tb;
     // Sign-off takes at most twelve runs, so some runs play several cases
     case (test_name)
       "stamps":      case_names = '{"stamps", "breaks", "extremes", "restart_flowing", "restart_two_applies"};
-      "lag_apply":   case_names = '{"lag_apply", "restart_lagging", "restart_refused"};
+      "lag_apply":   case_names = '{"lag_apply", "restart_lagging", "restart_refused", "restart_wait"};
       "reset_core":  case_names = '{"reset_core", "restart_reset_core"};
       "reset_phase": case_names = '{"reset_phase", "restart_line_start"};
       "ring_mix":    case_names = '{"ring_mix", "restart_ring_reset"};
-      "ring":        case_names = '{"ring", "revision", "restart_bit_alone"};
+      "ring":        case_names = '{"ring", "revision", "restart_bit_alone", "length_refused"};
       default:       case_names = '{test_name};
     endcase
     max_cycles = 0;
@@ -323,7 +327,7 @@ module psi_tb;
       "restart_flowing": gap_percent = 10;
       "reset_core", "reset_ring", "reset_both", "breaks", "extremes", "ring", "reset_phase",
       "ring_mix", "restart_two_applies", "restart_line_start", "restart_bit_alone",
-      "restart_reset_core", "restart_ring_reset", "revision": ;
+      "restart_reset_core", "restart_ring_reset", "revision", "length_refused", "restart_wait": ;
       "stamps": ;
       default: bench_fail($sformatf("unknown case %s", name));
     endcase
@@ -492,7 +496,7 @@ module psi_tb;
         reapply_started = 1'b1;
         ring_busy       = 1'b1;
         fork
-          reapply_same_set(CONTROL_APPLY);
+          reapply_same_set(CONTROL_APPLY, 1'b0);
         join_none
       end
       if (reapply_due) begin
@@ -501,7 +505,17 @@ module psi_tb;
         reapply_due = 1'b0;
         ring_busy   = 1'b1;
         fork
-          reapply_same_set(reapply_value);
+          reapply_same_set({14'd0, reapply_value[1:0]}, reapply_value[BIT_LENGTH]);
+        join_none
+      end
+      if (busy_apply_due) begin
+        if (ring_busy)
+          bench_fail("apply with both banks in use while the ring is busy");
+        busy_apply_due = 1'b0;
+        busy_checked   = 1'b0;
+        ring_busy      = 1'b1;
+        fork
+          busy_apply(busy_apply_word);
         join_none
       end
       if (line_apply_due && line_pixel == line_apply_pixel) begin
@@ -994,7 +1008,8 @@ module psi_tb;
     bench_fail($sformatf("%s: status %02h after %0d polls", what, status[7:0], POLL_LIMIT));
   endtask
 
-  task automatic apply(input bit refusal_expected, input logic [15:0] value, input bit no_wait);
+  task automatic apply(input bit refusal_expected, input logic [15:0] value, input bit no_wait,
+                       input bit length_refused);
     logic [15:0] status;
 
     end_pixels();
@@ -1004,12 +1019,17 @@ module psi_tb;
     if (refusal_expected) begin
       ring_read(ADDR_STATUS, status);
       if (!status[BIT_REFUSED])
-        bench_fail($sformatf("apply %0d with line length %0d was not refused (status %02h)",
-                             value, ring_shadow[ADDR_LENGTH], status[7:0]));
+        bench_fail($sformatf("apply %0d with line length %0d was not refused (status %03h)",
+                             value, ring_shadow[ADDR_LENGTH], status[8:0]));
+      if (status[BIT_LENGTH] !== length_refused)
+        bench_fail($sformatf("apply %0d with line length %0d: length refused reads %0b, %0b expected",
+                             value, ring_shadow[ADDR_LENGTH], status[BIT_LENGTH], length_refused));
       ring_write(ADDR_STATUS, 16'h0010);
       ring_read(ADDR_STATUS, status);
       if (status[BIT_REFUSED])
         bench_fail("apply refused flag did not clear");
+      if (status[BIT_LENGTH] !== length_refused)
+        bench_fail("length refused changed by a write of 1 to bit 4");
       if (transfer_open)
         finish_transfer();
       return;
@@ -1146,7 +1166,7 @@ module psi_tb;
   // The rows before the last apply still hold one bank and the newest row the other, so this
   // apply of the same set must wait, and a second one must be refused meanwhile. The set is
   // unchanged, so the rows do not depend on when it is taken.
-  task automatic reapply_same_set(input logic [15:0] second);
+  task automatic reapply_same_set(input logic [15:0] second, input bit length_refused);
     logic [15:0] status;
     int          polls;
 
@@ -1158,6 +1178,9 @@ module psi_tb;
     ring_read(ADDR_STATUS, status);
     if (!status[BIT_REFUSED] || !status[BIT_PENDING])
       bench_fail($sformatf("apply during a pending transfer not refused (status %02h)", status[7:0]));
+    if (status[BIT_LENGTH] !== length_refused)
+      bench_fail($sformatf("apply during a pending transfer: length refused reads %0b, %0b expected",
+                           status[BIT_LENGTH], length_refused));
     ring_write(ADDR_STATUS, 16'h0010);
 
     polls = 0;
@@ -1173,7 +1196,102 @@ module psi_tb;
     ring_busy = 1'b0;
   endtask
 
-  task automatic check_flags(input logic [3:0] expected);
+  // Frames with no idle cycle between them, so an apply and a write of status come two ring_clk
+  // cycles apart. An apply among them must be refused, since none of its bookkeeping is done.
+  task automatic back_to_back(input int first, input int count);
+    logic [31:0] word;
+    int          waited;
+
+    end_pixels();
+    wait (!ring_busy);
+    waited = 0;
+    @(negedge ring_clk);
+    while (!ring_accepting) begin
+      @(negedge ring_clk);
+      waited++;
+      if (waited > 20)
+        bench_fail("ring side never left reset");
+    end
+    for (int i = 0; i < count; i++) begin
+      word = stim[first + i];
+      if (word[31:28] != 4'h1)
+        bench_fail($sformatf("case word %0d: ring write expected, found %08h", first + i, word));
+      ring_in_valid = 1'b1;
+      ring_in_data  = header(4'd0, 1'b1, 1'b0, word[19:16]);
+      @(negedge ring_clk);
+      ring_in_data  = word[15:0];
+      @(negedge ring_clk);
+    end
+    ring_in_valid = 1'b0;
+    ring_in_data  = 16'(noise());
+    @(negedge ring_clk);
+    last_was_line = 1'b0;
+    note_progress();
+  endtask
+
+  // The lagging rows hold one bank and the row queued at this line start the other, so the
+  // core holds its acknowledge until the older bank is free. The rows stay held until the next
+  // line has started, so the row queued then still takes the old set.
+  task automatic busy_apply(input logic [31:0] word);
+    logic [15:0] status;
+    logic [15:0] length;
+    int          line_mark;
+    int          polls;
+
+    ring_write(ADDR_CONTROL, {14'd0, word[1:0]});
+    ring_read(ADDR_STATUS, status);
+    if (!status[BIT_PENDING] || status[BIT_REFUSED])
+      bench_fail($sformatf("apply with both banks in use was taken at once (status %03h)", status[8:0]));
+
+    // Applies refused as pending, with a valid and with a bad line length
+    if (word[4]) begin
+      ring_write(ADDR_CONTROL, CONTROL_APPLY);
+      ring_read(ADDR_STATUS, status);
+      if (!status[BIT_REFUSED] || !status[BIT_PENDING] || status[BIT_LENGTH] !== word[5])
+        bench_fail($sformatf("apply during a pending transfer: status %03h, length refused %0b expected",
+                             status[8:0], word[5]));
+      ring_write(ADDR_STATUS, 16'h0010);
+    end
+    if (word[23:12] != 12'd0) begin
+      length = ring_shadow[ADDR_LENGTH];
+      ring_write(ADDR_LENGTH, {4'd0, word[23:12]});
+      ring_write(ADDR_CONTROL, CONTROL_APPLY);
+      ring_read(ADDR_STATUS, status);
+      if (!status[BIT_REFUSED] || !status[BIT_PENDING] || !status[BIT_LENGTH])
+        bench_fail($sformatf("apply with line length %0d during a pending transfer: status %03h",
+                             word[23:12], status[8:0]));
+      ring_write(ADDR_LENGTH, length);
+      ring_write(ADDR_STATUS, 16'h0010);
+    end
+
+    ring_cycles(STATUS_SETTLE);
+    ring_read(ADDR_STATUS, status);
+    if (!status[BIT_PENDING] || status[BIT_REFUSED])
+      bench_fail($sformatf("apply with both banks in use taken while res_ready was low (status %03h)",
+                           status[8:0]));
+    busy_checked = 1'b1;
+    line_mark    = lines_sent;
+    wait (lines_sent > line_mark);
+    hold_low = 1'b0;
+
+    polls = 0;
+    do begin
+      ring_read(ADDR_STATUS, status);
+      polls++;
+      if (polls > POLL_LIMIT)
+        bench_fail("apply with both banks in use never completed");
+    end while (status[BIT_PENDING] || !status[BIT_READY]);
+    if (status[BIT_REFUSED] || !status[BIT_CONFIGURED])
+      bench_fail($sformatf("apply with both banks in use not taken cleanly (status %03h)", status[8:0]));
+    $display("%s: apply with both banks in use taken %0d status reads after the next line start",
+             case_name, polls);
+    frame_length        = int'(ring_shadow[ADDR_LENGTH]);
+    applies_accepted++;
+    written_since_apply = 1'b0;
+    ring_busy           = 1'b0;
+  endtask
+
+  task automatic check_flags(input logic [3:0] expected, input bit length_refused);
     logic [15:0] status;
 
     drain();
@@ -1186,10 +1304,14 @@ module psi_tb;
     ring_read(ADDR_STATUS, status);
     if (status[3:0] !== expected)
       bench_fail($sformatf("status flags %04b, %04b expected", status[3:0], expected));
+    if (status[BIT_LENGTH] !== length_refused)
+      bench_fail($sformatf("length refused reads %0b, %0b expected", status[BIT_LENGTH], length_refused));
     ring_write(ADDR_STATUS, 16'h001F);
     ring_read(ADDR_STATUS, status);
     if (status[4:0] !== 5'd0)
       bench_fail($sformatf("status bits 4:0 read %05b after clearing", status[4:0]));
+    if (status[BIT_LENGTH] !== length_refused)
+      bench_fail("length refused changed by a write of 1 to bits 4:0");
     last_was_line = 1'b0;
   endtask
 
@@ -1224,8 +1346,8 @@ module psi_tb;
     if (answer !== 16'd0)
       bench_fail($sformatf("frame sent during the ring reset release was executed (leak %04h)", answer));
     ring_read(ADDR_STATUS, answer);
-    if (answer[6:4] !== 3'd0)
-      bench_fail($sformatf("status %02h after ring reset", answer[7:0]));
+    if (answer[6:4] !== 3'd0 || answer[BIT_LENGTH] !== 1'b0)
+      bench_fail($sformatf("status %03h after ring reset", answer[8:0]));
   endtask
 
   task automatic pulse_resets(input bit core, input bit ring);
@@ -1677,7 +1799,7 @@ module psi_tb;
             end else begin
               if (case_name == "ring" && !word[0])
                 ring_register_checks();
-              apply(word[0], {14'd0, word[1], 1'b1}, word[2]);
+              apply(word[0], {14'd0, word[1], 1'b1}, word[2], word[3]);
             end
           end
           index++;
@@ -1735,7 +1857,7 @@ module psi_tb;
 
         4'hA: begin
           if (!replay)
-            check_flags(word[3:0]);
+            check_flags(word[3:0], word[BIT_LENGTH]);
           index++;
         end
 
@@ -1765,6 +1887,21 @@ module psi_tb;
               reapply_due   = 1'b1;
               reapply_value = word[15:0];
             end
+            4'd4: begin
+              back_to_back(index + 1, int'(word[3:0]));
+              index += int'(word[3:0]);
+            end
+            4'd5: begin
+              busy_apply_due  = 1'b1;
+              busy_apply_word = word;
+            end
+            4'd6: begin
+              end_pixels();
+              if (word[0])
+                wait (!ring_busy);
+              else
+                wait (busy_checked);
+            end
             default: bench_fail($sformatf("case word %0d: unknown bench command %08h", index, word));
           endcase
           index++;
@@ -1928,6 +2065,14 @@ module psi_tb;
     written_since_apply = 1'b0;
     reapply_started   = 1'b0;
     transfer_open     = 1'b0;
+
+    // A hold count left by the last case would otherwise release this one's holds early
+    hold_low          = 1'b0;
+    hold_low_left     = 0;
+    hold_cycles       = 0;
+    hold_until_pixel  = 0;
+    hold_from_pixel   = 0;
+    release_at_pixel  = 0;
     shadow_clear();
     load_case(name);
     note_progress();
@@ -2093,6 +2238,9 @@ module psi_tb;
     line_apply_value     = '0;
     reapply_due          = 1'b0;
     reapply_value        = '0;
+    busy_apply_due       = 1'b0;
+    busy_apply_word      = '0;
+    busy_checked         = 1'b0;
     hold_from_pixel      = 0;
     release_at_pixel     = 0;
     case_rows_start      = 0;
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -33,11 +33,21 @@ OP_END = 0xF
 APPLY_REFUSED = 1 << 0
 APPLY_RESTART = 1 << 1
 APPLY_NO_WAIT = 1 << 2
+APPLY_LENGTH_FLAG = 1 << 3
 
 BENCH_HOLD = 0
 BENCH_RELEASE = 1
 BENCH_LAG = 2
 BENCH_REAPPLY = 3
+BENCH_FRAMES = 4
+BENCH_BUSY_APPLY = 5
+BENCH_SYNC = 6
+
+BUSY_REFUSE_PENDING = 1 << 4
+BUSY_LENGTH_FLAG = 1 << 5
+
+SYNC_CHECKED = 0
+SYNC_IDLE = 1
 
 RESET_BOUNDARY = 0xE0000000
 CHOICE = 0x60000000
@@ -204,8 +214,11 @@ class Case:
         self.branch = None
         self.race = None
         self.line_apply = None
+        self.busy = None
 
     def write(self, address, data):
+        if self.busy is not None:
+            raise AssertionError(f"{self.name}: write while an apply waits for a bank")
         self.model.write(address, data)
         if self.race is not None:
             self.race["before"].write(address, data)
@@ -223,7 +236,7 @@ class Case:
 
     def apply(self, refused=False, restart=False, pending=False, wait=True, in_line=0):
         """Apply between lines, or with in_line from that pixel of the next line on."""
-        if self.line_apply is not None:
+        if self.line_apply is not None or self.busy is not None:
             raise AssertionError(f"{self.name}: apply while one waits for its line")
         if in_line and (refused or not wait or in_line >= 1 << 12):
             raise AssertionError(
@@ -238,7 +251,11 @@ class Case:
             self.close_race()
         word = (OP_APPLY << 28) | (in_line << 16)
         if refused:
+            # The bench reads bits 4 and 8 after a refused apply and then clears bit 4
             word |= APPLY_REFUSED
+            if self.model.flags & psi_model.FLAG_LENGTH_REFUSED:
+                word |= APPLY_LENGTH_FLAG
+            self.model.write(psi_model.ADDRESS_STATUS, psi_model.FLAG_REFUSED)
         if restart:
             word |= APPLY_RESTART
         if not wait:
@@ -271,8 +288,64 @@ class Case:
         self.model.apply(restart, pending=True)
         self.model.write(psi_model.ADDRESS_STATUS, psi_model.FLAG_REFUSED)
         value = psi_model.CONTROL_APPLY | (psi_model.CONTROL_RESTART if restart else 0)
+        value |= self.model.flags & psi_model.FLAG_LENGTH_REFUSED
         self.stim.append((OP_BENCH << 28) | (BENCH_REAPPLY << 24) | value)
 
+    def frames(self, *writes):
+        """Ring writes as frames back to back; an apply among them must be refused."""
+        if self.busy is not None or not 0 < len(writes) < 16:
+            raise AssertionError(f"{self.name}: bad frames {writes}")
+        self.stim.append((OP_BENCH << 28) | (BENCH_FRAMES << 24) | len(writes))
+        for address, data in writes:
+            if address == psi_model.ADDRESS_CONTROL and data & psi_model.CONTROL_APPLY:
+                if self.model.apply(bool(data & psi_model.CONTROL_RESTART)):
+                    raise AssertionError(f"{self.name}: apply among frames accepted")
+            else:
+                self.model.write(address, data)
+            self.stim.append((OP_WRITE << 28) | (address << 16) | (data & 0xFFFF))
+
+    def busy_apply(self, restart=False, refuse_pending=False, bad_length=0):
+        """Apply at the next line start while both banks are in use.
+
+        The rows of the older bank are held until the line after that starts, so the core
+        captures the set only then, and the row queued at that line still takes the old set.
+        Meanwhile a plain apply (refuse_pending) and one with bad_length are refused.
+        """
+        self._check_race("apply with both banks in use")
+        if self.busy is not None or self.branch is not None or not 0 <= bad_length < 1 << 12:
+            raise AssertionError(f"{self.name}: bad apply with both banks in use")
+        if bad_length and psi_model.line_length_valid(bad_length):
+            raise AssertionError(f"{self.name}: line length {bad_length} is valid")
+        word = (OP_BENCH << 28) | (BENCH_BUSY_APPLY << 24) | (bad_length << 12)
+        word |= psi_model.CONTROL_APPLY | (psi_model.CONTROL_RESTART if restart else 0)
+        if refuse_pending:
+            word |= BUSY_REFUSE_PENDING
+        if self.model.flags & psi_model.FLAG_LENGTH_REFUSED:
+            word |= BUSY_LENGTH_FLAG
+        self.busy = {"restart": restart, "refuse_pending": refuse_pending,
+                     "bad_length": bad_length, "lines": 0}
+        self.stim.append(word)
+
+    def _busy_line(self):
+        busy = self.busy
+        busy["lines"] += 1
+        if busy["lines"] == 1:
+            if busy["refuse_pending"]:
+                self.model.apply(pending=True)
+                self.model.write(psi_model.ADDRESS_STATUS, psi_model.FLAG_REFUSED)
+            if busy["bad_length"]:
+                length = self.model.registers[psi_model.ADDRESS_LINE_LENGTH]
+                self.model.write(psi_model.ADDRESS_LINE_LENGTH, busy["bad_length"])
+                self.model.apply(pending=True)
+                self.model.write(psi_model.ADDRESS_LINE_LENGTH, length)
+                self.model.write(psi_model.ADDRESS_STATUS, psi_model.FLAG_REFUSED)
+            self.stim.append((OP_BENCH << 28) | (BENCH_SYNC << 24) | SYNC_CHECKED)
+            return
+        self.busy = None
+        if not self.model.apply(busy["restart"]):
+            raise AssertionError(f"{self.name}: apply with both banks in use refused")
+        self.stim.append((OP_BENCH << 28) | (BENCH_SYNC << 24) | SYNC_IDLE)
+
     def race_apply(self, delay, series, restart=True):
         """Apply whose capture lands close to the next line's first pixel.
 
@@ -318,6 +391,8 @@ class Case:
         self.pixels += len(pixels)
         self.strobe = strobe
         row = self.model.line(strobe, stamp, pixels)
+        if self.busy is not None:
+            self._busy_line()
         if self.line_apply is not None:
             if not self.model.apply(self.line_apply):
                 raise AssertionError(f"{self.name}: apply inside a line refused")
@@ -417,7 +492,7 @@ class Case:
         self.rows.extend(new)
 
     def _check_race(self, what):
-        if self.race is not None or self.line_apply is not None:
+        if self.race is not None or self.line_apply is not None or self.busy is not None:
             raise AssertionError(f"{self.name}: {what} inside a race or before an apply's line")
 
     def _check_drainable(self):
@@ -436,6 +511,7 @@ class Case:
         flags = self.model.take_flags()
         if expected is not None and flags != expected:
             raise AssertionError(f"{self.name}: flags {flags:x}, expected {expected:x}")
+        flags |= self.model.flags & psi_model.FLAG_LENGTH_REFUSED
         self.stim.append((OP_CHECK_FLAGS << 28) | flags)
 
     def save(self):
@@ -1076,10 +1152,108 @@ def revision():
     return case
 
 
+# Release 1.4: length refused
+
+def length_refused():
+    case, scene, encoder = realistic_case("length_refused", 32, 180, 2301)
+    status = psi_model.ADDRESS_STATUS
+    control = psi_model.ADDRESS_CONTROL
+    length = psi_model.ADDRESS_LINE_LENGTH
+    apply_bad = (control, psi_model.CONTROL_APPLY)
+    case.read(psi_model.ADDRESS_REVISION)
+    case.read(status)
+    case.scene_lines(scene, encoder, 6)
+
+    # Bad lengths with no transfer pending, each with bits 4 and 8 read back
+    for bad in (18, 0, 2052, 34):
+        case.write(length, bad)
+        case.apply(refused=True, restart=bad == 0)
+        case.read(status)
+    case.write(length, 32)
+    case.scene_lines(scene, encoder, 3)
+
+    # Writes of 1 to bit 4 alone and to bits 15:9 leave bit 8, then bit 8 alone
+    for clear in (0x0010, 0xFE00, 0x0100):
+        case.write(status, clear)
+        case.read(status)
+
+    # Bits 4 and 8 set by a bare apply frame, then cleared one by one or together
+    case.write(length, 12)
+    for clears in ((0x0100, 0x0010), (0x0010, 0x0100), (0x0110,)):
+        case.frames(apply_bad)
+        case.read(status)
+        for clear in clears:
+            case.write(status, clear)
+            case.read(status)
+
+    # Writes elsewhere neither set nor clear it, with a bad length and bit 8 in their data
+    others = ((psi_model.ADDRESS_LEAK, 0x0100 | 180), (length, 0x0102), (control, 0x0102),
+              (control, 0x0100), (control, 0), (psi_model.ADDRESS_REVISION, 0xFFFF), (15, 0xFFFF))
+    for address, data in others:
+        case.write(address, data)
+    case.read(status)
+    case.frames(apply_bad)
+    for address, data in others:
+        case.write(address, data)
+    case.read(status)
+    case.write(status, 0x0110)
+    case.read(status)
+
+    # Set and clear two ring_clk cycles apart, in both orders
+    case.frames(apply_bad, (status, 0x0100))
+    case.read(status)
+    case.frames((status, 0x0110), apply_bad)
+    case.read(status)
+    case.frames((status, 0x0100), apply_bad, (status, 0x0010))
+    case.read(status)
+
+    # An accepted apply and a core reset keep bit 8
+    case.write(length, 32)
+    case.apply()
+    case.read(status)
+    case.scene_lines(scene, encoder, 3)
+    case.reset_core()
+    case.scene_lines(scene, encoder, 6)
+    case.read(status)
+    case.check_flags(0)
+
+    # A ring reset clears it
+    case.reset_ring()
+    case.read(status)
+    case.read(psi_model.ADDRESS_REVISION)
+    case.configure(COEF_B, 100, 32)
+    case.scene_lines(scene, encoder, 5)
+    case.check_flags(0)
+    return case
+
+
+def restart_wait():
+    case, scene, encoder = realistic_case("restart_wait", 64, 200, 2401)
+    case.scene_lines(scene, encoder, 6)
+
+    # The rows of the set in force lag from the middle of a line and the next set takes the
+    # other bank, so an apply at the next line start waits until the line after it
+    trials = ((COEF_B, 120, COEF_C, 90, True, True, 0),
+              (COEF_A, 200, COEF_B, 150, False, False, 2052),
+              (COEF_C, 240, COEF_A, 170, True, True, 62))
+    for first, first_leak, second, second_leak, restart, refuse_pending, bad_length in trials:
+        case.hold(32)
+        case.scene_lines(scene, encoder, 1)
+        case.load_set(first, first_leak)
+        case.apply()
+        case.check_lag(1)
+        case.load_set(second, second_leak)
+        case.busy_apply(restart, refuse_pending, bad_length)
+        case.scene_lines(scene, encoder, 6)
+    case.check_flags(0)
+    return case
+
+
 CASES = [workload, ready_random, stalls, lag_apply, reset_core, reset_ring,
          reset_both, stamps, breaks, extremes, overrun, ring, reset_phase, ring_mix,
          restart_flowing, restart_lagging, restart_two_applies, restart_line_start,
-         restart_refused, restart_bit_alone, restart_reset_core, restart_ring_reset, revision]
+         restart_refused, restart_bit_alone, restart_reset_core, restart_ring_reset, revision,
+         length_refused, restart_wait]
 
 
 def main():
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -318,7 +318,7 @@ def test_refused_restart_does_nothing():
     assert not imager.apply(restart=True, pending=True)
     assert imager.applied is applied and not applied.restart
     assert not imager.restart_armed
-    assert imager.take_flags() == 0 and imager.flags == 0
+    assert imager.take_flags() == 0 and imager.flags == m.FLAG_LENGTH_REFUSED
     assert not restarted(imager, next_row(imager))
 
 
@@ -373,18 +373,111 @@ def test_ring_reset_keeps_restart_bit():
 
 def test_revision_and_empty_addresses():
     imager, _ = flowing()
-    assert imager.read(m.ADDRESS_REVISION) == 0x0103
+    assert imager.read(m.ADDRESS_REVISION) == 0x0104
     imager.write(m.ADDRESS_REVISION, 0xFFFF)
     imager.write(15, 0x1234)
-    assert imager.read(m.ADDRESS_REVISION) == 0x0103
+    assert imager.read(m.ADDRESS_REVISION) == 0x0104
     assert imager.read(15) == 0
     assert imager.apply(restart=True)
     assert imager.read(m.ADDRESS_CONTROL) == 0
     imager.reset_ring()
-    assert imager.read(m.ADDRESS_REVISION) == 0x0103
+    assert imager.read(m.ADDRESS_REVISION) == 0x0104
     assert imager.read(m.ADDRESS_STATUS) == m.STATUS_CORE_READY
 
 
+# Length refused
+
+def status(imager):
+    return imager.read(m.ADDRESS_STATUS) & ~(m.STATUS_CONFIGURED | m.STATUS_CORE_READY)
+
+
+def test_length_refused_without_pending():
+    imager, _ = flowing()
+    assert status(imager) == 0
+    for length in (0, 12, 18, 2050, 2052, 4095):
+        imager.write(m.ADDRESS_LINE_LENGTH, length)
+        assert not imager.apply()
+        assert status(imager) == m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED
+        imager.write(m.ADDRESS_STATUS, m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED)
+        assert status(imager) == 0
+
+
+def test_length_refused_while_pending():
+    imager, _ = flowing()
+    imager.write(m.ADDRESS_LINE_LENGTH, 18)
+    assert not imager.apply(restart=True, pending=True)
+    assert status(imager) == m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED
+    assert not imager.applied.restart and not imager.restart_armed
+
+
+def test_pending_refusal_leaves_length_flag():
+    imager, _ = flowing()
+    assert not imager.apply(pending=True)
+    assert status(imager) == m.FLAG_REFUSED
+    imager.write(m.ADDRESS_LINE_LENGTH, 0)
+    assert not imager.apply()
+    imager.write(m.ADDRESS_STATUS, m.FLAG_REFUSED)
+    imager.write(m.ADDRESS_LINE_LENGTH, 16)
+    assert not imager.apply(pending=True)
+    assert status(imager) == m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED
+
+
+def test_accepted_apply_leaves_length_flag():
+    imager, _ = flowing()
+    imager.write(m.ADDRESS_LINE_LENGTH, 2052)
+    assert not imager.apply()
+    imager.write(m.ADDRESS_STATUS, m.FLAG_REFUSED)
+    imager.write(m.ADDRESS_LINE_LENGTH, 16)
+    assert imager.apply()
+    assert status(imager) == m.FLAG_LENGTH_REFUSED
+
+
+def test_length_refused_clears():
+    imager, _ = flowing()
+    imager.write(m.ADDRESS_LINE_LENGTH, 10)
+    assert not imager.apply()
+    both = m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED
+
+    # Only a write of 1 to bit 8 of status clears it
+    for address, data in ((m.ADDRESS_STATUS, 0xFE00), (m.ADDRESS_STATUS, 0x00EF),
+                          (m.ADDRESS_LEAK, 0x0100), (m.ADDRESS_CONTROL, 0x0102),
+                          (m.ADDRESS_REVISION, 0xFFFF), (15, 0xFFFF)):
+        imager.write(address, data)
+        assert status(imager) == both
+    imager.write(m.ADDRESS_STATUS, 0x0010)
+    assert status(imager) == m.FLAG_LENGTH_REFUSED
+    assert imager.take_flags() == 0
+    assert status(imager) == m.FLAG_LENGTH_REFUSED
+    imager.write(m.ADDRESS_STATUS, 0x0100)
+    assert status(imager) == 0
+
+    assert not imager.apply()
+    imager.write(m.ADDRESS_STATUS, 0x0100)
+    assert status(imager) == m.FLAG_REFUSED
+    assert not imager.apply()
+    imager.write(m.ADDRESS_STATUS, 0x0110)
+    assert status(imager) == 0
+
+
+def test_length_refused_resets():
+    imager, _ = flowing()
+    imager.write(m.ADDRESS_LINE_LENGTH, 18)
+    assert not imager.apply()
+    imager.reset_core()
+    assert status(imager) == m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED
+    imager.reset_ring()
+    assert imager.read(m.ADDRESS_STATUS) == m.STATUS_CORE_READY
+
+
+def test_status_high_bits_read_zero():
+    imager, _ = flowing()
+    assert imager.line(1, 100, [1000] * 16) is None
+    imager.write(m.ADDRESS_LINE_LENGTH, 18)
+    assert not imager.apply()
+    imager.write(m.ADDRESS_STATUS, 0xFE00)
+    assert status(imager) == m.FLAG_ROTATION | m.FLAG_REFUSED | m.FLAG_LENGTH_REFUSED
+
+
 # Apply close to a line start
 
 def race_case(restart_to_close=True):
--- a/tests/unit/psi_ring_config_tb.sv
+++ b/tests/unit/psi_ring_config_tb.sv
@@ -428,8 +428,8 @@ module psi_ring_config_tb;
   task automatic read_status(output logic [7:0] status);
     logic [15:0] value;
     ring_read(ADDR_STATUS, value);
-    if (value[15:8] !== 8'd0) begin
-      fail("status bits 15:8 not zero");
+    if (value[15:9] !== 7'd0) begin
+      fail("status bits 15:9 not zero");
     end
     status = value[7:0];
   endtask
@@ -673,7 +673,7 @@ module psi_ring_config_tb;
     ring_write(ADDR_CONTROL, 16'hfffe);
     expect_read(ADDR_CONTROL, 16'd0, "control");
     ring_write(ADDR_REVISION, 16'hbeef);
-    expect_read(ADDR_REVISION, 16'h0103, "revision");
+    expect_read(ADDR_REVISION, 16'h0104, "revision");
     expect_read(4'd15, 16'd0, "unknown address");
     ring_write(ADDR_LINE_COUNT, 16'h1234);
     expect_read(ADDR_LINE_COUNT, 16'd0, "line count write");
@@ -716,9 +716,11 @@ module psi_ring_config_tb;
     foreach (bad_lengths[i]) begin
       ring_write(ADDR_LINE_LENGTH, {4'd0, bad_lengths[i]});
       apply();
-      expect_read(ADDR_STATUS, 16'h0010, "invalid length refused");
+      expect_read(ADDR_STATUS, 16'h0110, "invalid length refused");
       ring_write(ADDR_STATUS, 16'h0010);
-      expect_read(ADDR_STATUS, 16'h0000, "refused bit cleared");
+      expect_read(ADDR_STATUS, 16'h0100, "refused bit cleared");
+      ring_write(ADDR_STATUS, 16'h0100);
+      expect_read(ADDR_STATUS, 16'h0000, "length refused bit cleared");
     end
     if (cfg_ready) begin
       fail("core took a refused set");
--- a/tests/unit/psi_ring_node_tb.sv
+++ b/tests/unit/psi_ring_node_tb.sv
@@ -1,4 +1,4 @@
-// Unit test of the ring node: restart bit of control and the revision register
+// Unit test of the ring node: restart bit of control, length refused and the revision register
 `timescale 1ns/1ps
 
 module psi_ring_node_tb;
@@ -24,6 +24,7 @@ module psi_ring_node_tb;
   logic         cfg_req;
   logic [164:0] cfg_data;
   logic         cfg_ack = 1'b0;
+  logic         stat_req = 1'b0;
   logic         stat_ack;
 
   always #25 ring_clk = ~ring_clk;
@@ -40,7 +41,7 @@ module psi_ring_node_tb;
     .cfg_data       (cfg_data),
     .cfg_ack        (cfg_ack),
     .cfg_want       (1'b0),
-    .stat_req       (1'b0),
+    .stat_req       (stat_req),
     .stat_data      (21'd0),
     .stat_ack       (stat_ack)
   );
@@ -158,6 +159,25 @@ module psi_ring_node_tb;
     ring_write(ADDR_LINE_LENGTH, {4'($urandom), value.length});
   endtask
 
+  // A status transfer of zeros, whose capture opens the flags' clock gate, beside a ring write
+  // whose data word comes delay cycles later
+  task automatic capture_beside(int delay, logic [3:0] addr, logic [15:0] value);
+    fork
+      begin
+        @(negedge ring_clk);
+        stat_req = 1'b1;
+        wait (stat_ack);
+        @(negedge ring_clk);
+        stat_req = 1'b0;
+        wait (!stat_ack);
+      end
+      begin
+        repeat (delay) @(negedge ring_clk);
+        ring_write(addr, value);
+      end
+    join
+  endtask
+
   task automatic wait_idle();
     logic [15:0] value;
     for (int i = 0; i < 40; i++) begin
@@ -169,8 +189,30 @@ module psi_ring_node_tb;
     fail("transfer still pending");
   endtask
 
-  task automatic expect_status(logic [7:0] expected, string what);
-    expect_read(ADDR_STATUS, {8'd0, expected}, what);
+  task automatic expect_status(logic [15:0] expected, string what);
+    expect_read(ADDR_STATUS, expected, what);
+  endtask
+
+  // Two frames with no idle cycle between them
+  task automatic frame_pair(logic [15:0] first_head, logic [15:0] first_data,
+                            logic [15:0] second_head, logic [15:0] second_data);
+    @(negedge ring_clk);
+    ring_in_valid = 1'b1;
+    ring_in_data  = first_head;
+    @(negedge ring_clk);
+    ring_in_data  = first_data;
+    @(negedge ring_clk);
+    ring_in_data  = second_head;
+    @(negedge ring_clk);
+    ring_in_data  = second_data;
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_data  = 16'($urandom);
+    @(negedge ring_clk);
+    if (out_queue.size() != 4) begin
+      fail($sformatf("%0d ring words out for two frames", out_queue.size()));
+    end
+    out_queue = {};
   endtask
 
   initial begin
@@ -178,7 +220,9 @@ module psi_ring_node_tb;
     set_t second;
     set_t third;
     set_t fourth;
+    set_t fifth;
     set_t unused;
+    logic [15:0] value;
 
     #1;
     ring_rst_n = 1'b0;
@@ -187,13 +231,13 @@ module psi_ring_node_tb;
     repeat (2) @(negedge ring_clk);
 
     // Revision and the address above it
-    expect_read(ADDR_REVISION, 16'h0103, "revision");
+    expect_read(ADDR_REVISION, 16'h0104, "revision");
     expect_read(4'd15, 16'h0000, "address 15");
     ring_write(ADDR_REVISION, 16'hbeef);
-    expect_read(ADDR_REVISION, 16'h0103, "revision after a write");
+    expect_read(ADDR_REVISION, 16'h0104, "revision after a write");
     ring_write(4'd15, 16'hffff);
     expect_read(4'd15, 16'h0000, "address 15 after a write");
-    expect_status(8'h00, "status after the writes");
+    expect_status(16'h0000, "status after the writes");
 
     // Apply with restart
     first = random_set();
@@ -202,7 +246,7 @@ module psi_ring_node_tb;
     expect_applied({1'b1, first}, "write of 3");
     wait_idle();
     expect_transfers(1, "write of 3");
-    expect_status(8'h20, "status after the write of 3");
+    expect_status(16'h0020, "status after the write of 3");
     expect_read(ADDR_CONTROL, 16'h0000, "control");
 
     // Apply without restart
@@ -220,7 +264,7 @@ module psi_ring_node_tb;
     repeat (20) @(negedge ring_clk);
     expect_applied({1'b0, second}, "write of 2");
     expect_transfers(2, "write of 2");
-    expect_status(8'h20, "status after the write of 2");
+    expect_status(16'h0020, "status after the write of 2");
     write_set(first);
     ring_write(ADDR_CONTROL, 16'h0003);
     wait_idle();
@@ -229,7 +273,7 @@ module psi_ring_node_tb;
     repeat (20) @(negedge ring_clk);
     expect_applied({1'b1, first}, "write of fffe");
     expect_transfers(3, "write of fffe");
-    expect_status(8'h20, "status after the write of fffe");
+    expect_status(16'h0020, "status after the write of fffe");
 
     // Refused while a transfer is pending
     ack_hold = 1'b1;
@@ -240,7 +284,7 @@ module psi_ring_node_tb;
     write_set(unused);
     ring_write(ADDR_CONTROL, 16'h0003);
     expect_applied({1'b0, third}, "write of 3 while pending");
-    expect_status(8'h70, "status after the refusal while pending");
+    expect_status(16'h0070, "status after the refusal while pending");
     ack_hold = 1'b0;
     wait_idle();
     expect_applied({1'b0, third}, "after the pending transfer");
@@ -253,7 +297,7 @@ module psi_ring_node_tb;
     ring_write(ADDR_CONTROL, 16'h0003);
     repeat (20) @(negedge ring_clk);
     expect_applied({1'b0, third}, "write of 3 with a bad length");
-    expect_status(8'h30, "status after the bad length");
+    expect_status(16'h0130, "status after the bad length");
     ring_write(ADDR_STATUS, 16'h0010);
     fourth = random_set();
     write_set(fourth);
@@ -267,7 +311,72 @@ module psi_ring_node_tb;
     repeat (20) @(negedge ring_clk);
     expect_applied({1'b1, fourth}, "writes of 1 and 3 with a bad length");
     expect_transfers(5, "bad length");
-    expect_status(8'h30, "status after the second bad length");
+    expect_status(16'h0130, "status after the second bad length");
+
+    // Length refused: writes of 1 to bit 4, to bits 15:9 and elsewhere leave it
+    ring_write(ADDR_STATUS, 16'h0010);
+    expect_status(16'h0120, "status after a write of 1 to bit 4");
+    ring_write(ADDR_STATUS, 16'hfe00);
+    expect_status(16'h0120, "status after a write of 1 to bits 15:9");
+    ring_write(ADDR_LEAK, 16'hffff);
+    ring_write(ADDR_CONTROL, 16'h0102);
+    ring_write(ADDR_REVISION, 16'hffff);
+    frame(header(1'b0, ADDR_STATUS), 16'hffff, value);
+    expect_status(16'h0120, "status after bit 8 written to other addresses");
+    for (int delay = 0; delay < 6; delay++) begin
+      capture_beside(delay, ADDR_LEAK, 16'h01ff);
+    end
+    expect_status(16'h0120, "status after writes of bit 8 beside status captures");
+    ring_write(ADDR_STATUS, 16'h0100);
+    expect_status(16'h0020, "status after a write of 1 to bit 8");
+    for (int delay = 0; delay < 6; delay++) begin
+      capture_beside(delay, ADDR_CONTROL, 16'h0102);
+    end
+    expect_status(16'h0020, "status after writes of control beside status captures");
+
+    // Bit 8 cleared alone, then together with bit 4
+    ring_write(ADDR_CONTROL, 16'h0001);
+    expect_status(16'h0130, "status after a bad length again");
+    ring_write(ADDR_STATUS, 16'h0100);
+    expect_status(16'h0030, "status after a write of 1 to bit 8 alone");
+    ring_write(ADDR_CONTROL, 16'h0003);
+    ring_write(ADDR_STATUS, 16'h0110);
+    expect_status(16'h0020, "status after a write of 1 to bits 4 and 8");
+
+    // Set and clear in frames back to back, in both orders
+    frame_pair(header(1'b1, ADDR_CONTROL), 16'h0001, header(1'b1, ADDR_STATUS), 16'h0100);
+    expect_status(16'h0030, "status after a set and then a clear");
+    frame_pair(header(1'b1, ADDR_STATUS), 16'h0110, header(1'b1, ADDR_CONTROL), 16'h0001);
+    expect_status(16'h0130, "status after a clear and then a set");
+    ring_write(ADDR_STATUS, 16'h0110);
+    expect_applied({1'b1, fourth}, "bad lengths in frames back to back");
+    expect_transfers(5, "bad lengths in frames back to back");
+
+    // While a transfer is pending, refused for the transfer alone and for the length too
+    ack_hold = 1'b1;
+    fifth    = random_set();
+    write_set(fifth);
+    ring_write(ADDR_CONTROL, 16'h0001);
+    ring_write(ADDR_CONTROL, 16'h0001);
+    expect_status(16'h0070, "status after a refusal for the transfer alone");
+    ring_write(ADDR_LINE_LENGTH, 16'd2050);
+    ring_write(ADDR_CONTROL, 16'h0003);
+    expect_status(16'h0170, "status after a refusal for the transfer and the length");
+    ring_write(ADDR_LINE_LENGTH, {4'd0, fifth.length});
+    ring_write(ADDR_STATUS, 16'h0010);
+    ring_write(ADDR_CONTROL, 16'h0001);
+    expect_status(16'h0170, "status after a refusal for the transfer with bit 8 set");
+    expect_applied({1'b0, fifth}, "set pending across the refusals");
+    ack_hold = 1'b0;
+    wait_idle();
+    expect_transfers(6, "refusals while pending");
+
+    // An accepted apply keeps it, the ring reset below clears it
+    ring_write(ADDR_STATUS, 16'h0010);
+    ring_write(ADDR_CONTROL, 16'h0001);
+    wait_idle();
+    expect_transfers(7, "apply with bit 8 set");
+    expect_status(16'h0120, "status after an accepted apply");
 
     // The revision does not depend on the ring reset
     ring_rst_n = 1'b0;
@@ -275,8 +384,8 @@ module psi_ring_node_tb;
     ring_rst_n = 1'b1;
     repeat (2) @(negedge ring_clk);
     out_queue = {};
-    expect_read(ADDR_REVISION, 16'h0103, "revision after a ring reset");
-    expect_status(8'h00, "status after a ring reset");
+    expect_read(ADDR_REVISION, 16'h0104, "revision after a ring reset");
+    expect_status(16'h0000, "status after a ring reset");
 
     if (errors != 0) begin
       $fatal(1, "psi_ring_node_tb: FAIL, %0d errors", errors);
