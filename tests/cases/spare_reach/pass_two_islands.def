VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 120960 ) ;
ROW ROW_0 CoreSite 0 0 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 0 37800 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 0 41580 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 0 45360 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 0 49140 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 0 52920 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 0 56700 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 0 60480 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 0 64260 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 0 68040 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 0 71820 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 0 75600 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 0 79380 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 0 83160 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 0 86940 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 0 90720 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 0 94500 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 0 98280 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 0 102060 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 0 105840 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 0 109620 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 0 113400 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 0 117180 N DO 1041 BY 1 STEP 480 0 ;
COMPONENTS 39 ;
    - u_inv0 sg13g2_inv_1 + PLACED ( 28800 11340 ) FS ;
    - u_nand0 sg13g2_nand2_1 + PLACED ( 228000 45360 ) N ;
    - u_buf0 sg13g2_buf_1 + PLACED ( 180000 90720 ) N ;
    - u_flop0 sg13g2_sdfrbpq_1
      + SOURCE NETLIST
      + PLACED ( 460800 60480 ) N ;
    - u_tie0 sg13g2_tiehi + PLACED ( 300000 18900 ) FS ;
    - u_ram0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 400000 83160 ) N ;
    - FILLER_30_500 sg13g2_fill_8 + PLACED ( 240000 113400 ) N ;
    - DECAP_30_10 sg13g2_decap_4 + PLACED ( 4800 113400 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 494400 113400 ) N ;
    - spare_i0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 96000 37800 ) N ;
    - spare_i0_mux2_1_0 sg13g2_mux2_1 + PLACED ( 112800 37800 ) N ;
    - spare_i0_mux2_1_1 sg13g2_mux2_1 + PLACED ( 117600 37800 ) N ;
    - spare_i0_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 122400 37800 ) N ;
    - spare_i0_xnor2_1_1 sg13g2_xnor2_1 + PLACED ( 126240 37800 ) N ;
    - spare_i0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 96000 41580 ) FS ;
    - spare_i0_nor2_1_0 sg13g2_nor2_1 + PLACED ( 97920 41580 ) FS ;
    - spare_i0_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 99840 41580 ) FS ;
    - spare_i0_inv_2_0 sg13g2_inv_2 + PLACED ( 102240 41580 ) FS ;
    - spare_i0_buf_4_0 sg13g2_buf_4 + PLACED ( 104160 41580 ) FS ;
    - spare_i0_dlygate4sd3_1_0 sg13g2_dlygate4sd3_1 + PLACED ( 108000 41580 ) FS ;
    - spare_i0_tiehi_0 sg13g2_tiehi + PLACED ( 112320 41580 ) FS ;
    - spare_i0_tielo_0 sg13g2_tielo + PLACED ( 114240 41580 ) FS ;
    - spare_i0_tielo_1 sg13g2_tielo + PLACED ( 116160 41580 ) FS ;
    - spare_i0_tielo_2 sg13g2_tielo + PLACED ( 118080 41580 ) FS ;
    - spare_i1_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 355200 37800 ) N ;
    - spare_i1_mux2_1_0 sg13g2_mux2_1 + PLACED ( 372000 37800 ) N ;
    - spare_i1_mux2_1_1 sg13g2_mux2_1 + PLACED ( 376800 37800 ) N ;
    - spare_i1_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 381600 37800 ) N ;
    - spare_i1_xnor2_1_1 sg13g2_xnor2_1 + PLACED ( 385440 37800 ) N ;
    - spare_i1_nand2_1_0 sg13g2_nand2_1 + PLACED ( 355200 41580 ) FS ;
    - spare_i1_nor2_1_0 sg13g2_nor2_1 + PLACED ( 357120 41580 ) FS ;
    - spare_i1_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 359040 41580 ) FS ;
    - spare_i1_inv_2_0 sg13g2_inv_2 + PLACED ( 361440 41580 ) FS ;
    - spare_i1_buf_4_0 sg13g2_buf_4 + PLACED ( 363360 41580 ) FS ;
    - spare_i1_dlygate4sd3_1_0 sg13g2_dlygate4sd3_1 + PLACED ( 367200 41580 ) FS ;
    - spare_i1_tiehi_0 sg13g2_tiehi + PLACED ( 371520 41580 ) FS ;
    - spare_i1_tielo_0 sg13g2_tielo + PLACED ( 373440 41580 ) FS ;
    - spare_i1_tielo_1 sg13g2_tielo + PLACED ( 375360 41580 ) FS ;
    - spare_i1_tielo_2 sg13g2_tielo + PLACED ( 377280 41580 ) FS ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 250000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 500000 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 500000 * ) ;
