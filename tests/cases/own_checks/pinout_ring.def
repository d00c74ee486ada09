# Pad ring of the routed chip: pads, bond pads, corners, pins and the special nets' connections,
# cut out of the flow's routed DEF.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN baltrum_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2726000 2726000 ) ;
COMPONENTS 120 ;
    - IO_BOND_u_pad_bist_done bondpad_70x70 + FIXED ( 70000 1813000 ) FW ;
    - IO_BOND_u_pad_bist_start bondpad_70x70 + FIXED ( 70000 1029000 ) FW ;
    - IO_BOND_u_pad_clk bondpad_70x70 + FIXED ( 425000 70000 ) N ;
    - IO_BOND_u_pad_host_irq bondpad_70x70 + FIXED ( 70000 1617000 ) FW ;
    - IO_BOND_u_pad_iovdd_east bondpad_70x70 + FIXED ( 2586000 2297000 ) W ;
    - IO_BOND_u_pad_iovdd_north bondpad_70x70 + FIXED ( 359000 2586000 ) FS ;
    - IO_BOND_u_pad_iovdd_south bondpad_70x70 + FIXED ( 1685000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_west bondpad_70x70 + FIXED ( 70000 2009000 ) FW ;
    - IO_BOND_u_pad_iovss_east bondpad_70x70 + FIXED ( 2586000 353000 ) W ;
    - IO_BOND_u_pad_iovss_north bondpad_70x70 + FIXED ( 2297000 2586000 ) FS ;
    - IO_BOND_u_pad_iovss_south bondpad_70x70 + FIXED ( 1865000 70000 ) N ;
    - IO_BOND_u_pad_iovss_west bondpad_70x70 + FIXED ( 70000 2205000 ) FW ;
    - IO_BOND_u_pad_rctl_clk bondpad_70x70 + FIXED ( 2586000 1325000 ) W ;
    - IO_BOND_u_pad_rctl_data bondpad_70x70 + FIXED ( 2586000 1217000 ) W ;
    - IO_BOND_u_pad_rctl_le bondpad_70x70 + FIXED ( 2586000 1109000 ) W ;
    - IO_BOND_u_pad_rf0_d_0 bondpad_70x70 + FIXED ( 473000 2586000 ) FS ;
    - IO_BOND_u_pad_rf0_d_1 bondpad_70x70 + FIXED ( 587000 2586000 ) FS ;
    - IO_BOND_u_pad_rf0_d_2 bondpad_70x70 + FIXED ( 701000 2586000 ) FS ;
    - IO_BOND_u_pad_rf0_d_3 bondpad_70x70 + FIXED ( 815000 2586000 ) FS ;
    - IO_BOND_u_pad_rf0_d_4 bondpad_70x70 + FIXED ( 929000 2586000 ) FS ;
    - IO_BOND_u_pad_rf0_d_5 bondpad_70x70 + FIXED ( 1043000 2586000 ) FS ;
    - IO_BOND_u_pad_rf1_d_0 bondpad_70x70 + FIXED ( 1613000 2586000 ) FS ;
    - IO_BOND_u_pad_rf1_d_1 bondpad_70x70 + FIXED ( 1727000 2586000 ) FS ;
    - IO_BOND_u_pad_rf1_d_2 bondpad_70x70 + FIXED ( 1841000 2586000 ) FS ;
    - IO_BOND_u_pad_rf1_d_3 bondpad_70x70 + FIXED ( 1955000 2586000 ) FS ;
    - IO_BOND_u_pad_rf1_d_4 bondpad_70x70 + FIXED ( 2069000 2586000 ) FS ;
    - IO_BOND_u_pad_rf1_d_5 bondpad_70x70 + FIXED ( 2183000 2586000 ) FS ;
    - IO_BOND_u_pad_rf2_d_0 bondpad_70x70 + FIXED ( 2586000 1649000 ) W ;
    - IO_BOND_u_pad_rf2_d_1 bondpad_70x70 + FIXED ( 2586000 1757000 ) W ;
    - IO_BOND_u_pad_rf2_d_2 bondpad_70x70 + FIXED ( 2586000 1865000 ) W ;
    - IO_BOND_u_pad_rf2_d_3 bondpad_70x70 + FIXED ( 2586000 1973000 ) W ;
    - IO_BOND_u_pad_rf2_d_4 bondpad_70x70 + FIXED ( 2586000 2081000 ) W ;
    - IO_BOND_u_pad_rf2_d_5 bondpad_70x70 + FIXED ( 2586000 2189000 ) W ;
    - IO_BOND_u_pad_rf3_d_0 bondpad_70x70 + FIXED ( 2586000 461000 ) W ;
    - IO_BOND_u_pad_rf3_d_1 bondpad_70x70 + FIXED ( 2586000 569000 ) W ;
    - IO_BOND_u_pad_rf3_d_2 bondpad_70x70 + FIXED ( 2586000 677000 ) W ;
    - IO_BOND_u_pad_rf3_d_3 bondpad_70x70 + FIXED ( 2586000 785000 ) W ;
    - IO_BOND_u_pad_rf3_d_4 bondpad_70x70 + FIXED ( 2586000 893000 ) W ;
    - IO_BOND_u_pad_rf3_d_5 bondpad_70x70 + FIXED ( 2586000 1001000 ) W ;
    - IO_BOND_u_pad_rf_clk bondpad_70x70 + FIXED ( 1385000 2586000 ) FS ;
    - IO_BOND_u_pad_rf_iq bondpad_70x70 + FIXED ( 1499000 2586000 ) FS ;
    - IO_BOND_u_pad_rst_n bondpad_70x70 + FIXED ( 70000 441000 ) FW ;
    - IO_BOND_u_pad_scan_en bondpad_70x70 + FIXED ( 70000 833000 ) FW ;
    - IO_BOND_u_pad_spi_cs_n bondpad_70x70 + FIXED ( 1145000 70000 ) N ;
    - IO_BOND_u_pad_spi_miso bondpad_70x70 + FIXED ( 1505000 70000 ) N ;
    - IO_BOND_u_pad_spi_mosi bondpad_70x70 + FIXED ( 1325000 70000 ) N ;
    - IO_BOND_u_pad_spi_sck bondpad_70x70 + FIXED ( 965000 70000 ) N ;
    - IO_BOND_u_pad_test_mode bondpad_70x70 + FIXED ( 70000 637000 ) FW ;
    - IO_BOND_u_pad_vdd_east bondpad_70x70 + FIXED ( 2586000 1541000 ) W ;
    - IO_BOND_u_pad_vdd_north bondpad_70x70 + FIXED ( 1157000 2586000 ) FS ;
    - IO_BOND_u_pad_vdd_south0 bondpad_70x70 + FIXED ( 605000 70000 ) N ;
    - IO_BOND_u_pad_vdd_south1 bondpad_70x70 + FIXED ( 2045000 70000 ) N ;
    - IO_BOND_u_pad_vdd_west bondpad_70x70 + FIXED ( 70000 1225000 ) FW ;
    - IO_BOND_u_pad_vss_east bondpad_70x70 + FIXED ( 2586000 1433000 ) W ;
    - IO_BOND_u_pad_vss_north bondpad_70x70 + FIXED ( 1271000 2586000 ) FS ;
    - IO_BOND_u_pad_vss_south0 bondpad_70x70 + FIXED ( 785000 70000 ) N ;
    - IO_BOND_u_pad_vss_south1 bondpad_70x70 + FIXED ( 2225000 70000 ) N ;
    - IO_BOND_u_pad_vss_west bondpad_70x70 + FIXED ( 70000 1421000 ) FW ;
    - IO_CORNER_NORTH_EAST_INST sg13g2_Corner + FIXED ( 2406000 2406000 ) S ;
    - IO_CORNER_NORTH_WEST_INST sg13g2_Corner + FIXED ( 140000 2406000 ) FS ;
    - IO_CORNER_SOUTH_EAST_INST sg13g2_Corner + FIXED ( 2406000 140000 ) FN ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_pad_bist_done sg13g2_IOPadOut16mA + FIXED ( 140000 1808000 ) FW ;
    - u_pad_bist_start sg13g2_IOPadIn + FIXED ( 140000 1024000 ) FW ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 420000 140000 ) N ;
    - u_pad_host_irq sg13g2_IOPadOut16mA + FIXED ( 140000 1612000 ) FW ;
    - u_pad_iovdd_east sg13g2_IOPadIOVdd + FIXED ( 2406000 2292000 ) W ;
    - u_pad_iovdd_north sg13g2_IOPadIOVdd + FIXED ( 354000 2406000 ) FS ;
    - u_pad_iovdd_south sg13g2_IOPadIOVdd + FIXED ( 1680000 140000 ) N ;
    - u_pad_iovdd_west sg13g2_IOPadIOVdd + FIXED ( 140000 2004000 ) FW ;
    - u_pad_iovss_east sg13g2_IOPadIOVss + FIXED ( 2406000 348000 ) W ;
    - u_pad_iovss_north sg13g2_IOPadIOVss + FIXED ( 2292000 2406000 ) FS ;
    - u_pad_iovss_south sg13g2_IOPadIOVss + FIXED ( 1860000 140000 ) N ;
    - u_pad_iovss_west sg13g2_IOPadIOVss + FIXED ( 140000 2200000 ) FW ;
    - u_pad_rctl_clk sg13g2_IOPadOut16mA + FIXED ( 2406000 1320000 ) W ;
    - u_pad_rctl_data sg13g2_IOPadOut16mA + FIXED ( 2406000 1212000 ) W ;
    - u_pad_rctl_le sg13g2_IOPadOut16mA + FIXED ( 2406000 1104000 ) W ;
    - u_pad_rf0_d_0 sg13g2_IOPadIn + FIXED ( 468000 2406000 ) FS ;
    - u_pad_rf0_d_1 sg13g2_IOPadIn + FIXED ( 582000 2406000 ) FS ;
    - u_pad_rf0_d_2 sg13g2_IOPadIn + FIXED ( 696000 2406000 ) FS ;
    - u_pad_rf0_d_3 sg13g2_IOPadIn + FIXED ( 810000 2406000 ) FS ;
    - u_pad_rf0_d_4 sg13g2_IOPadIn + FIXED ( 924000 2406000 ) FS ;
    - u_pad_rf0_d_5 sg13g2_IOPadIn + FIXED ( 1038000 2406000 ) FS ;
    - u_pad_rf1_d_0 sg13g2_IOPadIn + FIXED ( 1608000 2406000 ) FS ;
    - u_pad_rf1_d_1 sg13g2_IOPadIn + FIXED ( 1722000 2406000 ) FS ;
    - u_pad_rf1_d_2 sg13g2_IOPadIn + FIXED ( 1836000 2406000 ) FS ;
    - u_pad_rf1_d_3 sg13g2_IOPadIn + FIXED ( 1950000 2406000 ) FS ;
    - u_pad_rf1_d_4 sg13g2_IOPadIn + FIXED ( 2064000 2406000 ) FS ;
    - u_pad_rf1_d_5 sg13g2_IOPadIn + FIXED ( 2178000 2406000 ) FS ;
    - u_pad_rf2_d_0 sg13g2_IOPadIn + FIXED ( 2406000 1644000 ) W ;
    - u_pad_rf2_d_1 sg13g2_IOPadIn + FIXED ( 2406000 1752000 ) W ;
    - u_pad_rf2_d_2 sg13g2_IOPadIn + FIXED ( 2406000 1860000 ) W ;
    - u_pad_rf2_d_3 sg13g2_IOPadIn + FIXED ( 2406000 1968000 ) W ;
    - u_pad_rf2_d_4 sg13g2_IOPadIn + FIXED ( 2406000 2076000 ) W ;
    - u_pad_rf2_d_5 sg13g2_IOPadIn + FIXED ( 2406000 2184000 ) W ;
    - u_pad_rf3_d_0 sg13g2_IOPadIn + FIXED ( 2406000 456000 ) W ;
    - u_pad_rf3_d_1 sg13g2_IOPadIn + FIXED ( 2406000 564000 ) W ;
    - u_pad_rf3_d_2 sg13g2_IOPadIn + FIXED ( 2406000 672000 ) W ;
    - u_pad_rf3_d_3 sg13g2_IOPadIn + FIXED ( 2406000 780000 ) W ;
    - u_pad_rf3_d_4 sg13g2_IOPadIn + FIXED ( 2406000 888000 ) W ;
    - u_pad_rf3_d_5 sg13g2_IOPadIn + FIXED ( 2406000 996000 ) W ;
    - u_pad_rf_clk sg13g2_IOPadOut16mA + FIXED ( 1380000 2406000 ) FS ;
    - u_pad_rf_iq sg13g2_IOPadOut16mA + FIXED ( 1494000 2406000 ) FS ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 140000 436000 ) FW ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 140000 828000 ) FW ;
    - u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 1140000 140000 ) N ;
    - u_pad_spi_miso sg13g2_IOPadOut16mA + FIXED ( 1500000 140000 ) N ;
    - u_pad_spi_mosi sg13g2_IOPadIn + FIXED ( 1320000 140000 ) N ;
    - u_pad_spi_sck sg13g2_IOPadIn + FIXED ( 960000 140000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 140000 632000 ) FW ;
    - u_pad_vdd_east sg13g2_IOPadVdd + FIXED ( 2406000 1536000 ) W ;
    - u_pad_vdd_north sg13g2_IOPadVdd + FIXED ( 1152000 2406000 ) FS ;
    - u_pad_vdd_south0 sg13g2_IOPadVdd + FIXED ( 600000 140000 ) N ;
    - u_pad_vdd_south1 sg13g2_IOPadVdd + FIXED ( 2040000 140000 ) N ;
    - u_pad_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 1220000 ) FW ;
    - u_pad_vss_east sg13g2_IOPadVss + FIXED ( 2406000 1428000 ) W ;
    - u_pad_vss_north sg13g2_IOPadVss + FIXED ( 1266000 2406000 ) FS ;
    - u_pad_vss_south0 sg13g2_IOPadVss + FIXED ( 780000 140000 ) N ;
    - u_pad_vss_south1 sg13g2_IOPadVss + FIXED ( 2220000 140000 ) N ;
    - u_pad_vss_west sg13g2_IOPadVss + FIXED ( 140000 1416000 ) FW ;
