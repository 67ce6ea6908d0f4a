// Line-buffer manager
// We frame the pixel stream into lines, pack four pixels to a word and write
// each line into the next of six line SRAMs. A row that lines k-4 to k
// complete waits as a descriptor in a three-deep queue. The five lanes start
// fetching it once they have issued every read of the row before, the lane of
// line k chasing the writer, and the unpack stage sends one pixel of every
// line per cycle as soon as the row before has left.
module psi_linebuf (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,

  input  logic             pix_valid,
  input  logic             pix_first,
  input  logic [11:0]      pix_data,
  input  logic [1:0]       pix_strobe,
  input  logic [23:0]      pix_stamp,

  input  logic             cfg_ready,
  input  logic             cfg_bank,
  input  logic [11:0]      cfg_line_length,
  input  logic             cfg_restart,
  output logic [1:0]       bank_busy,
  output logic             row_push,

  output logic             line_start,
  output logic [23:0]      line_stamp,
  output logic             row_queued,
  input  logic             frac_valid,
  input  logic [7:0]       frac_b,
  input  logic [7:0]       frac_c,

  output logic             flag_rotation,
  output logic             flag_short,
  output logic             flag_long,
  output logic             flag_overrun,

  output logic             out_valid,
  output logic             out_first,
  output logic             out_last,
  output logic             out_bank,
  output logic             out_first_row,
  output logic [1:0]       out_strobe_a,
  output logic [7:0]       out_frac_b,
  output logic [7:0]       out_frac_c,
  output logic [4:0][11:0] out_pix
);

  localparam int unsigned BUFFERS = 6;
  localparam int unsigned ENTRIES = 3;
  localparam int unsigned TAIL_CYCLES = 24;

  // Input register
  logic        in_valid;
  logic        in_first;
  logic [11:0] in_data;
  logic [1:0]  in_strobe;
  logic [23:0] in_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_first <= pix_first;
    end
  end

  always_ff @(posedge clk) begin
    in_data   <= pix_data;
    in_strobe <= pix_strobe;
    in_stamp  <= pix_stamp;
  end

  // Framing
  logic        line_open;
  logic        long_seen;
  logic [11:0] pixel_count;
  logic        line_full;
  logic [11:0] line_length;
  logic [5:0]  write_buffer;
  logic [1:0]  strobe_previous;
  logic [2:0]  fill_count;
  logic        restart_due;
  logic        overrun_hold;

  logic        pixel_first;
  logic        line_end;
  logic        line_begin;
  logic        pixel_take;
  logic        pixel_drop;
  logic        word_done;
  logic        flush;
  logic        write_now;
  logic [5:0]  next_buffer;

  assign pixel_first = in_valid && in_first;
  assign line_end    = pixel_first && line_open;
  assign line_begin  = pixel_first && cfg_ready;
  assign pixel_take  = in_valid && !in_first && line_open && !line_full;
  assign pixel_drop  = in_valid && !in_first && line_open && line_full;
  assign word_done   = pixel_take && pixel_count[1:0] == 2'd3;
  assign next_buffer = {write_buffer[4:0], write_buffer[5]};

  // A short line that stops inside a word writes that word out with zero
  // padding, in the cycle that starts the next line.
  assign flush     = line_end && pixel_count[1:0] != 2'd0;
  assign write_now = word_done || flush;

  // Fill tracking
  logic [1:0] strobe_expected;
  logic       strobe_in_turn;
  logic       same_length;
  logic       fill_continues;
  logic [2:0] fill_next;
  logic       push;
  logic       first_row;

  assign strobe_expected = (strobe_previous == 2'd2) ? 2'd0 : strobe_previous + 2'd1;
  assign strobe_in_turn  = in_strobe != 2'd3 && strobe_previous != 2'd3 && in_strobe == strobe_expected;
  assign same_length     = cfg_line_length == line_length;
  assign fill_continues  = line_open && strobe_in_turn && same_length && line_full && !long_seen && !restart_due;
  assign first_row       = fill_count == 3'd4 || cfg_restart;

  always_comb begin
    if (!fill_continues) begin
      fill_next = 3'd1;
    end else if (fill_count == 3'd5) begin
      fill_next = 3'd5;
    end else begin
      fill_next = fill_count + 3'd1;
    end
  end

  assign push     = line_begin && fill_continues && fill_count >= 3'd4;
  assign row_push = push;

  // Line state
  logic line_clk;

  psi_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_begin),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_length     <= '0;
      write_buffer    <= 6'b100000;
      strobe_previous <= '0;
      fill_count      <= '0;
    end else begin
      line_length     <= cfg_line_length;
      write_buffer    <= next_buffer;
      strobe_previous <= in_strobe;
      fill_count      <= fill_next;
    end
  end

  logic count_clk;

  psi_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (line_begin || pixel_take),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= '0;
      line_full   <= 1'b0;
    end else if (line_begin) begin
      pixel_count <= 12'd1;
      line_full   <= 1'b0;
    end else begin
      pixel_count <= pixel_count + 12'd1;
      line_full   <= pixel_count + 12'd1 == line_length;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      long_seen <= 1'b0;
    end else begin
      line_open <= line_begin || (line_open && !line_end);
      long_seen <= !line_begin && (long_seen || pixel_drop);
    end
  end

  // Packing
  logic [2:0][11:0] pack;

  for (genvar slot_index = 0; slot_index < 3; slot_index++) begin : g_pack
    logic pack_clk;
    logic pack_load;

    assign pack_load = slot_index == 0
                     ? (line_begin || (pixel_take && pixel_count[1:0] == 2'd0))
                     : (pixel_take && pixel_count[1:0] == 2'(slot_index));

    logic [11:0] pixel;

    psi_clock_gate u_pack_gate (
      .clk         (clk),
      .enable      (pack_load),
      .test_enable (scan_en),
      .gated_clk   (pack_clk)
    );

    always_ff @(posedge pack_clk) begin
      pixel <= in_data;
    end

    assign pack[slot_index] = pixel;
  end

  // Held write word
  logic [47:0] write_data;
  logic [47:0] flush_data;
  logic [8:0]  write_address;
  logic [5:0]  write_request;
  logic [5:0]  begin_request;

  assign flush_data[11:0]  = pack[0];
  assign flush_data[23:12] = pixel_count[1:0] >= 2'd2 ? pack[1] : 12'd0;
  assign flush_data[35:24] = pixel_count[1:0] == 2'd3 ? pack[2] : 12'd0;
  assign flush_data[47:36] = 12'd0;

  assign write_address = pixel_count[10:2];
  assign write_request = write_now ? write_buffer : 6'd0;
  assign begin_request = line_begin ? next_buffer : 6'd0;

  logic write_clk;

  psi_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= word_done ? {in_data, pack[2], pack[1], pack[0]} : flush_data;
  end

  // Descriptor queue
  // Entries leave at the head when their row enters the unpack stage. The
  // lanes may already be reading the head entry, which is then marked fetched.
  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      entry_ready;
  logic [ENTRIES-1:0][5:0] entry_buffer;
  logic [ENTRIES-1:0][1:0] entry_strobe;
  logic [ENTRIES-1:0]      entry_bank;
  logic [ENTRIES-1:0][9:0] entry_words;
  logic [ENTRIES-1:0]      entry_first_row;
  logic [ENTRIES-1:0][7:0] entry_frac_b;
  logic [ENTRIES-1:0][7:0] entry_frac_c;
  logic [ENTRIES-1:0]      entry_valid_next;
  logic [ENTRIES-1:0]      queue_head;
  logic [ENTRIES-1:0]      queue_tail;
  logic                    head_fetched;
  logic                    frac_wait;
  logic [ENTRIES-1:0]      frac_slot;

  logic                    frac_take;
  logic                    head_ready;
  logic                    fetch_take;
  logic                    unpack_take;
  logic                    overrun;
  logic                    head_kept;
  logic [ENTRIES-1:0]      queue_head_next;
  logic [ENTRIES-1:0]      queue_tail_next;

  assign frac_take       = frac_valid && frac_wait;
  assign queue_head_next = {queue_head[1:0], queue_head[2]};
  assign queue_tail_next = {queue_tail[1:0], queue_tail[2]};

  // The entry that the lanes read, or start to read, survives an overrun
  assign head_kept = head_fetched || fetch_take;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_push;
    logic entry_frac;
    logic entry_pop;
    logic entry_kept;
    logic descriptor_clk;
    logic frac_clk;

    assign entry_push = push && queue_tail[entry];
    assign entry_frac = frac_take && frac_slot[entry];
    assign entry_pop  = unpack_take && queue_head[entry];
    assign entry_kept = head_kept && queue_head[entry];

    assign entry_valid_next[entry] = overrun
                                   ? (entry_valid[entry] && entry_kept && !entry_pop)
                                   : (entry_push || (entry_valid[entry] && !entry_pop));

    logic [5:0] buffer;
    logic [1:0] strobe;
    logic       bank;
    logic [9:0] words;
    logic       first;
    logic [7:0] fraction_b;
    logic [7:0] fraction_c;

    psi_clock_gate u_descriptor_gate (
      .clk         (clk),
      .enable      (entry_push),
      .test_enable (scan_en),
      .gated_clk   (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      buffer <= next_buffer;
      strobe <= (in_strobe == 2'd2) ? 2'd0 : in_strobe + 2'd1;
      bank   <= cfg_bank;
      words  <= cfg_line_length[11:2];
      first  <= first_row;
    end

    psi_clock_gate u_frac_gate (
      .clk         (clk),
      .enable      (entry_frac),
      .test_enable (scan_en),
      .gated_clk   (frac_clk)
    );

    always_ff @(posedge frac_clk) begin
      fraction_b <= frac_b;
      fraction_c <= frac_c;
    end

    assign entry_buffer[entry]    = buffer;
    assign entry_strobe[entry]    = strobe;
    assign entry_bank[entry]      = bank;
    assign entry_words[entry]     = words;
    assign entry_first_row[entry] = first;
    assign entry_frac_b[entry]    = fraction_b;
    assign entry_frac_c[entry]    = fraction_c;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_ready[entry] <= 1'b0;
      end else begin
        entry_valid[entry] <= entry_valid_next[entry];
        entry_ready[entry] <= !entry_push && (entry_frac || entry_ready[entry]);
      end
    end
  end

  logic queue_clk;

  psi_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push || unpack_take || overrun),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 3'b001;
      queue_tail <= 3'b001;
    end else begin
      queue_head <= unpack_take ? queue_head_next : queue_head;
      if (overrun) begin
        queue_tail <= head_kept ? queue_head_next : queue_head;
      end else if (push) begin
        queue_tail <= queue_tail_next;
      end
    end
  end

  logic frac_slot_clk;

  psi_clock_gate u_frac_slot_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (frac_slot_clk)
  );

  always_ff @(posedge frac_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_slot <= 3'b001;
    end else begin
      frac_slot <= queue_tail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_wait    <= 1'b0;
      head_fetched <= 1'b0;
    end else begin
      frac_wait    <= push || (frac_wait && !frac_take && |(entry_valid_next & frac_slot));
      head_fetched <= fetch_take || (head_fetched && !unpack_take);
    end
  end

  // The queue never overflows, since an overrun empties it first
  assert property (@(posedge clk) disable iff (!rst_n) !(push && |(entry_valid & queue_tail)))
    else $error("psi_linebuf: descriptor queue overflow");

  // Head entry
  logic       head_valid_entry;
  logic       head_ready_entry;
  logic [5:0] head_buffer;
  logic [1:0] head_strobe;
  logic       head_bank;
  logic [9:0] head_words;
  logic       head_first_row;
  logic [7:0] head_frac_b;
  logic [7:0] head_frac_c;

  always_comb begin
    head_valid_entry = 1'b0;
    head_ready_entry = 1'b0;
    head_buffer      = '0;
    head_strobe      = '0;
    head_bank        = 1'b0;
    head_words       = '0;
    head_first_row   = 1'b0;
    head_frac_b      = '0;
    head_frac_c      = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (queue_head[entry]) begin
        head_valid_entry = head_valid_entry | entry_valid[entry];
        head_ready_entry = head_ready_entry | entry_ready[entry];
        head_buffer      = head_buffer | entry_buffer[entry];
        head_strobe      = head_strobe | entry_strobe[entry];
        head_bank        = head_bank | entry_bank[entry];
        head_words       = head_words | entry_words[entry];
        head_first_row   = head_first_row | entry_first_row[entry];
        head_frac_b      = head_frac_b | entry_frac_b[entry];
        head_frac_c      = head_frac_c | entry_frac_c[entry];
      end
    end
  end

  assign head_ready = head_ready_entry || (frac_take && |(frac_slot & queue_head));

  // Row in the lanes
  // The lanes take the next row as soon as they have issued every read of the
  // current one, so its first words are waiting when the unpack stage moves
  // on and back-to-back lines see no gap between rows.
  logic       fetch_active;
  logic [5:0] fetch_buffer;
  logic [9:0] fetch_words;
  logic [5:0] fetch_lanes;
  logic [5:0] reader_busy;

  assign fetch_take  = head_valid_entry && !head_fetched && !(|reader_busy);
  assign fetch_lanes = ~{fetch_buffer[4:0], fetch_buffer[5]};

  logic fetch_clk;

  psi_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_take),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_buffer <= '0;
      fetch_words  <= '0;
    end else begin
      fetch_active <= 1'b1;
      fetch_buffer <= head_buffer;
      fetch_words  <= head_words;
    end
  end

  // Row in the unpack stage
  logic       row_active;
  logic       row_active_next;
  logic [5:0] row_buffer;
  logic [1:0] row_strobe;
  logic       row_bank;
  logic [9:0] row_words;
  logic       row_first_row;
  logic [7:0] row_frac_b;
  logic [7:0] row_frac_c;
  logic       row_end;
  logic [5:0] lane_used;

  assign unpack_take     = head_fetched && head_ready && (!row_active || row_end);
  assign row_active_next = unpack_take || (row_active && !row_end);
  assign lane_used       = ~{row_buffer[4:0], row_buffer[5]};

  logic row_clk;

  psi_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (unpack_take),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_buffer <= '0;
      row_words  <= '0;
      row_bank   <= 1'b0;
    end else begin
      row_buffer <= head_buffer;
      row_words  <= head_words;
      row_bank   <= head_bank;
    end
  end

  always_ff @(posedge row_clk) begin
    row_strobe    <= head_strobe;
    row_first_row <= head_first_row;
    row_frac_b    <= head_ready_entry ? head_frac_b : frac_b;
    row_frac_c    <= head_ready_entry ? head_frac_c : frac_c;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
    end else begin
      row_active <= row_active_next;
    end
  end

  // Overrun
  // Rows that the lanes have not started have fetched nothing, so any write
  // into one of their older lines is an overrun. The row in the lanes is
  // checked word by word.
  logic [5:0] queued_lines;
  logic [5:0] reader_hit;

  always_comb begin
    queued_lines = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry] && !(head_fetched && queue_head[entry])) begin
        queued_lines = queued_lines | ~(entry_buffer[entry] | {entry_buffer[entry][4:0], entry_buffer[entry][5]});
      end
    end
  end

  assign overrun = !overrun_hold && ((write_now && |(write_buffer & queued_lines)) || |reader_hit);

  // The hold lasts until the rows already in the lanes have left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_hold <= 1'b0;
      restart_due  <= 1'b0;
    end else begin
      overrun_hold <= (overrun_hold || overrun) && (row_active_next || |entry_valid_next);
      restart_due  <= overrun || (restart_due && !(line_begin && !overrun_hold));
    end
  end

  // Line buffers
  logic             pop;
  logic [5:0]       head_valid;
  logic [5:0][47:0] head_data;
  logic [5:0]       sram_enable;
  logic [5:0]       sram_write;
  logic [5:0]       sram_read;
  logic [5:0][8:0]  sram_address;
  logic [5:0][63:0] sram_read_data;
  logic [63:0]      sram_write_data;

  assign sram_write_data = {16'd0, write_data};

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_reader
    psi_linebuf_reader u_reader (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .line_begin    (begin_request[buffer]),
      .line_open     (line_open && write_buffer[buffer]),
      .write_request (write_request[buffer]),
      .write_address (write_address),
      .row_start     (fetch_take),
      .active        (fetch_active && fetch_lanes[buffer]),
      .chase         (fetch_buffer[buffer]),
      .row_words     (fetch_words),
      .pop           (pop && lane_used[buffer]),
      .busy          (reader_busy[buffer]),
      .overrun_hit   (reader_hit[buffer]),
      .sram_enable   (sram_enable[buffer]),
      .sram_write    (sram_write[buffer]),
      .sram_read     (sram_read[buffer]),
      .sram_address  (sram_address[buffer]),
      .sram_data     (sram_read_data[buffer][47:0]),
      .head_valid    (head_valid[buffer]),
      .head_data     (head_data[buffer])
    );
  end

  // Line SRAMs
  psi_sram_512x64 u_sram0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .read       (sram_read[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data),
    .write_mask (64'h0000_FFFF_FFFF_FFFF),
    .read_data  (sram_read_data[0])
  );

  psi_sram_512x64 u_sram1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .read       (sram_read[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data),
    .write_mask (64'h0000_FFFF_FFFF_FFFF),
    .read_data  (sram_read_data[1])
  );

  psi_sram_512x64 u_sram2 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .read       (sram_read[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data),
    .write_mask (64'h0000_FFFF_FFFF_FFFF),
    .read_data  (sram_read_data[2])
  );

  psi_sram_512x64 u_sram3 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .read       (sram_read[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data),
    .write_mask (64'h0000_FFFF_FFFF_FFFF),
    .read_data  (sram_read_data[3])
  );

  psi_sram_512x64 u_sram4 (
    .clk        (clk),
    .enable     (sram_enable[4]),
    .write      (sram_write[4]),
    .read       (sram_read[4]),
    .address    (sram_address[4]),
    .write_data (sram_write_data),
    .write_mask (64'h0000_FFFF_FFFF_FFFF),
    .read_data  (sram_read_data[4])
  );

  psi_sram_512x64 u_sram5 (
    .clk        (clk),
    .enable     (sram_enable[5]),
    .write      (sram_write[5]),
    .read       (sram_read[5]),
    .address    (sram_address[5]),
    .write_data (sram_write_data),
    .write_mask (64'h0000_FFFF_FFFF_FFFF),
    .read_data  (sram_read_data[5])
  );

  // Unpack
  logic [1:0] slot;
  logic [9:0] unpack_word;
  logic       heads_ready;
  logic       emit;

  assign heads_ready = &(head_valid | ~lane_used);
  assign emit        = !stall && (slot != 2'd0 || (row_active && heads_ready));
  assign pop         = !stall && slot == 2'd3;
  assign row_end     = pop && unpack_word == row_words - 10'd1;

  logic slot_clk;

  psi_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  logic word_clk;

  psi_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (unpack_take || pop),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_word <= '0;
    end else if (unpack_take) begin
      unpack_word <= '0;
    end else begin
      unpack_word <= unpack_word + 10'd1;
    end
  end

  // Lane select
  // Lane i carries line k-4+i, which sits in buffer (b + 2 + i) mod 6 when
  // line k sits in buffer b.
  logic [5:0][11:0] head_pixel;
  logic [4:0][11:0] lane_pixel;

  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_head_pixel
    always_comb begin
      case (slot)
        2'd0:    head_pixel[buffer] = head_data[buffer][11:0];
        2'd1:    head_pixel[buffer] = head_data[buffer][23:12];
        2'd2:    head_pixel[buffer] = head_data[buffer][35:24];
        default: head_pixel[buffer] = head_data[buffer][47:36];
      endcase
    end
  end

  for (genvar lane = 0; lane < 5; lane++) begin : g_lane
    always_comb begin
      lane_pixel[lane] = '0;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        if (row_buffer[(buffer + 10 - lane) % BUFFERS]) begin
          lane_pixel[lane] = lane_pixel[lane] | head_pixel[buffer];
        end
      end
    end
  end

  // Output slot
  logic out_clk;
  logic out_data_clk;

  psi_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  psi_clock_gate u_out_data_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= emit;
      out_first <= emit && slot == 2'd0 && unpack_word == 10'd0;
      out_last  <= row_end;
    end
  end

  always_ff @(posedge out_data_clk) begin
    out_bank      <= row_bank;
    out_first_row <= row_first_row;
    out_strobe_a  <= row_strobe;
    out_frac_b    <= row_frac_b;
    out_frac_c    <= row_frac_c;
    out_pix       <= lane_pixel;
  end

  // Bank tails
  // A bank stays busy for a while after its last row has left, so that the
  // later stages still find its coefficients and leak.
  logic [1:0][4:0] tail_count;

  for (genvar bank = 0; bank < 2; bank++) begin : g_tail
    logic tail_load;
    logic tail_clk;

    assign tail_load = row_end && row_bank == 1'(bank);

    psi_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_load || (!stall && tail_count[bank] != 5'd0)),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_count[bank] <= '0;
      end else if (tail_load) begin
        tail_count[bank] <= 5'(TAIL_CYCLES);
      end else begin
        tail_count[bank] <= tail_count[bank] - 5'd1;
      end
    end

    assign bank_busy[bank] = (row_active && row_bank == 1'(bank))
                          || |(entry_valid & ~(entry_bank ^ {ENTRIES{1'(bank)}}))
                          || tail_count[bank] != 5'd0;
  end

  // Line start and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start    <= 1'b0;
      row_queued    <= 1'b0;
      flag_rotation <= 1'b0;
      flag_short    <= 1'b0;
      flag_long     <= 1'b0;
      flag_overrun  <= 1'b0;
    end else begin
      line_start    <= line_begin;
      row_queued    <= push;
      flag_rotation <= line_begin && line_open && same_length && !strobe_in_turn;
      flag_short    <= line_end && !line_full;
      flag_long     <= pixel_drop && !long_seen;
      flag_overrun  <= overrun;
    end
  end

  logic stamp_clk;

  psi_clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      (line_begin),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    line_stamp <= in_stamp;
  end

endmodule
