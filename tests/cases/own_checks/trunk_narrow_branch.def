VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 300000 0 ) N ;
    - clkbuf_root sg13g2_buf_16 + PLACED ( 400000 400000 ) N ;
    - clkbuf_branch_0 sg13g2_buf_8 + PLACED ( 300000 500000 ) N ;
    - clkbuf_branch_1 sg13g2_buf_8 + PLACED ( 500000 500000 ) N ;
END COMPONENTS
NETS 2 ;
    - clk_core ( u_pad_clk p2c ) ( clkbuf_root A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal2 ( 310000 180000 ) ( * 182000 ) via2_3
      NEW Metal3 ( 310000 182000 ) ( 312000 * ) via3_4
      NEW Metal4 ( 312000 182000 ) ( * 400000 ) via4_5
      NEW Metal5 ( 312000 400000 ) ( 401000 * ) via4_5
      NEW Metal4 ( 401000 400000 ) ( * 402000 ) ;
    - clk_trunk ( clkbuf_root X ) ( clkbuf_branch_0 A ) ( clkbuf_branch_1 A ) + USE CLOCK
      + ROUTED Metal4 ( 405000 402000 ) ( * 450000 ) via4_5
      NEW Metal5 ( 301000 450000 ) ( 501000 * )
      NEW Metal4 ( 301000 450000 ) ( * 500000 )
      NEW Metal4 ( 501000 450000 ) ( * 500000 ) ;
END NETS
END DESIGN
