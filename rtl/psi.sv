// Photometric-stereo surface imager, top level.
// Pixels enter on the west edge, results leave on the east edge, and the
// configuration ring runs on its own clock along the north edge. The units
// below form one pipeline that stalls as a whole from the result FIFO.
module psi #(
  parameter int unsigned SEED_ENTRIES = 1024
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic        pix_first,
  input  logic [11:0] pix_data,
  input  logic [1:0]  pix_strobe,
  input  logic [23:0] pix_stamp,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [15:0] res_height,
  output logic [11:0] res_albedo,
  output logic        res_last,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic ring_core_rst_n;

  psi_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  psi_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_core_rst_n)
  );

  // Configuration ring and transfers
  logic         cfg_req;
  logic [164:0] cfg_data;
  logic         cfg_ack;
  logic         cfg_want;
  logic         stat_req;
  logic [20:0]  stat_data;
  logic         stat_ack;

  psi_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .cfg_want       (cfg_want),
    .stat_req       (stat_req),
    .stat_data      (stat_data),
    .stat_ack       (stat_ack)
  );

  logic                   cfg_ready;
  logic                   cfg_bank;
  logic [11:0]            cfg_line_length;
  logic                   cfg_restart;
  logic [1:0]             bank_busy;
  logic                   row_push;
  logic [1:0][8:0][15:0]  bank_coef;
  logic [1:0][7:0]        bank_leak;
  logic                   line_start;
  logic                   flag_rotation;
  logic                   flag_short;
  logic                   flag_long;
  logic                   flag_overrun;

  psi_config u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .cfg_want        (cfg_want),
    .stat_req        (stat_req),
    .stat_data       (stat_data),
    .stat_ack        (stat_ack),
    .line_start      (line_start),
    .flag_rotation   (flag_rotation),
    .flag_short      (flag_short),
    .flag_long       (flag_long),
    .flag_overrun    (flag_overrun),
    .bank_busy       (bank_busy),
    .row_push        (row_push),
    .cfg_ready       (cfg_ready),
    .cfg_bank        (cfg_bank),
    .cfg_line_length (cfg_line_length),
    .cfg_restart     (cfg_restart),
    .bank_coef       (bank_coef),
    .bank_leak       (bank_leak)
  );

  // Stall copies, one register per unit, all of the same depth
  logic stall;
  logic stall_linebuf;
  logic stall_registration;
  logic stall_normal;
  logic stall_albedo;
  logic stall_integrator;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall_linebuf      <= 1'b0;
      stall_registration <= 1'b0;
      stall_normal       <= 1'b0;
      stall_albedo       <= 1'b0;
      stall_integrator   <= 1'b0;
    end else begin
      stall_linebuf      <= stall;
      stall_registration <= stall;
      stall_normal       <= stall;
      stall_albedo       <= stall;
      stall_integrator   <= stall;
    end
  end

  // Line buffers
  logic [23:0]           line_stamp;
  logic                  row_queued;
  logic                  frac_valid;
  logic [7:0]            frac_b;
  logic [7:0]            frac_c;
  logic                  lb_valid;
  logic                  lb_first;
  logic                  lb_last;
  logic                  lb_bank;
  logic                  lb_first_row;
  logic [1:0]            lb_strobe_a;
  logic [7:0]            lb_frac_b;
  logic [7:0]            lb_frac_c;
  logic [4:0][11:0]      lb_pix;

  psi_linebuf u_linebuf (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .stall           (stall_linebuf),
    .pix_valid       (pix_valid),
    .pix_first       (pix_first),
    .pix_data        (pix_data),
    .pix_strobe      (pix_strobe),
    .pix_stamp       (pix_stamp),
    .cfg_ready       (cfg_ready),
    .cfg_bank        (cfg_bank),
    .cfg_line_length (cfg_line_length),
    .cfg_restart     (cfg_restart),
    .bank_busy       (bank_busy),
    .row_push        (row_push),
    .line_start      (line_start),
    .line_stamp      (line_stamp),
    .row_queued      (row_queued),
    .frac_valid      (frac_valid),
    .frac_b          (frac_b),
    .frac_c          (frac_c),
    .flag_rotation   (flag_rotation),
    .flag_short      (flag_short),
    .flag_long       (flag_long),
    .flag_overrun    (flag_overrun),
    .out_valid       (lb_valid),
    .out_first       (lb_first),
    .out_last        (lb_last),
    .out_bank        (lb_bank),
    .out_first_row   (lb_first_row),
    .out_strobe_a    (lb_strobe_a),
    .out_frac_b      (lb_frac_b),
    .out_frac_c      (lb_frac_c),
    .out_pix         (lb_pix)
  );

  // Registration
  logic        rg_valid;
  logic        rg_first;
  logic        rg_last;
  logic        rg_bank;
  logic        rg_first_row;
  logic [11:0] rg_v0;
  logic [11:0] rg_v1;
  logic [11:0] rg_v2;

  psi_registration u_registration (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .stall         (stall_registration),
    .line_start    (line_start),
    .line_stamp    (line_stamp),
    .row_queued    (row_queued),
    .frac_valid    (frac_valid),
    .frac_b        (frac_b),
    .frac_c        (frac_c),
    .in_valid      (lb_valid),
    .in_first      (lb_first),
    .in_last       (lb_last),
    .in_bank       (lb_bank),
    .in_first_row  (lb_first_row),
    .in_strobe_a   (lb_strobe_a),
    .in_frac_b     (lb_frac_b),
    .in_frac_c     (lb_frac_c),
    .in_pix        (lb_pix),
    .out_valid     (rg_valid),
    .out_first     (rg_first),
    .out_last      (rg_last),
    .out_bank      (rg_bank),
    .out_first_row (rg_first_row),
    .out_v0        (rg_v0),
    .out_v1        (rg_v1),
    .out_v2        (rg_v2)
  );

  // Normal solve
  logic               nm_valid;
  logic               nm_first;
  logic               nm_last;
  logic               nm_bank;
  logic               nm_first_row;
  logic signed [15:0] nm_nx;
  logic signed [15:0] nm_ny;
  logic signed [15:0] nm_nz;

  psi_normal u_normal (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .stall         (stall_normal),
    .bank_coef     (bank_coef),
    .in_valid      (rg_valid),
    .in_first      (rg_first),
    .in_last       (rg_last),
    .in_bank       (rg_bank),
    .in_first_row  (rg_first_row),
    .in_v0         (rg_v0),
    .in_v1         (rg_v1),
    .in_v2         (rg_v2),
    .out_valid     (nm_valid),
    .out_first     (nm_first),
    .out_last      (nm_last),
    .out_bank      (nm_bank),
    .out_first_row (nm_first_row),
    .out_nx        (nm_nx),
    .out_ny        (nm_ny),
    .out_nz        (nm_nz)
  );

  // Albedo and slopes
  logic               as_valid;
  logic               as_first;
  logic               as_last;
  logic               as_bank;
  logic               as_first_row;
  logic [11:0]        as_albedo;
  logic signed [15:0] as_p;
  logic signed [15:0] as_q;

  psi_albedo_slope #(
    .SEED_ENTRIES (SEED_ENTRIES)
  ) u_albedo_slope (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .stall         (stall_albedo),
    .in_valid      (nm_valid),
    .in_first      (nm_first),
    .in_last       (nm_last),
    .in_bank       (nm_bank),
    .in_first_row  (nm_first_row),
    .in_nx         (nm_nx),
    .in_ny         (nm_ny),
    .in_nz         (nm_nz),
    .out_valid     (as_valid),
    .out_first     (as_first),
    .out_last      (as_last),
    .out_bank      (as_bank),
    .out_first_row (as_first_row),
    .out_albedo    (as_albedo),
    .out_p         (as_p),
    .out_q         (as_q)
  );

  // Height integrator and previous-row SRAM
  logic               push_valid;
  logic signed [15:0] push_height;
  logic [11:0]        push_albedo;
  logic               push_last;

  psi_integrator u_integrator (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .stall        (stall_integrator),
    .bank_leak    (bank_leak),
    .in_valid     (as_valid),
    .in_first     (as_first),
    .in_last      (as_last),
    .in_bank      (as_bank),
    .in_first_row (as_first_row),
    .in_albedo    (as_albedo),
    .in_p         (as_p),
    .in_q         (as_q),
    .out_valid    (push_valid),
    .out_height   (push_height),
    .out_albedo   (push_albedo),
    .out_last     (push_last)
  );

  // Result FIFO and stall
  psi_output u_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid),
    .push_height (push_height),
    .push_albedo (push_albedo),
    .push_last   (push_last),
    .stall       (stall),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_height  (res_height),
    .res_albedo  (res_albedo),
    .res_last    (res_last)
  );

endmodule
