# expect: short of nand4 1
# the group holds three NAND4, and no smaller NAND can stand in for the fourth
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 33 ;
    - count_q\[0\] sg13g2_dfrbpq_1 + PLACED ( 100000 100000 ) N ;
    - count_q\[1\] sg13g2_dfrbpq_1 + PLACED ( 200000 100000 ) N ;
    - spare_0_nand4_0 sg13g2_nand4_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nand4_1 sg13g2_nand4_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nand4_2 sg13g2_nand4_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nor4_0 sg13g2_nor4_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nor4_1 sg13g2_nor4_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nand_0 sg13g2_nand2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nand_1 sg13g2_nand2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nand_2 sg13g2_nand2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nand_3 sg13g2_nand2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nand_4 sg13g2_nand2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nand_5 sg13g2_nand2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nand_6 sg13g2_nand2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nand_7 sg13g2_nand2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nor_0 sg13g2_nor2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nor_1 sg13g2_nor2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nor_2 sg13g2_nor2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_nor_3 sg13g2_nor2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_inv_0 sg13g2_inv_2 + PLACED ( 150000 130000 ) N ;
    - spare_0_inv_1 sg13g2_inv_2 + PLACED ( 150000 130000 ) N ;
    - spare_0_inv_2 sg13g2_inv_2 + PLACED ( 150000 130000 ) N ;
    - spare_0_inv_3 sg13g2_inv_2 + PLACED ( 150000 130000 ) N ;
    - spare_0_inv_4 sg13g2_inv_2 + PLACED ( 150000 130000 ) N ;
    - spare_0_inv_5 sg13g2_inv_2 + PLACED ( 150000 130000 ) N ;
    - spare_0_xor_0 sg13g2_xor2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_xor_1 sg13g2_xor2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_mux_0 sg13g2_mux2_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_buf_0 sg13g2_buf_2 + PLACED ( 150000 130000 ) N ;
    - spare_0_core_flop_0 sg13g2_dfrbp_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_core_flop_1 sg13g2_dfrbp_1 + PLACED ( 150000 130000 ) N ;
    - spare_0_tielow_0 sg13g2_tielo + PLACED ( 150000 130000 ) N ;
    - spare_0_tiehigh_0 sg13g2_tiehi + PLACED ( 150000 130000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - clk_other + NET clk_other + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( count_q\[0\] CLK ) ( count_q\[1\] CLK ) ( spare_0_core_flop_0 CLK ) ( spare_0_core_flop_1 CLK ) + USE SIGNAL ;
    - clk_other ( PIN clk_other ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( count_q\[0\] RESET_B ) ( count_q\[1\] RESET_B ) + USE SIGNAL ;
    - d ( PIN d ) ( count_q\[0\] D ) ( count_q\[1\] D ) + USE SIGNAL ;
END NETS
END DESIGN
