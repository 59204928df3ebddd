VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 150000 ) ;
COMPONENTS 6 ;
    - u_state_ram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 40000 80000 ) N ;
    - u_acc_ram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 40000 3780 ) FS ;
    - u_buf sg13g2_buf_1 + PLACED ( 850080 71820 ) N ;
    - u_flop sg13g2_sdfrbp_1 + PLACED ( 851040 75600 ) FS ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 860160 71820 ) N ;
    - FILLER_0_0 sg13g2_fill_2
      + SOURCE DIST + PLACED ( 862080 71820 ) N ;
END COMPONENTS
END DESIGN
