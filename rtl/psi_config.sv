// Configuration banks and status send in clk.
// A set from the ring side is captured whole on the synchronized request, into bank 0
// when the core holds nothing, otherwise into the bank that is not current once no
// row uses it. It waits there as pending until the next line start makes it current.
// Flags and the line count go back to the ring side by a second handshake.
module psi_config (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cfg_req,
  input  logic [164:0]          cfg_data,
  output logic                  cfg_ack,
  output logic                  cfg_want,

  output logic                  stat_req,
  output logic [20:0]           stat_data,
  input  logic                  stat_ack,

  input  logic                  line_start,
  input  logic                  flag_rotation,
  input  logic                  flag_short,
  input  logic                  flag_long,
  input  logic                  flag_overrun,
  input  logic [1:0]            bank_busy,
  input  logic                  row_push,

  output logic                  cfg_ready,
  output logic                  cfg_bank,
  output logic [11:0]           cfg_line_length,
  output logic                  cfg_restart,
  output logic [1:0][8:0][15:0] bank_coef,
  output logic [1:0][7:0]       bank_leak
);

  // Crossings from the ring side
  logic request_sync;
  logic stat_ack_sync;

  psi_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (request_sync)
  );

  psi_sync u_stat_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stat_ack),
    .q     (stat_ack_sync)
  );

  // Capture
  // A capture takes two cycles. The arm cycle checks the target bank and stages the
  // new line length, and the write cycle loads the bank and shows the new bank and
  // length on cfg_bank and cfg_line_length, because a line beginning in that cycle
  // already belongs to the new set. A line start in the write cycle that promotes the
  // pending bank means a line took that bank in the arm cycle, so the write is
  // dropped and armed again for the other bank.
  logic        current;
  logic        pending;
  logic        target;
  logic        promote;
  logic        capture_allowed;
  logic        arm;
  logic        armed;
  logic        write;
  logic [11:0] staged_length;
  logic        stage_clk;

  assign target          = cfg_ready && !current;
  assign promote         = line_start && pending;
  assign capture_allowed = !cfg_ready || (!bank_busy[target] && !promote);
  assign arm             = request_sync && !cfg_ack && !armed && capture_allowed;
  assign write           = armed && request_sync && !promote;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_want  <= 1'b0;
      cfg_ready <= 1'b0;
      pending   <= 1'b0;
      current   <= 1'b0;
    end else begin
      armed     <= arm;
      cfg_ack   <= write || (cfg_ack && request_sync);
      cfg_want  <= !cfg_ready && !write;
      cfg_ready <= cfg_ready || write;
      pending   <= (cfg_ready && write) || (pending && !line_start);
      current   <= current ^ promote;
    end
  end

  psi_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (arm),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_length <= cfg_data[163:152];
  end

  // Banks
  // Order on cfg_data: restart in 164, line length in 163:152, leak in 151:144,
  // coef i in 16i+15:16i.
  logic [1:0][11:0] bank_length;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         bank_clk;
    logic [143:0] coef_word;
    logic [7:0]   leak_word;
    logic [11:0]  length_word;

    psi_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (write && target == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      coef_word   <= cfg_data[143:0];
      leak_word   <= cfg_data[151:144];
      length_word <= cfg_data[163:152];
    end

    assign bank_coef[b]   = coef_word;
    assign bank_leak[b]   = leak_word;
    assign bank_length[b] = length_word;
  end

  // Set for a line beginning now
  // The length is forced to 0 while no set is held, to keep the unwritten bank out
  // of the framing logic.
  logic new_set;

  assign new_set   = cfg_ready && write;
  assign cfg_bank  = current ^ (pending || new_set);

  always_comb begin
    cfg_line_length = 12'd0;
    if (new_set) begin
      cfg_line_length = staged_length;
    end else if (cfg_ready) begin
      cfg_line_length = bank_length[cfg_bank];
    end
  end

  // Restart
  // A capture of a set with the restart bit arms the restart until the next row is
  // queued, and a capture without the bit leaves it armed. In the write cycle the bit
  // goes to the line buffers directly, as the new line length does.
  logic restart_armed;

  assign cfg_restart = restart_armed || (write && cfg_data[164]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_armed <= 1'b0;
    end else begin
      restart_armed <= (restart_armed || (write && cfg_data[164])) && !row_push;
    end
  end

  // Line count
  logic [15:0] line_count;
  logic        count_clk;

  psi_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (line_start),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 16'd0;
    end else begin
      line_count <= line_count + 16'd1;
    end
  end

  // Status send
  // stat_data holds {cfg_ready, line_count, flags}, flags 0 to 3 being rotation,
  // short, long and overrun. A flag raised in the load cycle waits for the next send.
  logic [3:0] flags;
  logic [3:0] flags_in;
  logic       stat_running;
  logic       stat_load;
  logic       stat_clk;

  // The held word has no reset, so it must not load while the core is in
  // reset: the ring side may still be capturing it on the old request. The
  // first load comes one edge after the release.
  assign flags_in  = {flag_overrun, flag_long, flag_short, flag_rotation};
  assign stat_load = stat_running && !stat_req && !stat_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_running <= 1'b0;
      flags        <= 4'd0;
      stat_req     <= 1'b0;
    end else begin
      stat_running <= 1'b1;
      flags        <= stat_load ? flags_in : (flags | flags_in);
      stat_req     <= stat_load || (stat_req && !stat_ack_sync);
    end
  end

  psi_clock_gate u_stat_gate (
    .clk         (clk),
    .enable      (stat_load),
    .test_enable (scan_en),
    .gated_clk   (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    stat_data <= {cfg_ready, line_count, flags};
  end

endmodule
