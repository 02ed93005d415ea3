# The north-west beam copy placed without an orientation
# expect: beam copy u_beam2 has no placement or orientation
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 19 ;
    - IO_BOND_u_pad_clk_core bondpad_70x70 + FIXED ( 70000 505000 ) FW ;
    - IO_BOND_u_pad_obus_valid bondpad_70x70 + FIXED ( 860000 505000 ) W ;
    - IO_BOND_u_pad_vdd_n0 bondpad_70x70 + FIXED ( 505000 860000 ) FS ;
    - IO_BOND_u_pad_vss_s0 bondpad_70x70 + FIXED ( 505000 70000 ) N ;
    - IO_FILL_south_0 sg13g2_Filler200 + FIXED ( 600000 140000 ) N ;
    - u_beam0 dbf_beam + FIXED ( 340000 340000 ) N ;
    - u_beam1 dbf_beam + FIXED ( 560000 340000 ) FN ;
    - u_beam2 dbf_beam + FIXED ( 340000 500000 ) ;
    - u_beam3 dbf_beam + FIXED ( 560000 500000 ) S ;
    - u_core.u_framer.obus_valid_q sg13g2_sdfrbpq_1 + PLACED ( 600000 480000 ) N ;
    - u_pad_clk_core sg13g2_IOPadIn + FIXED ( 140000 500000 ) FW ;
    - u_pad_corner_ne sg13g2_Corner + FIXED ( 680000 680000 ) S ;
    - u_pad_corner_nw sg13g2_Corner + FIXED ( 140000 680000 ) FS ;
    - u_pad_corner_se sg13g2_Corner + FIXED ( 680000 140000 ) FN ;
    - u_pad_corner_sw sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_pad_obus_valid sg13g2_IOPadOut30mA + FIXED ( 680000 500000 ) W ;
    - u_pad_vdd_n0 sg13g2_IOPadVdd + FIXED ( 500000 680000 ) FS ;
    - u_pad_vss_s0 sg13g2_IOPadVss + FIXED ( 500000 140000 ) N ;
    - u_pad_scan_out_4_2 sg13g2_tielo + SOURCE TIMING + PLACED ( 520000 330000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 540000 895000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 540000 105000 ) N ;
    - clk_core + NET clk_core + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 540000 ) N ;
    - obus_valid + NET obus_valid + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 895000 540000 ) N ;
END PINS
SPECIALNETS 4 ;
    - VDD ( PIN VDD ) ( * vdd ) ( IO_BOND_u_pad_vdd_n0 pad ) + USE POWER ;
    - VSS ( PIN VSS ) ( * vss ) ( IO_BOND_u_pad_vss_s0 pad ) + USE GROUND ;
    - clk_core ( PIN clk_core ) ( u_pad_clk_core pad ) ( IO_BOND_u_pad_clk_core pad ) + USE SIGNAL ;
    - obus_valid ( PIN obus_valid ) ( u_pad_obus_valid pad ) ( IO_BOND_u_pad_obus_valid pad ) + USE SIGNAL ;
END SPECIALNETS
NETS 2 ;
    - _00042_ ( u_pad_clk_core p2c ) ( u_beam0 clk_core ) ( u_beam1 clk_core ) ( u_beam2 clk_core )
      ( u_beam3 clk_core ) + USE CLOCK ;
    - u_core.u_framer.obus_valid ( u_pad_obus_valid c2p ) ( u_core.u_framer.obus_valid_q Q ) + USE SIGNAL
      + ROUTED Metal2 ( 600500 481000 ) ( 679000 * ) ;
END NETS
END DESIGN
