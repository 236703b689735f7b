VERSION 5.8 ;
DESIGN mlse_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - _101_ sg13g2_inv_2 + PLACED ( 5000 5000 ) N ;
    - _102_ sg13g2_tielo + PLACED ( 8000 5000 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 10000 5000 ) N ;
END COMPONENTS
END DESIGN
