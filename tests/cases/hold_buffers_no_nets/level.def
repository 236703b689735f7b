VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - second sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