END SPECIALNETS
NETS 16 ;
    - clk ( PIN clk ) ( u_flop0 CLK ) + USE SIGNAL ;
    - n_a ( u_inv0 Y ) ( u_nand0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 120000 20000 ) ( * 40000 )
      NEW Metal1 ( 120000 40000 ) Via1_XY ;
    - n_b ( u_tie0 L_HI ) ( u_nand0 B ) ( u_flop0 RESET_B ) + USE SIGNAL ;
    - n_c ( u_nand0 Y ) ( u_buf0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 120000 20000 ) ( * 40000 )
      NEW Metal1 ( 120000 40000 ) Via1_XY ;
    - n_d ( u_buf0 X ) ( u_flop0 D ) ( ANTENNA_1 A ) + USE SIGNAL ;
    - n_e ( u_flop0 Q ) ( u_inv0 A ) + USE SIGNAL ;
    - spare_i0_tiehi_0_net ( spare_i0_tiehi_0 L_HI ) ( spare_i0_sdfrbpq_1_0 RESET_B ) ( spare_i0_nand2_1_0 A ) ( spare_i0_nand2_1_0 B ) + USE SIGNAL ;
    - spare_i0_tielo_0_net ( spare_i0_tielo_0 L_LO ) ( spare_i0_sdfrbpq_1_0 CLK ) ( spare_i0_sdfrbpq_1_0 SCD ) ( spare_i0_sdfrbpq_1_0 D ) ( spare_i0_sdfrbpq_1_0 SCE ) ( spare_i0_mux2_1_0 A0 )
      ( spare_i0_mux2_1_0 A1 ) ( spare_i0_mux2_1_0 S ) ( spare_i0_mux2_1_1 A0 ) + USE SIGNAL ;
    - spare_i0_tielo_1_net ( spare_i0_tielo_1 L_LO ) ( spare_i0_mux2_1_1 A1 ) ( spare_i0_mux2_1_1 S ) ( spare_i0_xnor2_1_0 A ) ( spare_i0_xnor2_1_0 B ) ( spare_i0_xnor2_1_1 A )
      ( spare_i0_xnor2_1_1 B ) ( spare_i0_nor2_1_0 A ) ( spare_i0_nor2_1_0 B ) + USE SIGNAL ;
    - spare_i0_tielo_2_net ( spare_i0_tielo_2 L_LO ) ( spare_i0_a21oi_1_0 A1 ) ( spare_i0_a21oi_1_0 A2 ) ( spare_i0_a21oi_1_0 B1 ) ( spare_i0_inv_2_0 A ) ( spare_i0_buf_4_0 A )
      ( spare_i0_dlygate4sd3_1_0 A ) + USE SIGNAL ;
    - spare_i0_inv_2_0_y ( spare_i0_inv_2_0 Y ) + USE SIGNAL ;
    - spare_i1_tiehi_0_net ( spare_i1_tiehi_0 L_HI ) ( spare_i1_sdfrbpq_1_0 RESET_B ) ( spare_i1_nand2_1_0 A ) ( spare_i1_nand2_1_0 B ) + USE SIGNAL ;
    - spare_i1_tielo_0_net ( spare_i1_tielo_0 L_LO ) ( spare_i1_sdfrbpq_1_0 CLK ) ( spare_i1_sdfrbpq_1_0 SCD ) ( spare_i1_sdfrbpq_1_0 D ) ( spare_i1_sdfrbpq_1_0 SCE ) ( spare_i1_mux2_1_0 A0 )
      ( spare_i1_mux2_1_0 A1 ) ( spare_i1_mux2_1_0 S ) ( spare_i1_mux2_1_1 A0 ) + USE SIGNAL ;
    - spare_i1_tielo_1_net ( spare_i1_tielo_1 L_LO ) ( spare_i1_mux2_1_1 A1 ) ( spare_i1_mux2_1_1 S ) ( spare_i1_xnor2_1_0 A ) ( spare_i1_xnor2_1_0 B ) ( spare_i1_xnor2_1_1 A )
      ( spare_i1_xnor2_1_1 B ) ( spare_i1_nor2_1_0 A ) ( spare_i1_nor2_1_0 B ) + USE SIGNAL ;
    - spare_i1_tielo_2_net ( spare_i1_tielo_2 L_LO ) ( spare_i1_a21oi_1_0 A1 ) ( spare_i1_a21oi_1_0 A2 ) ( spare_i1_a21oi_1_0 B1 ) ( spare_i1_inv_2_0 A ) ( spare_i1_buf_4_0 A )
      ( spare_i1_dlygate4sd3_1_0 A ) + USE SIGNAL ;
    - spare_i1_inv_2_0_y ( spare_i1_inv_2_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
