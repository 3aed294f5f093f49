# Written by make_cases.py from a final DEF (sha256 c27a310baf70...), net spare_i40_tielo_1_net: no_nets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gse_dedup ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1315200 4577580 ) ;
VIAS 9 ;
    - via1_2_2400_440_1_6_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 6  ;
    - via2_3_2400_440_1_6_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 6  ;
    - via3_4_2400_440_1_6_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 6  ;
    - via4_5_2400_440_1_6_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 6  ;
    - via5_6_2400_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 570 420  + ROWCOL 1 2  ;
    - via4_5_2810_2000_4_6_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 185 50 185  + ROWCOL 4 6  ;
    - via4_5_2810_485_1_7_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 80 145 50 145  + ROWCOL 1 7  ;
    - via5_6_2400_2000_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 570 420  + ROWCOL 1 2  ;
    - via4_5_4420_2000_4_9_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 195 185 50 185  + ROWCOL 4 9  ;
END VIAS
NONDEFAULTRULES 2 ;
    - clock_trunk
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200
      + LAYER Metal3 WIDTH 200
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000
    ;
    - held_spacing
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200 SPACING 420
      + LAYER Metal3 WIDTH 200 SPACING 420
      + LAYER Metal4 WIDTH 200 SPACING 420
      + LAYER Metal5 WIDTH 200 SPACING 420
      + LAYER TopMetal1 WIDTH 1640
      + LAYER TopMetal2 WIDTH 2000
    ;
END NONDEFAULTRULES
COMPONENTS 7 ;
    - spare_i40_buf_4_0 sg13g2_buf_4 + FIXED ( 269760 2434320 ) FS ;
    - spare_i40_dlygate4sd3_1_0 sg13g2_dlygate4sd3_1 + FIXED ( 276480 2430540 ) N ;
    - spare_i40_inv_2_0 sg13g2_inv_2 + FIXED ( 274560 2430540 ) N ;
    - spare_i40_nor2_1_0 sg13g2_nor2_1 + FIXED ( 256320 2426760 ) FS ;
    - spare_i40_tielo_1 sg13g2_tielo + FIXED ( 265920 2434320 ) FS ;
    - spare_i40_xnor2_1_0 sg13g2_xnor2_1 + FIXED ( 267360 2426760 ) FS ;
    - spare_i40_xnor2_1_1 sg13g2_xnor2_1 + FIXED ( 273120 2419200 ) FS ;
END COMPONENTS
PINS 0 ;

END PINS
END DESIGN
