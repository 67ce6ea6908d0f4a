// Reciprocal seed table, built at elaboration from SEED_ENTRIES
module psi_recip_seed #(
  parameter int unsigned SEED_ENTRIES = 256,
  parameter int unsigned SEED_BITS    = $clog2(SEED_ENTRIES) + 5
) (
  input  logic [$clog2(SEED_ENTRIES)-1:0] index,
  output logic [SEED_BITS-1:0]            recip
);

  localparam int unsigned INDEX_BITS    = $clog2(SEED_ENTRIES);
  localparam int unsigned FRACTION_BITS = SEED_BITS - 1;

  // The divisor d is normalized to [2^14, 2^15) and the index is the bits
  // below its leading one. An entry holds 2^(15 + FRACTION_BITS) / d at the
  // interval midpoint, rounded, which keeps the error of 1 - d * seed within
  // half an interval on both sides.
  function automatic logic [SEED_BITS-1:0] seed_entry(int unsigned entry);
    logic [47:0] twice_middle;
    logic [47:0] quotient;

    twice_middle = (48'd1 << 15) + 48'(entry) * (48'd1 << (15 - INDEX_BITS))
                 + (48'd1 << (14 - INDEX_BITS));
    quotient = ((48'd1 << (17 + FRACTION_BITS)) + twice_middle) / (2 * twice_middle);
    seed_entry = quotient[SEED_BITS-1:0];
  endfunction

  logic [SEED_ENTRIES-1:0][SEED_BITS-1:0] table_data;

  for (genvar entry = 0; entry < SEED_ENTRIES; entry++) begin : g_entry
    localparam logic [SEED_BITS-1:0] VALUE = seed_entry(entry);
    assign table_data[entry] = VALUE;
  end

  assign recip = table_data[index];

endmodule
