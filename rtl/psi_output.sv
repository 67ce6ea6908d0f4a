// Result FIFO, head register and stall.
// Eight entries feed a head register that drives the res_ pins. The head
// loads whenever res_ready is high or it is empty, and the FIFO learns of the
// load one edge later through the taken register, so the read pointer lags
// the head by up to one word. The level for full and stall is
// write_pointer - read_pointer. It leaves out the head but still counts a
// word that the head took at the last edge.
module psi_output (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push_valid,
  input  logic signed [15:0] push_height,
  input  logic [11:0]        push_albedo,
  input  logic               push_last,
  output logic               stall,

  output logic               res_valid,
  input  logic               res_ready,
  output logic [15:0]        res_height,
  output logic [11:0]        res_albedo,
  output logic               res_last
);

  localparam int unsigned DEPTH       = 8;
  localparam int unsigned STALL_LEVEL = 4;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] level;
  logic       taken;
  logic       offer;
  logic       full;
  logic [2:0] front;
  logic       head_load;

  assign level     = write_pointer - read_pointer;
  assign full      = level == 4'(DEPTH);
  assign offer     = level != {3'd0, taken};
  assign front     = read_pointer[2:0] + {2'd0, taken};
  assign head_load = res_ready || !res_valid;

  // Entries
  logic [28:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [28:0] word;

    psi_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_valid && write_pointer[2:0] == 3'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {push_last, push_albedo, push_height};
    end

    assign entry[index] = word;
  end

  // Write pointer
  logic push_clk;

  psi_clock_gate u_push_gate (
    .clk         (clk),
    .enable      (push_valid),
    .test_enable (scan_en),
    .gated_clk   (push_clk)
  );

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  // Read pointer
  logic pop_clk;

  psi_clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
    end else begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // Taken word and stall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      stall <= 1'b0;
    end else begin
      taken <= head_load && offer;
      stall <= level >= 4'(STALL_LEVEL);
    end
  end

  // Head register
  // The pin res_ready reaches only the enable of this clock gate and the
  // taken register, to fit the 3 ns left after its input delay.
  logic head_clk;

  psi_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
    end else begin
      res_valid <= offer;
      res_last  <= offer && entry[front][28];
    end
  end

  always_ff @(posedge head_clk) begin
    {res_albedo, res_height} <= entry[front][27:0];
  end

  // Overflow check
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && full));
    end
  end

endmodule
