// Square-root seed table, built at elaboration from SEED_ENTRIES
module psi_sqrt_seed #(
  parameter int unsigned SEED_ENTRIES = 256
) (
  input  logic [$clog2(SEED_ENTRIES)-1:0] index,
  output logic [11:0]                     root,
  output logic [7:0]                      half_recip
);

  localparam int unsigned INDEX_BITS = $clog2(SEED_ENTRIES);

  // The top index bit picks the mantissa range [2^23, 2^24) or [2^22, 2^23),
  // the other bits split that range evenly. An entry holds the rounded root
  // of its interval midpoint and floor(2^19 / root).
  function automatic logic [19:0] seed_entry(int unsigned entry);
    logic [31:0] width;
    logic [31:0] low;
    logic [31:0] middle;
    logic [31:0] estimate;
    logic [31:0] trial;
    logic [31:0] recip;

    if (entry >= SEED_ENTRIES / 2) begin
      width = 32'd1 << (24 - INDEX_BITS);
      low   = (32'd1 << 23) + (entry - SEED_ENTRIES / 2) * width;
    end else begin
      width = 32'd1 << (23 - INDEX_BITS);
      low   = (32'd1 << 22) + entry * width;
    end
    middle = low + width / 2;

    estimate = '0;
    for (int bit_index = 11; bit_index >= 0; bit_index--) begin
      trial = estimate | (32'd1 << bit_index);
      if (trial * trial <= middle)
        estimate = trial;
    end
    if (middle - estimate * estimate > estimate)
      estimate = estimate + 1;

    recip      = (32'd1 << 19) / estimate;
    seed_entry = {recip[7:0], estimate[11:0]};
  endfunction

  logic [SEED_ENTRIES-1:0][19:0] table_data;

  for (genvar entry = 0; entry < SEED_ENTRIES; entry++) begin : g_entry
    localparam logic [19:0] VALUE = seed_entry(entry);
    assign table_data[entry] = VALUE;
  end

  assign root       = table_data[index][11:0];
  assign half_recip = table_data[index][19:12];

endmodule
