VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1446240 245700 ) ;
ROW ROW_0 CoreSite 1920 3780 FS DO 3009 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 120960 N DO 3009 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1920 238140 FS DO 3009 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_state_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 40320 3780 ) N ;
    - u_acc_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 100320 90000 ) N ;
    - chain_first sg13g2_sdfrbpq_1 + PLACED ( 900000 120960 ) N ;
    - chain_second sg13g2_sdfrbpq_1 + PLACED ( 910080 120960 ) N ;
    - plain_flop sg13g2_dfrbpq_1 + PLACED ( 920160 120960 ) N ;
    - in_keepout sg13g2_inv_1 + PLACED ( 300000 68640 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 10000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 1446140 120000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 130000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal1 ( -800 -800 ) ( 800 800 ) + PLACED ( 800 200000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( chain_first CLK ) ( chain_second CLK ) ( plain_flop CLK ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( chain_first SCD ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_first SCE ) ( chain_second SCE ) + USE SIGNAL ;
    - first_q ( chain_first Q ) ( in_keepout A ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( chain_second Q ) + USE SIGNAL ;
END NETS
END DESIGN
