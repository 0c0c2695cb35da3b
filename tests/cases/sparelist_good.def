# Test input of scripts/spare_list.py: one spare group with a tie cell, a free buffer and a NAND2 in use
VERSION 5.8 ;
DESIGN sparelist ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - spare_g000_t0_tielo sg13g2_tielo + FIXED ( 1000 3780 ) N ;
    - spare_g000_00_buf_2 sg13g2_buf_2 + FIXED ( 2920 3780 ) N ;
    - spare_g000_01_nand2_1 sg13g2_nand2_1 + FIXED ( 5320 3780 ) N ;
    - u_logic sg13g2_inv_1 + PLACED ( 9000 3780 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_g000_tie0 ( spare_g000_t0_tielo L_LO ) ( spare_g000_00_buf_2 A ) ;
    - n1 ( u_logic Y ) ( spare_g000_01_nand2_1 A ) ( spare_g000_01_nand2_1 B ) ;
    - n2 ( spare_g000_01_nand2_1 Y ) ;
END NETS
END DESIGN
