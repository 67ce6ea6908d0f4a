// Unit testbench for psi_albedo_slope, run once per seed table size
`timescale 1ns/10ps

module psi_albedo_slope_tb #(
  parameter int unsigned SEED_ENTRIES = 256
);

  localparam int DEPTH  = 9;
  localparam int RANDOM = 60000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               stall = 1'b0;
  logic               in_valid = 1'b0;
  logic               in_first = 1'b0;
  logic               in_last = 1'b0;
  logic               in_bank = 1'b0;
  logic               in_first_row = 1'b0;
  logic signed [15:0] in_nx = '0;
  logic signed [15:0] in_ny = '0;
  logic signed [15:0] in_nz = '0;
  logic               out_valid;
  logic               out_first;
  logic               out_last;
  logic               out_bank;
  logic               out_first_row;
  logic [11:0]        out_albedo;
  logic signed [15:0] out_p;
  logic signed [15:0] out_q;

  always #4.35 clk = !clk;

  psi_albedo_slope #(
    .SEED_ENTRIES (SEED_ENTRIES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .stall         (stall),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_bank       (in_bank),
    .in_first_row  (in_first_row),
    .in_nx         (in_nx),
    .in_ny         (in_ny),
    .in_nz         (in_nz),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_bank      (out_bank),
    .out_first_row (out_first_row),
    .out_albedo    (out_albedo),
    .out_p         (out_p),
    .out_q         (out_q)
  );

  // Reference
  function automatic longint floor_root(input longint value);
    longint root;
    longint trial;
    root = 0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      trial = root | (longint'(1) << bit_index);
      if (trial * trial <= value) begin
        root = trial;
      end
    end
    return root;
  endfunction

  function automatic logic [11:0] expected_albedo(input logic signed [15:0] nx, input logic signed [15:0] ny,
                                                  input logic signed [15:0] nz);
    longint sum;
    sum = longint'(nx) * longint'(nx) + longint'(ny) * longint'(ny) + longint'(nz) * longint'(nz);
    if (sum >= longint'(1) << 24) begin
      return 12'd4095;
    end
    return 12'(floor_root(sum));
  endfunction

  // SystemVerilog integer division truncates toward zero
  function automatic logic signed [15:0] expected_slope(input logic signed [15:0] n, input logic signed [15:0] nz);
    longint quotient;
    if (nz <= 0) begin
      return 16'sd0;
    end
    quotient = (-longint'(n) * 256) / longint'(nz);
    if (quotient > 32767) begin
      return 16'sd32767;
    end
    if (quotient < -32768) begin
      return -16'sd32768;
    end
    return 16'(quotient);
  endfunction

  // Expected slots in order
  typedef struct packed {
    logic [11:0] albedo;
    logic [15:0] p;
    logic [15:0] q;
    logic [15:0] nx;
    logic [15:0] ny;
    logic [15:0] nz;
    logic        first;
    logic        last;
    logic        bank;
    logic        first_row;
    int          entry;
  } slot_t;

  slot_t expected [$];
  int    advances;
  int    errors;
  int    checked;
  int    saturated;
  int    flat;
  int    roots;

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      if (out_valid) begin
        slot_t want;
        if (expected.size() == 0) begin
          $error("result without a slot");
          errors++;
        end else begin
          want = expected.pop_front();
          if (out_albedo !== want.albedo || out_p !== want.p || out_q !== want.q || out_first !== want.first ||
              out_last !== want.last || out_bank !== want.bank || out_first_row !== want.first_row ||
              advances != want.entry + DEPTH) begin
            $error("slot %0d: n %0d %0d %0d gave albedo %0d p %0d q %0d flags %b%b%b%b latency %0d, expected %0d %0d %0d flags %b%b%b%b",
                   checked, $signed(want.nx), $signed(want.ny), $signed(want.nz), out_albedo, out_p, out_q,
                   out_first, out_last, out_bank, out_first_row, advances - want.entry, want.albedo,
                   $signed(want.p), $signed(want.q), want.first, want.last, want.bank, want.first_row);
            errors++;
          end
          saturated  += (want.p == 16'h7fff || want.p == 16'h8000) ? 1 : 0;
          flat       += ($signed(want.nz) <= 0) ? 1 : 0;
          roots      += (want.albedo != 12'd4095) ? 1 : 0;
          checked++;
        end
      end

      if (in_valid) begin
        slot_t next;
        next.albedo    = expected_albedo(in_nx, in_ny, in_nz);
        next.p         = expected_slope(in_nx, in_nz);
        next.q         = expected_slope(in_ny, in_nz);
        next.nx        = in_nx;
        next.ny        = in_ny;
        next.nz        = in_nz;
        next.first     = in_first;
        next.last      = in_last;
        next.bank      = in_bank;
        next.first_row = in_first_row;
        next.entry     = advances;
        expected.push_back(next);
      end
    end

    if (rst_n && !stall) begin
      advances++;
    end
  end

  // Stimulus
  int stall_percent;
  int bubble_percent;

  // Present the slot until an edge takes it
  task automatic hold_slot();
    do begin
      stall = $urandom_range(99) < stall_percent;
      @(negedge clk);
    end while (stall);
  endtask

  task automatic send(input logic signed [15:0] nx, input logic signed [15:0] ny, input logic signed [15:0] nz);
    while ($urandom_range(99) < bubble_percent) begin
      in_valid = 1'b0;
      in_first = 1'($urandom);
      in_last  = 1'($urandom);
      in_nx    = 16'($urandom);
      in_ny    = 16'($urandom);
      in_nz    = 16'($urandom);
      hold_slot();
    end

    in_valid     = 1'b1;
    in_first     = 1'($urandom);
    in_last      = 1'($urandom);
    in_bank      = 1'($urandom);
    in_first_row = 1'($urandom);
    in_nx        = nx;
    in_ny        = ny;
    in_nz        = nz;
    hold_slot();
  endtask

  task automatic set_pace(input int stall_value, input int bubble_value);
    stall_percent  = stall_value;
    bubble_percent = bubble_value;
  endtask

  // Three components whose squares add up to a target, with nz kept as the
  // smallest so that the slopes come out large
  task automatic send_sum(input longint target);
    longint rest;
    longint second;
    longint third_square;
    longint third;
    if (target < 0) begin
      return;
    end
    for (longint first = floor_root(target); first >= 0 && first > floor_root(target) - 64; first--) begin
      rest = target - first * first;
      for (second = floor_root(rest); second >= 0 && second * second * 2 >= rest; second--) begin
        third_square = rest - second * second;
        third        = floor_root(third_square);
        if (third * third == third_square) begin
          send(16'($urandom_range(1) == 1 ? first : -first), 16'($urandom_range(1) == 1 ? second : -second),
               16'($urandom_range(3) != 0 ? third : -third));
          return;
        end
      end
    end
  endtask

  function automatic logic signed [15:0] random_component(input int mode);
    case (mode)
      0:       return 16'($urandom);
      1:       return 16'($signed($urandom_range(512)) - 256);
      2:       return 16'($signed($urandom_range(8192)) - 4096);
      3:       return $urandom_range(1) == 1 ? 16'sd32767 : -16'sd32768;
      default: return 16'($signed($urandom_range(2)) - 1);
    endcase
  endfunction

  localparam int EXTREMES = 18;
  localparam logic signed [15:0] EXTREME [EXTREMES] = '{
    16'sd0, 16'sd1, -16'sd1, 16'sd2, -16'sd2, 16'sd127, 16'sd128, -16'sd128, 16'sd255, -16'sd256,
    16'sd4095, 16'sd4096, -16'sd4097, 16'sd16384, -16'sd16384, 16'sd32767, -16'sd32767, -16'sd32768
  };

  initial begin
    advances   = 0;
    errors     = 0;
    checked    = 0;
    saturated  = 0;
    flat       = 0;
    roots      = 0;

    repeat (3) @(negedge clk);
    if (out_valid !== 1'b0) begin
      $error("valid during reset");
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);

    // Extremes, every combination
    set_pace(0, 0);
    foreach (EXTREME[x]) begin
      foreach (EXTREME[y]) begin
        foreach (EXTREME[z]) begin
          send(EXTREME[x], EXTREME[y], EXTREME[z]);
        end
      end
    end

    // Sums just below and above 4096^2
    set_pace(20, 10);
    for (longint target = (longint'(1) << 24) - 100; target <= (longint'(1) << 24) + 100; target++) begin
      send_sum(target);
    end

    // Perfect squares and squares minus one, every root
    set_pace(10, 20);
    for (longint root = 0; root <= 4096; root++) begin
      send_sum(root * root);
      send_sum(root * root - 1);
    end

    // Every positive nz, numerators near the saturation point and at full scale
    set_pace(5, 5);
    for (int nz = 1; nz < 32768; nz++) begin
      int limit;
      limit = (128 * nz < 32768) ? 128 * nz : 32768;
      send(16'(-limit + $urandom_range(2)), 16'($urandom), 16'(nz));
      send(16'(limit - 1 - $urandom_range(2)), -16'sd32768, 16'(nz));
      send(16'($urandom), 16'sd32767, 16'(nz));
      send(16'($urandom), 16'($urandom), 16'(nz));
    end

    // nz of zero and below
    set_pace(30, 30);
    for (int count = 0; count < 2000; count++) begin
      send(random_component($urandom_range(3)), random_component($urandom_range(3)),
           16'(-$signed($urandom_range(32768))));
    end

    // Sums below 4096^2, as boxes and as random targets
    set_pace(10, 10);
    for (int count = 0; count < 20000; count++) begin
      send(16'($signed($urandom_range(4730)) - 2365), 16'($signed($urandom_range(4730)) - 2365),
           16'($signed($urandom_range(4730)) - 2365));
    end
    for (int count = 0; count < 20000; count++) begin
      send_sum(longint'($urandom_range((1 << 24) - 1)));
    end

    // Random vectors with stall pulses and bubbles
    for (int count = 0; count < RANDOM; count++) begin
      if (count % 5000 == 0) begin
        set_pace($urandom_range(3) * 10, $urandom_range(3) * 10);
      end
      send(random_component($urandom_range(4)), random_component($urandom_range(4)),
           random_component($urandom_range(4)));
    end

    in_valid = 1'b0;
    stall    = 1'b0;
    repeat (DEPTH + 2) @(negedge clk);

    if (expected.size() != 0) begin
      $error("%0d slots never came out", expected.size());
      errors++;
    end

    $display("psi_albedo_slope_tb: SEED_ENTRIES %0d, %0d slots checked, %0d saturated p, %0d with nz <= 0, %0d roots below 4095, %0d errors",
             SEED_ENTRIES, checked, saturated, flat, roots, errors);
    if (errors != 0) begin
      $fatal(1, "psi_albedo_slope_tb: FAIL");
    end
    $display("psi_albedo_slope_tb: PASS");
    $finish;
  end

endmodule
