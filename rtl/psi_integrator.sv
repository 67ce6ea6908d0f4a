// Height integrator: h = sat16((L (h_left + h_up) + 256 (p + q) + 256) >>> 9).
// Two stages form C = L h_up + 256 (p + q) + 256, and the loop adds L h_left
// from its own 16-bit register through Booth selects that are zero for a
// row's first pixel. Finished heights are packed four to a word into the
// previous-row SRAM, and a two-word prefetch reads them back as h_up for the
// next row, each word only once the row before has written it.
module psi_integrator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               stall,

  input  logic [1:0][7:0]    bank_leak,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_bank,
  input  logic               in_first_row,
  input  logic [11:0]        in_albedo,
  input  logic signed [15:0] in_p,
  input  logic signed [15:0] in_q,

  output logic               out_valid,
  output logic signed [15:0] out_height,
  output logic [11:0]        out_albedo,
  output logic               out_last
);

  localparam int unsigned DIGITS = 5;
  localparam int unsigned WIDTH  = 26;

  // Constant part of C
  // Both multipliers invert the sign bit of their partial products, which
  // adds 2^(16+2i) for every digit, 2^16 (4^5 - 1) / 3 in all. We take that
  // back for both of them here, with the rounding 256, so the loop itself
  // adds no constant.
  localparam logic [WIDTH-1:0] C_BASE = 256 - 2 * (2 ** 16) * (4 ** DIGITS - 1) / 3;

  // Negative digits at weight 4^i
  function automatic logic [WIDTH-1:0] spread(input logic [DIGITS-1:0] negative);
    logic [WIDTH-1:0] bits;
    bits = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      bits[2*digit] = negative[digit];
    end
    spread = bits;
  endfunction

  logic advance;
  logic row_start;
  logic loop_load;

  assign advance   = !stall;
  assign row_start = !stall && in_valid && in_first;

  // Previous-row lane state
  logic              write_request;
  logic [9:0]        write_word;
  logic [9:0]        row_words;
  logic              read_request;
  logic [9:0]        read_word;
  logic [1:0]        lead;
  logic              landing;
  logic [1:0]        buffered;
  logic              fill_pointer;
  logic              head_pointer;
  logic [1:0][63:0]  entry;
  logic [63:0]       read_data;
  logic [63:0]       head;

  // Stage C1: p + q and h_up
  logic              up_clk;
  logic [1:0]        up_position;
  logic [1:0]        lane;
  logic              pop;
  logic              flush;

  assign lane  = in_first ? 2'd0 : up_position;
  assign head  = head_pointer ? entry[1] : entry[0];
  assign pop   = !stall && in_valid && !in_first_row && (lane == 2'd3 || in_last);
  assign flush = row_start && in_first_row;

  psi_clock_gate u_up_gate (
    .clk         (clk),
    .enable      (advance && in_valid),
    .test_enable (scan_en),
    .gated_clk   (up_clk)
  );

  always_ff @(posedge up_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_position <= 2'd0;
    end else begin
      up_position <= lane + 2'd1;
    end
  end

  logic                     c1_clk;
  logic                     c1_valid;
  logic                     c1_first;
  logic                     c1_last;
  logic [11:0]              c1_albedo;
  logic signed [16:0]       c1_slope_sum;
  logic [15:0]              c1_height_up;

  psi_clock_gate u_c1_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge c1_clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_first <= 1'b0;
      c1_last  <= 1'b0;
    end else begin
      c1_valid <= in_valid;
      c1_first <= in_valid && in_first;
      c1_last  <= in_valid && in_last;
    end
  end

  always_ff @(posedge c1_clk) begin
    c1_albedo    <= in_albedo;
    c1_slope_sum <= {in_p[15], in_p} + {in_q[15], in_q};
    c1_height_up <= in_first_row ? 16'd0 : head[16*lane +: 16];
  end

  // Leak recoding for the row
  // L is unsigned, so it is recoded as a positive 10-bit operand, and its
  // fifth digit is 0 or +1.
  logic                row_clk;
  logic [DIGITS-1:0]   row_one;
  logic [DIGITS-1:0]   row_two;
  logic [DIGITS-1:0]   row_negative;
  logic [DIGITS-1:0]   leak_one;
  logic [DIGITS-1:0]   leak_two;
  logic [DIGITS-1:0]   leak_negative;

  psi_booth_recode #(
    .DIGITS (DIGITS)
  ) u_recode (
    .operand  ({2'b00, bank_leak[in_bank]}),
    .one      (leak_one),
    .two      (leak_two),
    .negative (leak_negative)
  );

  psi_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_start),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_one      <= leak_one;
    row_two      <= leak_two;
    row_negative <= leak_negative;
  end

  // Stage C2: C and the loop selects
  logic [DIGITS-1:0][WIDTH-1:0] up_row;
  logic [DIGITS+3:0][WIDTH-1:0] c_operand;
  logic [WIDTH-1:0]             c_tree_sum;
  logic [WIDTH-1:0]             c_tree_carry;

  psi_booth_pp #(
    .WIDTH     (16),
    .DIGITS    (DIGITS),
    .SUM_WIDTH (WIDTH)
  ) u_up_pp (
    .multiplicand (c1_height_up),
    .one          (row_one),
    .two          (row_two),
    .negative     (row_negative),
    .row          (up_row)
  );

  // The loop's negative digits are added here, to keep its tree at six
  // operands. They are zero for a first pixel, whose loop selects are zero.
  assign c_operand[DIGITS-1:0] = up_row;
  assign c_operand[DIGITS]     = {c1_slope_sum[16], c1_slope_sum, 8'd0};
  assign c_operand[DIGITS+1]   = C_BASE;
  assign c_operand[DIGITS+2]   = spread(row_negative);
  assign c_operand[DIGITS+3]   = c1_first ? '0 : spread(row_negative);

  psi_csa_tree #(
    .OPERANDS (DIGITS + 4),
    .WIDTH    (WIDTH)
  ) u_c_tree (
    .operand (c_operand),
    .sum     (c_tree_sum),
    .carry   (c_tree_carry)
  );

  logic                c2_clk;
  logic                c2_valid;
  logic                c2_last;
  logic [11:0]         c2_albedo;
  logic [WIDTH-1:0]    c_value;
  logic [DIGITS-1:0]   loop_one;
  logic [DIGITS-1:0]   loop_two;
  logic [DIGITS-1:0]   loop_negative;

  psi_clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_last  <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
      c2_last  <= c1_last;
    end
  end

  always_ff @(posedge c2_clk) begin
    c2_albedo     <= c1_albedo;
    c_value       <= c_tree_sum + c_tree_carry;
    loop_one      <= c1_first ? '0 : row_one;
    loop_two      <= c1_first ? '0 : row_two;
    loop_negative <= c1_first ? '0 : row_negative;
  end

  // Integration loop
  logic [DIGITS-1:0][WIDTH-1:0] left_row;
  logic [DIGITS:0][WIDTH-1:0]   loop_operand;
  logic [WIDTH-1:0]             loop_sum;
  logic [WIDTH-1:0]             loop_carry;
  logic [WIDTH-1:0]             total;
  logic                         overflow;
  logic [15:0]                  height_next;
  logic [15:0]                  height;

  psi_booth_pp #(
    .WIDTH     (16),
    .DIGITS    (DIGITS),
    .SUM_WIDTH (WIDTH)
  ) u_left_pp (
    .multiplicand (height),
    .one          (loop_one),
    .two          (loop_two),
    .negative     (loop_negative),
    .row          (left_row)
  );

  assign loop_operand[DIGITS-1:0] = left_row;
  assign loop_operand[DIGITS]     = c_value;

  psi_csa_tree #(
    .OPERANDS (DIGITS + 1),
    .WIDTH    (WIDTH)
  ) u_loop_tree (
    .operand (loop_operand),
    .sum     (loop_sum),
    .carry   (loop_carry)
  );

  assign total       = loop_sum + loop_carry;
  assign overflow    = total[25] != total[24];
  assign height_next = overflow ? {total[25], {15{!total[25]}}} : total[24:9];

  assign loop_load = !stall && c2_valid;

  logic            loop_clk;
  logic [2:0][15:0] lanes;
  logic [1:0]      write_position;

  psi_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_load),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    height     <= height_next;
    lanes      <= {height, lanes[2:1]};
    out_albedo <= c2_albedo;
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last       <= 1'b0;
      write_position <= 2'd0;
    end else begin
      out_last       <= c2_last;
      write_position <= c2_last ? 2'd0 : write_position + 2'd1;
    end
  end

  assign out_height = height;

  // The FIFO is never stalled, so a result is offered for one cycle only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      write_request <= 1'b0;
    end else begin
      out_valid     <= loop_load;
      write_request <= loop_load && (write_position == 2'd3 || c2_last);
    end
  end

  // Writer
  logic write_clk;
  logic words_clk;
  logic complete;

  assign complete = write_request && out_last;

  psi_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  psi_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= 10'd0;
    end else begin
      write_word <= out_last ? 10'd0 : write_word + 10'd1;
    end
  end

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_words <= 10'd0;
    end else begin
      row_words <= write_word + 10'd1;
    end
  end

  // Reader
  // The reader fetches for a target row, lead rows ahead of the row being
  // written. With lead 1 it follows the writer of the row before, and with
  // lead 0 that row is complete and row_words long. A first_row row needs no
  // h_up, so its first slot drops the buffer and moves the target on.
  //
  // The buffer cannot run dry for rows of 16 pixels or more. A pop frees a
  // place as the fourth pixel of word w enters C1, the read of word w + 2
  // goes in the next cycle (one later behind a write, and writes are four
  // cycles apart), so the word lands at least two cycles before the first
  // pixel of w + 2 can enter. The row before wrote w + 2 at least N - 11
  // slots before that pop, and at a row end the target moves on one cycle
  // after its last read, well before words 0 and 1 are due.
  logic word_ready;
  logic move_on;
  logic reader_clk;
  logic address_clk;

  always_comb begin
    case (lead)
      2'd0:    word_ready = read_word < row_words;
      2'd1:    word_ready = read_word < write_word;
      default: word_ready = 1'b0;
    endcase
  end

  assign read_request = !write_request && !flush && word_ready && (buffered + {1'b0, landing} < 2'd2);
  assign move_on      = lead == 2'd0 && read_word == row_words && row_words != 10'd0 && !flush;

  psi_clock_gate u_reader_gate (
    .clk         (clk),
    .enable      (read_request || landing || pop || flush || move_on || complete),
    .test_enable (scan_en),
    .gated_clk   (reader_clk)
  );

  psi_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (read_request || flush || move_on),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      landing      <= 1'b0;
      buffered     <= 2'd0;
      fill_pointer <= 1'b0;
      head_pointer <= 1'b0;
      lead         <= 2'd0;
    end else begin
      landing <= read_request;
      lead    <= lead + {1'b0, flush || move_on} - {1'b0, complete};

      if (flush) begin
        buffered     <= 2'd0;
        fill_pointer <= 1'b0;
        head_pointer <= 1'b0;
      end else begin
        buffered     <= buffered + {1'b0, landing} - {1'b0, pop};
        fill_pointer <= fill_pointer ^ landing;
        head_pointer <= head_pointer ^ pop;
      end
    end
  end

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 10'd0;
    end else begin
      read_word <= (flush || move_on) ? 10'd0 : read_word + 10'd1;
    end
  end

  // Prefetch buffer
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic entry_clk;

    psi_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (landing && !flush && fill_pointer == (index != 0)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[index] <= read_data;
    end
  end

  // Previous-row SRAM
  // A write always goes first. A read goes only in a cycle without one, and
  // its data is taken into the buffer at the next edge.
  psi_sram_512x64 u_previous_row (
    .clk        (clk),
    .enable     (write_request || read_request),
    .write      (write_request),
    .read       (read_request),
    .address    (write_request ? write_word[8:0] : read_word[8:0]),
    .write_data ({height, lanes[2], lanes[1], lanes[0]}),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data)
  );

  // Lane checks
  // Every slot of a row with h_up must find its word in the buffer.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(advance && in_valid && !in_first_row && buffered == 2'd0))
        else $error("psi_integrator: h_up word missing at the C stage");
      assert (lead != 2'd3)
        else $error("psi_integrator: reader behind the writer");
    end
  end

endmodule
