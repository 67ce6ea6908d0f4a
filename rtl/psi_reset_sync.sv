// Reset synchronizer: asserted at once, released after two edges
module psi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // Test mode hands the reset port straight to the registers
  assign rst_out_n = scan_mode ? rst_n : second;

endmodule
