VERSION 5.8 ;
DESIGN mlse_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 14 ;
    - _101_ sg13g2_inv_2 + PLACED ( 5000 5000 ) N ;
    - _102_ sg13g2_tielo + PLACED ( 8000 5000 ) N ;
    - rebuffer3 sg13g2_buf_1 + PLACED ( 5000 8780 ) N ;
    - remap7 sg13g2_nand2_1 + PLACED ( 8000 8780 ) N ;
    - fanout9 sg13g2_buf_2 + PLACED ( 11000 8780 ) N ;
    - load_slew2 sg13g2_buf_1 + PLACED ( 14000 8780 ) N ;
    - hold12 sg13g2_dlygate4sd3_1 + PLACED ( 5000 12560 ) N ;
    - u_tap_store.g_tap\[0\].u_sram.u_macro_4377 sg13g2_tielo + PLACED ( 12000 12560 ) N ;
    - input3 sg13g2_buf_1 + PLACED ( 5000 16340 ) N ;
    - output5 sg13g2_buf_1 + PLACED ( 8000 16340 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 5000 20120 ) N ;
    - port_diode_1 sg13g2_antennanp + PLACED ( 14000 20120 ) N ;
    - ANTENNA_2 sg13g2_antennanp + PLACED ( 16000 20120 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 10000 5000 ) N ;
END COMPONENTS
END DESIGN
