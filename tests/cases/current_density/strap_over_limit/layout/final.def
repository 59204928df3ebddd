VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_3200_2000_1_3_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 550 420  + ROWCOL 1 3  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1600 -40000 ) ( 1600 40000 )
        + FIXED ( 30000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1600 -40000 ) ( 1600 40000 )
        + FIXED ( 70000 50000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 40000 ) ( 90000 40000 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 30000 10000 ) ( 30000 90000 )
      NEW Metal5 0 + SHAPE STRIPE ( 30000 40000 ) via5_6_3200_2000_1_3_840_840 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 60000 ) ( 90000 60000 )
      NEW TopMetal1 3200 + SHAPE STRIPE ( 70000 10000 ) ( 70000 90000 )
      NEW Metal5 0 + SHAPE STRIPE ( 70000 60000 ) via5_6_3200_2000_1_3_840_840 ;
END SPECIALNETS
END DESIGN
