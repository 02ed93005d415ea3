# A signal net routed on TopMetal1
# expect: chip signal wires
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dbf_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 780000 660000 ) ;
REGIONS 1 ;
    - hub ( 140000 340000 ) ( 212000 347560 ) ;
END REGIONS
COMPONENTS 10 ;
    - u_beam0 dbf_beam + FIXED ( 140000 140000 ) N ;
    - u_beam1 dbf_beam + FIXED ( 280000 140000 ) FN ;
    - u_beam2 dbf_beam + FIXED ( 140000 360000 ) FS ;
    - u_beam3 dbf_beam + FIXED ( 280000 360000 ) S ;
    - u_core.u_fifo.stored\[0\] sg13g2_sdfrbpq_1 + PLACED ( 142000 340000 ) N ;
    - u_core.u_fifo.stored\[1\] sg13g2_sdfrbpq_1 + PLACED ( 159000 340000 ) N ;
    - u_core.u_fifo.stored\[2\] sg13g2_sdfrbpq_1 + PLACED ( 176000 340000 ) N ;
    - u_core.u_fifo.stored\[3\] sg13g2_sdfrbpq_1 + PLACED ( 142000 343780 ) FS ;
    - u_core.u_fifo.stored\[4\] sg13g2_sdfrbpq_1 + PLACED ( 159000 343780 ) FS ;
    - u_core.u_fifo.stored\[5\] sg13g2_sdfrbpq_1 + PLACED ( 176000 343780 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 100000 500000 ) ( 680000 500000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 140000 340000 ) ( 380000 340000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 100000 300000 ) ( 680000 300000 ) ;
END SPECIALNETS
NETS 8 ;
    - scan_in ( PIN scan_in ) ( u_core.u_fifo.stored\[0\] SCD ) ;
    - scan_link_0 ( u_core.u_fifo.stored\[0\] Q ) ( u_core.u_fifo.stored\[1\] SCD ) ;
    - scan_link_1 ( u_core.u_fifo.stored\[1\] Q ) ( u_core.u_fifo.stored\[2\] SCD ) ;
    - scan_link_2 ( u_core.u_fifo.stored\[2\] Q ) ( u_core.u_fifo.stored\[3\] SCD ) ;
    - scan_link_3 ( u_core.u_fifo.stored\[3\] Q ) ( u_core.u_fifo.stored\[4\] SCD ) ;
    - scan_link_4 ( u_core.u_fifo.stored\[4\] Q ) ( u_core.u_fifo.stored\[5\] SCD ) ;
    - scan_out ( u_core.u_fifo.stored\[5\] Q ) ( PIN scan_out ) ;
    - u_core.spare_net ( u_core.u_fifo.stored\[0\] D ) + ROUTED TopMetal1 ( 150000 345000 ) ( 150000 400000 ) ;
END NETS
GROUPS 1 ;
    - hub u_core.u_fifo.stored\[0\] u_core.u_fifo.stored\[1\] u_core.u_fifo.stored\[2\] u_core.u_fifo.stored\[3\] u_core.u_fifo.stored\[4\] u_core.u_fifo.stored\[5\] + REGION hub ;
END GROUPS
END DESIGN
