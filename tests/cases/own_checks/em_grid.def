VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 2 ;
    - via1_2_6000_440_1_14_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 14  ;
    - via6_7_6000_6000_3_3_1960_1960 + VIARULE viaTop2Array + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 500 500 500 500  + ROWCOL 3 3  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 20000 ) ( 90000 20000 )
      NEW Metal2 440 + SHAPE STRIPE ( 50000 20000 ) ( 60000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 20000 ) via1_2_6000_440_1_14_410_410
      NEW TopMetal1 6000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 10000 80000 ) ( 90000 80000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 80000 ) via6_7_6000_6000_3_3_1960_1960 ;
END SPECIALNETS
END DESIGN
