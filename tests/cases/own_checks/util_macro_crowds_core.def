VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 200000 ) ;
ROW ROW_0 CoreSite 40000 40000 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 40000 43780 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 40000 47560 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 40000 51340 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 40000 55120 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 40000 58900 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 40000 62680 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 40000 66460 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 40000 70240 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 40000 74020 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 40000 77800 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 40000 81580 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 40000 85360 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 40000 89140 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 40000 92920 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 40000 96700 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 40000 100480 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 40000 104260 FS DO 1667 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 40000 108040 N DO 1667 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 40000 111820 FS DO 1667 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_core/u_context/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 40000 40000 ) N ;
    - u_core/u_cell sg13g2_sdfrbp_1 + PLACED ( 40000 108040 ) N ;
END COMPONENTS
END DESIGN
