VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4145 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 982800 FS DO 4145 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_linebuf.u_sram0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 100320 500000 ) W ;
    - u_integrator.u_previous_row.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1000320 100000 ) N ;
    - core_flop sg13g2_sdfrbpq_1 + PLACED ( 600000 11340 ) N ;
    - ring_flop sg13g2_sdfrbpq_1 + PLACED ( 900000 982800 ) FS ;
    - crowding_inv sg13g2_inv_1 + PLACED ( 1010400 90720 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 500000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1500000 999640 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 520000 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal1 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 480000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 600000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 700000 360 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( core_flop CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_flop CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop SCD ) + USE SIGNAL ;
    - link ( core_flop Q ) ( ring_flop SCD ) + USE SIGNAL ;
    - scan_out[0] ( ring_flop Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( crowding_inv Y ) + USE SIGNAL ;
    - pix_valid ( PIN pix_valid ) ( crowding_inv A ) + USE SIGNAL ;
END NETS
END DESIGN
