// Configuration ring node in ring_clk.
// Every ring word is registered and leaves on the next edge, and a header with done 0
// and hop 0 is executed on its data word. An accepted apply copies registers 0 to 10 and
// the restart bit of control into the applied set and sends it to the core by a
// four-phase handshake, which also answers the core when it asks after its own reset.
// Status returns by a second handshake.
module psi_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  output logic         cfg_req,
  output logic [164:0] cfg_data,
  input  logic         cfg_ack,
  input  logic         cfg_want,

  input  logic         stat_req,
  input  logic [20:0]  stat_data,
  output logic         stat_ack
);

  localparam logic [3:0] ADDR_LEAK        = 4'd9;
  localparam logic [3:0] ADDR_LINE_LENGTH = 4'd10;
  localparam logic [3:0] ADDR_CONTROL     = 4'd11;
  localparam logic [3:0] ADDR_STATUS      = 4'd12;
  localparam logic [3:0] ADDR_LINE_COUNT  = 4'd13;
  localparam logic [3:0] ADDR_REVISION    = 4'd14;

  localparam logic [15:0] REVISION = 16'h0105;

  // Crossings from the core
  logic ack_sync;
  logic want_sync;
  logic stat_request_sync;

  psi_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_ack),
    .q     (ack_sync)
  );

  psi_sync u_want_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_want),
    .q     (want_sync)
  );

  psi_sync u_stat_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (stat_req),
    .q     (stat_request_sync)
  );

  // Frame decode
  logic       data_phase;
  logic       header_act;
  logic       header_write;
  logic [3:0] header_addr;
  logic       header_in;
  logic       data_in;
  logic       reg_write;
  logic       reg_read;

  assign header_in = ring_in_valid && !data_phase;
  assign data_in   = ring_in_valid && data_phase;
  assign reg_write = data_in && header_act && header_write;
  assign reg_read  = data_in && header_act && !header_write;

  // Header rewrite
  logic [15:0] header_out;

  always_comb begin
    header_out = ring_in_data;
    if (!ring_in_data[10]) begin
      if (ring_in_data[15:12] != 4'd0) begin
        header_out[15:12] = ring_in_data[15:12] - 4'd1;
      end else begin
        header_out[10] = 1'b1;
      end
    end
  end

  // Header of the frame in flight
  logic header_clk;

  psi_clock_gate u_header_gate (
    .clk         (ring_clk),
    .enable      (header_in),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      header_act   <= 1'b0;
      header_write <= 1'b0;
      header_addr  <= 4'd0;
    end else begin
      header_act   <= !ring_in_data[10] && ring_in_data[15:12] == 4'd0;
      header_write <= ring_in_data[11];
      header_addr  <= ring_in_data[3:0];
    end
  end

  // Coefficient registers
  logic [8:0][15:0] coef;

  for (genvar i = 0; i < 9; i++) begin : g_coef
    logic        coef_clk;
    logic [15:0] coef_word;

    psi_clock_gate u_coef_gate (
      .clk         (ring_clk),
      .enable      (reg_write && header_addr == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        coef_word <= 16'd0;
      end else begin
        coef_word <= ring_in_data;
      end
    end

    assign coef[i] = coef_word;
  end

  // Leak and line length
  logic [7:0]  leak;
  logic [11:0] line_length;
  logic        leak_clk;
  logic        length_clk;

  psi_clock_gate u_leak_gate (
    .clk         (ring_clk),
    .enable      (reg_write && header_addr == ADDR_LEAK),
    .test_enable (scan_en),
    .gated_clk   (leak_clk)
  );

  always_ff @(posedge leak_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      leak <= 8'd0;
    end else begin
      leak <= ring_in_data[7:0];
    end
  end

  psi_clock_gate u_length_gate (
    .clk         (ring_clk),
    .enable      (reg_write && header_addr == ADDR_LINE_LENGTH),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      line_length <= 12'd0;
    end else begin
      line_length <= ring_in_data[11:0];
    end
  end

  // Apply check
  logic start;
  logic configured;
  logic transfer_pending;
  logic length_valid;
  logic apply_command;
  logic apply_accept;
  logic apply_refuse;

  assign transfer_pending = start || cfg_req || ack_sync;
  assign length_valid     = line_length[1:0] == 2'd0 && line_length >= 12'd16 && line_length <= 12'd2048;
  assign apply_command    = reg_write && header_addr == ADDR_CONTROL && ring_in_data[0];
  assign apply_accept     = apply_command && length_valid && !transfer_pending;
  assign apply_refuse     = apply_command && !apply_accept;

  // Applied set
  // Order on cfg_data: restart in 164, line length in 163:152, leak in 151:144,
  // coef i in 16i+15:16i. The set has no reset, so a ring reset leaves it as the core
  // may still be taking it.
  logic applied_clk;

  psi_clock_gate u_applied_gate (
    .clk         (ring_clk),
    .enable      (apply_accept),
    .test_enable (scan_en),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    cfg_data <= {ring_in_data[1], line_length, leak, coef};
  end

  always_ff @(posedge applied_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      configured <= 1'b0;
    end else begin
      configured <= 1'b1;
    end
  end

  // Configuration handshake
  // The request rises one edge after the applied set loads, so the data is settled
  // before the core can see the request. A ring reset clears the acknowledge
  // synchronizer, but no apply can be accepted before the line length has been
  // written again, and by then the synchronizer holds the real acknowledge.
  logic answer_want;

  assign answer_want = want_sync && configured && !transfer_pending;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      start   <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      start   <= apply_accept || answer_want;
      cfg_req <= start || (cfg_req && !ack_sync);
    end
  end

  // Status capture
  logic        stat_capture;
  logic        core_ready;
  logic [15:0] line_count;
  logic        capture_clk;

  assign stat_capture = stat_request_sync && !stat_ack;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stat_ack <= 1'b0;
    end else begin
      stat_ack <= stat_request_sync;
    end
  end

  psi_clock_gate u_capture_gate (
    .clk         (ring_clk),
    .enable      (stat_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_ready <= 1'b0;
      line_count <= 16'd0;
    end else begin
      core_ready <= stat_data[20];
      line_count <= stat_data[19:4];
    end
  end

  // Sticky flags
  // Sets win over a write-1-to-clear in the same cycle.
  logic [4:0] flags;
  logic [4:0] flags_set;
  logic [4:0] flags_clear;
  logic       status_write;
  logic       flags_clk;

  assign status_write = reg_write && header_addr == ADDR_STATUS;
  assign flags_set    = {apply_refuse, stat_capture ? stat_data[3:0] : 4'd0};
  assign flags_clear  = status_write ? ring_in_data[4:0] : 5'd0;

  psi_clock_gate u_flags_gate (
    .clk         (ring_clk),
    .enable      (status_write || stat_capture || apply_refuse),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      flags <= 5'd0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // Length refused, status bit 8
  // Every apply with an invalid length is refused, so the flags' gate is
  // open for its set as well as for its clear.
  logic length_refused;
  logic length_set;
  logic length_clear;

  assign length_set   = apply_command && !length_valid;
  assign length_clear = status_write && ring_in_data[8];

  always_ff @(posedge flags_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      length_refused <= 1'b0;
    end else begin
      length_refused <= (length_refused && !length_clear) || length_set;
    end
  end

  // Revision
  logic [15:0] revision;

  for (genvar i = 0; i < 16; i++) begin : g_revision
    psi_revision_bit #(
      .VALUE (REVISION[i])
    ) u_bit (
      .value (revision[i])
    );
  end

  // Register read
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    for (int i = 0; i < 9; i++) begin
      if (header_addr == 4'(i)) begin
        read_value = coef[i];
      end
    end
    case (header_addr)
      ADDR_LEAK:        read_value = {8'd0, leak};
      ADDR_LINE_LENGTH: read_value = {4'd0, line_length};
      ADDR_STATUS:      read_value = {7'd0, length_refused, core_ready, transfer_pending, configured, flags};
      ADDR_LINE_COUNT:  read_value = line_count;
      ADDR_REVISION:    read_value = revision;
      default:          ;
    endcase
  end

  // North-edge port registers
  logic        port_clk;
  logic [15:0] out_word;

  always_comb begin
    out_word = ring_in_data;
    if (header_in) begin
      out_word = header_out;
    end else if (reg_read) begin
      out_word = read_value;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  psi_clock_gate u_port_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 16'd0;
      data_phase    <= 1'b0;
    end else begin
      ring_out_data <= out_word;
      data_phase    <= !data_phase;
    end
  end

endmodule
