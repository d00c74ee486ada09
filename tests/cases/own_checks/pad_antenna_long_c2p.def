VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pad_antenna_case ;
# Written by hand: an output pad, an input pad and a core supply pad on the south
# edge, each under its bond pad, with the output pad's c2p net routed out and back
# to its driver the long way round, about 7.2 mm of Metal3 and Metal4.
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2500000 2500000 ) ;
COMPONENTS 7 ;
    - u_pad_out sg13g2_IOPadOut16mA + FIXED ( 400000 140000 ) N ;
    - u_pad_in sg13g2_IOPadIn + FIXED ( 600000 140000 ) N ;
    - u_pad_vdd sg13g2_IOPadVdd + FIXED ( 800000 140000 ) N ;
    - IO_BOND_u_pad_out bondpad_70x70 + FIXED ( 405000 70000 ) N ;
    - IO_BOND_u_pad_in bondpad_70x70 + FIXED ( 605000 70000 ) N ;
    - IO_BOND_u_pad_vdd bondpad_70x70 + FIXED ( 805000 70000 ) N ;
    - out_driver sg13g2_buf_1 + PLACED ( 439200 400680 ) N ;
END COMPONENTS
SPECIALNETS 3 ;
    - VDD ( * vdd ) ( IO_BOND_u_pad_vdd pad ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 400000 250000 ) ( 1200000 250000 ) ;
    - out ( u_pad_out pad ) ( IO_BOND_u_pad_out pad ) + USE SIGNAL ;
    - in ( u_pad_in pad ) ( IO_BOND_u_pad_in pad ) + USE SIGNAL ;
END SPECIALNETS
NETS 1 ;
    - data ( out_driver X ) ( u_pad_out c2p ) + USE SIGNAL
      + ROUTED Metal2 ( 440000 319000 ) ( * 330000 ) Via2_YX
      NEW Metal3 ( 440000 330000 ) ( 2200000 * ) Via3_XY
      NEW Metal4 ( 2200000 330000 ) ( * 2200000 ) Via3_XY
      NEW Metal3 ( 2200000 2200000 ) ( 440000 * ) Via3_XY
      NEW Metal4 ( 440000 2200000 ) ( * 401940 )
      NEW Metal3 ( 440000 401940 ) Via3_XY
      NEW Metal2 ( 440000 401940 ) Via2_YX
      NEW Metal1 ( 440000 401940 ) Via1_XY ;
END NETS
END DESIGN
