VERSION 5.8 ;
DESIGN mlse_top ;
COMPONENTS 4 ;
    - u_branch0 mlse_branch + FIXED ( 0 0 ) N ;
    - _7_ sg13g2_buf_2 + PLACED ( 0 0 ) N ;
    - rebuffer3 sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
