VERSION 5.8 ;
DESIGN mlse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 2 ;
    - u_branch0 mlse_branch + FIXED ( 5000 5000 ) N ;
    - _7_ sg13g2_buf_2 + PLACED ( 60000 5000 ) N ;
END COMPONENTS
END DESIGN
