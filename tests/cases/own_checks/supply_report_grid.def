VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN supply_report_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 3 ;
    - via1_2_6000_440_1_14_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 14  ;
    - via6_7_6000_10000_5_3_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 590 500 500 630  + ROWCOL 5 3  ;
    - via6_7_10000_10000_5_5_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 630 500 500 630  + ROWCOL 5 5  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE RING ( 10000 90000 ) ( 90000 90000 )
      NEW TopMetal2 10000 + SHAPE RING ( 10000 10000 ) ( 90000 10000 )
      NEW TopMetal1 10000 + SHAPE RING ( 90000 10000 ) ( 90000 90000 )
      NEW TopMetal1 10000 + SHAPE RING ( 10000 10000 ) ( 10000 90000 )
      NEW TopMetal1 0 + SHAPE RING ( 90000 90000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal1 0 + SHAPE RING ( 90000 10000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal1 0 + SHAPE RING ( 10000 90000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal1 0 + SHAPE RING ( 10000 10000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal1 6000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 90000 ) via6_7_6000_10000_5_3_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 10000 ) via6_7_6000_10000_5_3_1960_1960
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 20000 ) ( 90000 20000 )
      NEW Metal2 440 + SHAPE STRIPE ( 50000 20000 ) ( 60000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 20000 ) via1_2_6000_440_1_14_410_410 ;
END SPECIALNETS
END DESIGN
