# Hub fence of the good chip after the floorplan, at 67.3%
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
    - u_core.u_fifo.stored\[0\] sg13g2_sdfrbpq_1 ;
    - u_core.u_fifo.stored\[1\] sg13g2_sdfrbpq_1 ;
    - u_core.u_fifo.stored\[2\] sg13g2_sdfrbpq_1 ;
    - u_core.u_fifo.stored\[3\] sg13g2_sdfrbpq_1 ;
    - u_core.u_fifo.stored\[4\] sg13g2_sdfrbpq_1 ;
    - u_core.u_fifo.stored\[5\] sg13g2_dfrbpq_1 ;
END COMPONENTS
GROUPS 1 ;
    - hub u_core.u_fifo.stored\[0\] u_core.u_fifo.stored\[1\] u_core.u_fifo.stored\[2\] u_core.u_fifo.stored\[3\] u_core.u_fifo.stored\[4\] u_core.u_fifo.stored\[5\] + REGION hub ;
END GROUPS
END DESIGN
