VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN osoyoos_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1725760 1725760 ) ;
COMPONENTS 11 ;
    - u_pad_CORE_CLK sg13g2_IOPadIn + FIXED ( 0 400000 ) E ;
    - u_bondpad_CORE_CLK bondpad_70x70 + FIXED ( 10000 420000 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 400320 1200780 ) N ;
    - u_lane0 corr_lane + FIXED ( 614880 362880 ) N ;
    - u_lane1 corr_lane + FIXED ( 614880 522880 ) N ;
    - u_lane2 corr_lane + FIXED ( 614880 682880 ) N ;
    - u_lane3 corr_lane + FIXED ( 614880 842880 ) N ;
    - u_param_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 500000 1000000 ) N ;
    - u_epoch_ram0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 500000 1150000 ) FS ;
    - u_epoch_ram1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 500000 1300000 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 402240 1200780 ) N ;
END COMPONENTS
END DESIGN
