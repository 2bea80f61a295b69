VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN draytonite ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
COMPONENTS 16 ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 10080 11340 ) N ;
    - u_driver sg13g2_buf_1 + PLACED ( 12000 11340 ) N ;
    - u_load sg13g2_nand2_1 + PLACED ( 14400 11340 ) N ;
    - u_gate sg13g2_nor2_1 + PLACED ( 16800 11340 ) N ;
    - u_hold sg13g2_tiehi + PLACED ( 19200 11340 ) N ;
    - spare_east_3_tie_hold1 sg13g2_tielo + SOURCE DIST + PLACED ( 60000 15120 ) FS ;
    - spare_east_3_inv1 sg13g2_inv_2 + SOURCE DIST + PLACED ( 62400 15120 ) FS ;
    - spare_east_3_buf_large1 sg13g2_buf_8 + SOURCE DIST + PLACED ( 64800 15120 ) FS ;
    - spare_east_3_nand21 sg13g2_nand2_1 + SOURCE DIST + PLACED ( 71520 15120 ) FS ;
    - spare_east_3_tiehi1 sg13g2_tiehi + SOURCE DIST + PLACED ( 73920 15120 ) FS ;
    - spare_pair_w_2_tie_hold1 sg13g2_tielo + SOURCE DIST + PLACED ( 20160 26460 ) N ;
    - spare_pair_w_2_flop1 sg13g2_sdfrbpq_1 + SOURCE DIST + PLACED ( 22560 26460 ) N ;
    - spare_pair_w_2_oa211 sg13g2_o21ai_1 + SOURCE DIST + PLACED ( 39840 26460 ) N ;
    - spare_pair_w_2_ao211 sg13g2_a21o_1 + SOURCE DIST + PLACED ( 42720 26460 ) N ;
    - spare_pair_w_2_mux21 sg13g2_mux2_1 + SOURCE DIST + PLACED ( 46560 26460 ) N ;
    - spare_pair_w_2_tielo1 sg13g2_tielo + SOURCE DIST + PLACED ( 51840 26460 ) N ;
END COMPONENTS
PINS 3 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 20160 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 120000 20160 ) N ;
    - out_z + NET out_z + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 120000 24000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED Metal1 480 + SHAPE FOLLOWPIN ( 0 0 ) ( 120000 * ) ;
END SPECIALNETS
NETS 7 ;
    - in_a ( PIN in_a ) ( u_driver A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 20160 ) ( 12200 * )
      NEW Metal2 ( 12200 20160 ) ( * 13200 ) ;
    - n_data ( u_driver X ) ( u_load A ) ( u_gate A ) + USE SIGNAL ;
    - n_hold ( u_hold L_HI ) ( u_load B ) ( u_gate B ) + USE SIGNAL ;
    - out_y ( u_load Y ) ( PIN out_y ) + USE SIGNAL ;
    - out_z ( u_gate Y ) ( PIN out_z ) + USE SIGNAL ;
    - spare_east_3_hold ( spare_east_3_tie_hold1 L_LO ) ( spare_east_3_inv1 A ) ( spare_east_3_buf_large1 A )
      ( spare_east_3_nand21 A ) ( spare_east_3_nand21 B ) + USE SIGNAL ;
    - spare_pair_w_2_hold ( spare_pair_w_2_tie_hold1 L_LO ) ( spare_pair_w_2_flop1 D ) ( spare_pair_w_2_flop1 SCD )
      ( spare_pair_w_2_flop1 SCE ) ( spare_pair_w_2_flop1 CLK ) ( spare_pair_w_2_flop1 RESET_B )
      ( spare_pair_w_2_oa211 A1 ) ( spare_pair_w_2_oa211 A2 ) ( spare_pair_w_2_oa211 B1 )
      ( spare_pair_w_2_ao211 A1 ) ( spare_pair_w_2_ao211 A2 ) ( spare_pair_w_2_ao211 B1 )
      ( spare_pair_w_2_mux21 A0 ) ( spare_pair_w_2_mux21 A1 ) ( spare_pair_w_2_mux21 S ) + USE SIGNAL ;
END NETS
END DESIGN
