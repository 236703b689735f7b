VERSION 5.8 ;
DESIGN mlse_branch ;
COMPONENTS 5 ;
    - _101_ sg13g2_inv_2 + PLACED ( 0 0 ) N ;
    - u_lms.busy$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 0 0 ) N ;
    - hold12 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