END COMPONENTS
PINS 44 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
    - bist_done + NET bist_done + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - bist_start + NET bist_start + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - host_irq + NET host_irq + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - rctl_clk + NET rctl_clk + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - rctl_data + NET rctl_data + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - rctl_le + NET rctl_le + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - rf0_d[0] + NET rf0_d[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf0_d[1] + NET rf0_d[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf0_d[2] + NET rf0_d[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf0_d[3] + NET rf0_d[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf0_d[4] + NET rf0_d[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf0_d[5] + NET rf0_d[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf1_d[0] + NET rf1_d[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf1_d[1] + NET rf1_d[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf1_d[2] + NET rf1_d[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf1_d[3] + NET rf1_d[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf1_d[4] + NET rf1_d[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf1_d[5] + NET rf1_d[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf2_d[0] + NET rf2_d[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf2_d[1] + NET rf2_d[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf2_d[2] + NET rf2_d[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf2_d[3] + NET rf2_d[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf2_d[4] + NET rf2_d[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf2_d[5] + NET rf2_d[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf3_d[0] + NET rf3_d[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf3_d[1] + NET rf3_d[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf3_d[2] + NET rf3_d[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf3_d[3] + NET rf3_d[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf3_d[4] + NET rf3_d[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf3_d[5] + NET rf3_d[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rf_clk + NET rf_clk + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - rf_iq + NET rf_iq + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - spi_cs_n + NET spi_cs_n + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - spi_miso + NET spi_miso + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - spi_mosi + NET spi_mosi + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - spi_sck + NET spi_sck + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 44 ;
    - IOVDD ( PIN IOVDD ) ( * iovdd ) ( IO_BOND_u_pad_iovdd_east pad ) ( IO_BOND_u_pad_iovdd_north pad ) ( IO_BOND_u_pad_iovdd_south pad ) ( IO_BOND_u_pad_iovdd_west pad ) + USE POWER ;
    - IOVSS ( PIN IOVSS ) ( * iovss ) ( IO_BOND_u_pad_iovss_east pad ) ( IO_BOND_u_pad_iovss_north pad ) ( IO_BOND_u_pad_iovss_south pad ) ( IO_BOND_u_pad_iovss_west pad ) + USE GROUND ;
    - VDD ( PIN VDD ) ( * vdd ) ( IO_BOND_u_pad_vdd_east pad ) ( IO_BOND_u_pad_vdd_north pad ) ( IO_BOND_u_pad_vdd_south0 pad ) ( IO_BOND_u_pad_vdd_south1 pad ) ( IO_BOND_u_pad_vdd_west pad ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER ;
    - VSS ( PIN VSS ) ( * vss ) ( IO_BOND_u_pad_vss_east pad ) ( IO_BOND_u_pad_vss_north pad ) ( IO_BOND_u_pad_vss_south0 pad ) ( IO_BOND_u_pad_vss_south1 pad ) ( IO_BOND_u_pad_vss_west pad ) ( * VSS ) ( * VSS! ) + USE GROUND ;
    - bist_done ( PIN bist_done ) ( u_pad_bist_done pad ) ( IO_BOND_u_pad_bist_done pad ) + USE SIGNAL ;
    - bist_start ( PIN bist_start ) ( u_pad_bist_start pad ) ( IO_BOND_u_pad_bist_start pad ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_pad_clk pad ) ( IO_BOND_u_pad_clk pad ) + USE CLOCK ;
    - host_irq ( PIN host_irq ) ( u_pad_host_irq pad ) ( IO_BOND_u_pad_host_irq pad ) + USE SIGNAL ;
    - rctl_clk ( PIN rctl_clk ) ( u_pad_rctl_clk pad ) ( IO_BOND_u_pad_rctl_clk pad ) + USE CLOCK ;
    - rctl_data ( PIN rctl_data ) ( u_pad_rctl_data pad ) ( IO_BOND_u_pad_rctl_data pad ) + USE SIGNAL ;
    - rctl_le ( PIN rctl_le ) ( u_pad_rctl_le pad ) ( IO_BOND_u_pad_rctl_le pad ) + USE SIGNAL ;
    - rf0_d[0] ( PIN rf0_d[0] ) ( u_pad_rf0_d_0 pad ) ( IO_BOND_u_pad_rf0_d_0 pad ) + USE SIGNAL ;
    - rf0_d[1] ( PIN rf0_d[1] ) ( u_pad_rf0_d_1 pad ) ( IO_BOND_u_pad_rf0_d_1 pad ) + USE SIGNAL ;
    - rf0_d[2] ( PIN rf0_d[2] ) ( u_pad_rf0_d_2 pad ) ( IO_BOND_u_pad_rf0_d_2 pad ) + USE SIGNAL ;
    - rf0_d[3] ( PIN rf0_d[3] ) ( u_pad_rf0_d_3 pad ) ( IO_BOND_u_pad_rf0_d_3 pad ) + USE SIGNAL ;
    - rf0_d[4] ( PIN rf0_d[4] ) ( u_pad_rf0_d_4 pad ) ( IO_BOND_u_pad_rf0_d_4 pad ) + USE SIGNAL ;
    - rf0_d[5] ( PIN rf0_d[5] ) ( u_pad_rf0_d_5 pad ) ( IO_BOND_u_pad_rf0_d_5 pad ) + USE SIGNAL ;
    - rf1_d[0] ( PIN rf1_d[0] ) ( u_pad_rf1_d_0 pad ) ( IO_BOND_u_pad_rf1_d_0 pad ) + USE SIGNAL ;
    - rf1_d[1] ( PIN rf1_d[1] ) ( u_pad_rf1_d_1 pad ) ( IO_BOND_u_pad_rf1_d_1 pad ) + USE SIGNAL ;
    - rf1_d[2] ( PIN rf1_d[2] ) ( u_pad_rf1_d_2 pad ) ( IO_BOND_u_pad_rf1_d_2 pad ) + USE SIGNAL ;
    - rf1_d[3] ( PIN rf1_d[3] ) ( u_pad_rf1_d_3 pad ) ( IO_BOND_u_pad_rf1_d_3 pad ) + USE SIGNAL ;
    - rf1_d[4] ( PIN rf1_d[4] ) ( u_pad_rf1_d_4 pad ) ( IO_BOND_u_pad_rf1_d_4 pad ) + USE SIGNAL ;
    - rf1_d[5] ( PIN rf1_d[5] ) ( u_pad_rf1_d_5 pad ) ( IO_BOND_u_pad_rf1_d_5 pad ) + USE SIGNAL ;
    - rf2_d[0] ( PIN rf2_d[0] ) ( u_pad_rf2_d_0 pad ) ( IO_BOND_u_pad_rf2_d_0 pad ) + USE SIGNAL ;
    - rf2_d[1] ( PIN rf2_d[1] ) ( u_pad_rf2_d_1 pad ) ( IO_BOND_u_pad_rf2_d_1 pad ) + USE SIGNAL ;
    - rf2_d[2] ( PIN rf2_d[2] ) ( u_pad_rf2_d_2 pad ) ( IO_BOND_u_pad_rf2_d_2 pad ) + USE SIGNAL ;
    - rf2_d[3] ( PIN rf2_d[3] ) ( u_pad_rf2_d_3 pad ) ( IO_BOND_u_pad_rf2_d_3 pad ) + USE SIGNAL ;
    - rf2_d[4] ( PIN rf2_d[4] ) ( u_pad_rf2_d_4 pad ) ( IO_BOND_u_pad_rf2_d_4 pad ) + USE SIGNAL ;
    - rf2_d[5] ( PIN rf2_d[5] ) ( u_pad_rf2_d_5 pad ) ( IO_BOND_u_pad_rf2_d_5 pad ) + USE SIGNAL ;
    - rf3_d[0] ( PIN rf3_d[0] ) ( u_pad_rf3_d_0 pad ) ( IO_BOND_u_pad_rf3_d_0 pad ) + USE SIGNAL ;
    - rf3_d[1] ( PIN rf3_d[1] ) ( u_pad_rf3_d_1 pad ) ( IO_BOND_u_pad_rf3_d_1 pad ) + USE SIGNAL ;
    - rf3_d[2] ( PIN rf3_d[2] ) ( u_pad_rf3_d_2 pad ) ( IO_BOND_u_pad_rf3_d_2 pad ) + USE SIGNAL ;
    - rf3_d[3] ( PIN rf3_d[3] ) ( u_pad_rf3_d_3 pad ) ( IO_BOND_u_pad_rf3_d_3 pad ) + USE SIGNAL ;
    - rf3_d[4] ( PIN rf3_d[4] ) ( u_pad_rf3_d_4 pad ) ( IO_BOND_u_pad_rf3_d_4 pad ) + USE SIGNAL ;
    - rf3_d[5] ( PIN rf3_d[5] ) ( u_pad_rf3_d_5 pad ) ( IO_BOND_u_pad_rf3_d_5 pad ) + USE SIGNAL ;
    - rf_clk ( PIN rf_clk ) ( u_pad_rf_clk pad ) ( IO_BOND_u_pad_rf_clk pad ) + USE CLOCK ;
    - rf_iq ( PIN rf_iq ) ( u_pad_rf_iq pad ) ( IO_BOND_u_pad_rf_iq pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) ( IO_BOND_u_pad_rst_n pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) ( IO_BOND_u_pad_scan_en pad ) + USE SIGNAL ;
    - spi_cs_n ( PIN spi_cs_n ) ( u_pad_spi_cs_n pad ) ( IO_BOND_u_pad_spi_cs_n pad ) + USE SIGNAL ;
    - spi_miso ( PIN spi_miso ) ( u_pad_spi_miso pad ) ( IO_BOND_u_pad_spi_miso pad ) + USE SIGNAL ;
    - spi_mosi ( PIN spi_mosi ) ( u_pad_spi_mosi pad ) ( IO_BOND_u_pad_spi_mosi pad ) + USE SIGNAL ;
    - spi_sck ( PIN spi_sck ) ( u_pad_spi_sck pad ) ( IO_BOND_u_pad_spi_sck pad ) + USE CLOCK ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) ( IO_BOND_u_pad_test_mode pad ) + USE SIGNAL ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
