VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - second sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 3 ;
    - a ( first Q ) ( hold1 A ) + USE SIGNAL ;
    - b ( hold1 X ) ( hold2 A ) + USE SIGNAL ;
    - c ( hold2 X ) ( second SCD ) + USE SIGNAL ;
END NETS
END DESIGN
