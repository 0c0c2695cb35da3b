# Test input of scripts/cell_classes.py: two components
VERSION 5.8 ;
DESIGN cellclass ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_x sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
