// One line SRAM's port: arbitration, read register and prefetch for its lane
module psi_linebuf_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        line_begin,
  input  logic        line_open,
  input  logic        write_request,
  input  logic [8:0]  write_address,

  input  logic        row_start,
  input  logic        active,
  input  logic        chase,
  input  logic [9:0]  row_words,
  input  logic        pop,
  output logic        busy,
  output logic        overrun_hit,

  output logic        sram_enable,
  output logic        sram_write,
  output logic        sram_read,
  output logic [8:0]  sram_address,
  input  logic [47:0] sram_data,

  output logic        head_valid,
  output logic [47:0] head_data
);

  logic [9:0]  written;
  logic        chase_closed;
  logic [9:0]  chase_words;
  logic [9:0]  pointer;
  logic        issue_zero;
  logic        arrive_valid;
  logic        arrive_zero;
  logic        read_valid;
  logic        read_zero;
  logic [47:0] read_data;

  logic [2:0]  held;
  logic        pending;
  logic        room;
  logic        chase_open;
  logic [9:0]  chase_written;
  logic        behind;
  logic        padding;
  logic        fetch;
  logic        read_now;
  logic        zero_now;
  logic        move;

  // Words of the current line written so far
  logic written_clk;

  psi_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (line_begin || write_request),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (line_begin) begin
      written <= '0;
    end else begin
      written <= {1'b0, write_address} + 10'd1;
    end
  end

  // Newest line of the row, once a newer line enters this SRAM
  // The row's newest line has then ended, so the lane keeps its length and
  // reads the words that it still needs, whatever the newer line writes.
  logic close_now;
  logic chase_clk;

  assign close_now = line_begin && chase && !row_start;

  psi_clock_gate u_chase_gate (
    .clk         (clk),
    .enable      (close_now),
    .test_enable (scan_en),
    .gated_clk   (chase_clk)
  );

  always_ff @(posedge chase_clk) begin
    chase_words <= written;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chase_closed <= 1'b0;
    end else begin
      chase_closed <= !row_start && (chase_closed || close_now);
    end
  end

  assign chase_open    = line_open && !chase_closed;
  assign chase_written = chase_closed ? chase_words : written;

  // Fetch decision
  // A read is issued only when its word has a place to land, counting the
  // head, the read register and both reads in flight. The head may still hold
  // a word of the row before, which the unpack stage pops on its own mask.
  assign held    = 3'(head_valid) + 3'(read_valid) + 3'(sram_read || issue_zero) + 3'(arrive_valid);
  assign pending = active && pointer != row_words;
  assign room    = held < 3'd2 || pop;
  assign busy    = pending;
  assign behind  = pointer >= chase_written;

  // The newest line is read only behind the writer. Once its line has ended
  // short, the missing words are sent as zeros without touching the SRAM.
  assign padding  = chase && !chase_open && behind;
  assign fetch    = pending && room && !(chase && chase_open && behind);
  assign read_now = fetch && !padding && !write_request;
  assign zero_now = fetch && padding;

  // A write into a word that this lane still has to fetch. The newest line is
  // left out while it is written, because the writer fills it ahead of the
  // lane by design. A newer line in its SRAM hits only the words that it had.
  assign overrun_hit = write_request && pending && pointer <= {1'b0, write_address}
                     && (!chase || (chase_closed && {1'b0, write_address} < chase_words));

  // SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      sram_read   <= 1'b0;
      issue_zero  <= 1'b0;
    end else begin
      sram_enable <= write_request || read_now;
      sram_write  <= write_request;
      sram_read   <= read_now;
      issue_zero  <= zero_now;
    end
  end

  logic address_clk;

  psi_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (write_request || read_now),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    sram_address <= write_request ? write_address : pointer[8:0];
  end

  // Read pointer
  logic pointer_clk;

  psi_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (row_start || read_now || zero_now),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (row_start) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 10'd1;
    end
  end

  // Data arrives on the SRAM output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
      arrive_zero  <= 1'b0;
    end else begin
      arrive_valid <= sram_read || issue_zero;
      arrive_zero  <= issue_zero;
    end
  end

  // Read register, straight from the SRAM output
  logic read_clk;

  psi_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (arrive_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_data;
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_zero <= 1'b0;
    end else begin
      read_zero <= arrive_zero;
    end
  end

  // Head word
  assign move = read_valid && (!head_valid || pop);

  logic head_clk;

  psi_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= read_zero ? '0 : read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      read_valid <= arrive_valid || (read_valid && !move);
      head_valid <= move || (head_valid && !pop);
    end
  end

  // Prefetch never overflows
  assert property (@(posedge clk) disable iff (!rst_n) !(arrive_valid && read_valid && !move))
    else $error("psi_linebuf_reader: read register overwritten");

endmodule
