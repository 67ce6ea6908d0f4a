VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cut_test ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 5 ;
    - tie_a sg13g2_tielo + PLACED ( 0 0 ) N ;
    - inv_a sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - inv_b sg13g2_inv_1 + PLACED ( 30000 0 ) N ;
    - tie_b sg13g2_tielo + PLACED ( 0 7560 ) N ;
    - nand_b sg13g2_nand2_1 + PLACED ( 4800 7560 ) N ;
END COMPONENTS
NETS 2 ;
    - tie_a_net ( tie_a L_LO ) ( inv_a A ) ( inv_b A ) + USE SIGNAL
      + ROUTED Metal1 ( 1440 860 ) Via1_XY
      NEW Metal2 ( 1440 860 ) ( * 2100 )
      NEW Metal2 ( 1440 2100 ) Via2_YX
      NEW Metal3 ( 1440 2100 ) ( 5280 * )
      NEW Metal2 ( 5280 2100 ) Via2_YX
      NEW Metal2 ( 5280 2100 ) ( * 1685 )
      NEW Metal1 ( 5280 1685 ) Via1_XY
      NEW Metal3 ( 5280 2100 ) ( 6240 * )
      NEW Metal3 ( 6240 2100 ) Via3_XY
      NEW Metal4 ( 6240 2100 ) ( * 6300 )
      NEW Metal3 ( 6240 6300 ) Via3_XY
      NEW Metal3 ( 6240 6300 ) ( 30480 * )
      NEW Metal2 ( 30480 6300 ) Via2_YX
      NEW Metal2 ( 30480 6300 ) ( * 1685 )
      NEW Metal1 ( 30480 1685 ) Via1_XY ;
    - tie_b_net ( tie_b L_LO ) ( nand_b A ) ( nand_b B ) + USE SIGNAL
      + ROUTED Metal1 ( 1440 8420 ) Via1_XY
      NEW Metal2 ( 1440 8420 ) ( * 10500 )
      NEW Metal2 ( 1440 10500 ) Via2_YX
      NEW Metal3 ( 1440 10500 ) ( 6235 * )
      NEW Metal2 ( 6235 10500 ) Via2_YX
      NEW Metal2 ( 6235 10500 ) ( * 9245 )
      NEW Metal1 ( 6235 9245 ) Via1_XY
      NEW Metal2 ( 6235 9800 ) ( 7200 * )
      NEW Metal2 ( 7200 9800 ) Via2_YX
      NEW Metal3 ( 7200 9800 ) ( * 11400 )
      NEW Metal3 ( 7200 11400 ) Via3_XY
      NEW Metal4 ( 7200 11400 ) ( 5275 * )
      NEW Metal3 ( 5275 11400 ) Via3_XY
      NEW Metal3 ( 5275 11400 ) ( * 12000 )
      NEW Metal2 ( 5275 12000 ) Via2_YX
      NEW Metal2 ( 5275 12000 ) ( * 9245 )
      NEW Metal1 ( 5275 9245 ) Via1_XY ;
END NETS
END DESIGN
