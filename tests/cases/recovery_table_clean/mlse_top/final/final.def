VERSION 5.8 ;
DESIGN mlse_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 7 ;
    - u_branch0 mlse_branch + FIXED ( 5000 5000 ) N ;
    - _7_ sg13g2_buf_2 + PLACED ( 60000 5000 ) N ;
    - max_length4 sg13g2_buf_4 + PLACED ( 60000 8780 ) N ;
    - clk_root_fe_clk_0 sg13g2_buf_8 + PLACED ( 60000 12560 ) N ;
    - u_sample_buffer.u_sram_0.u_macro_9 sg13g2_tiehi + PLACED ( 60000 16340 ) N ;
    - spare4 sg13g2_buf_1 + PLACED ( 60000 20120 ) N ;
    - FILLER_1_1 sg13g2_fill_2 + PLACED ( 70000 20120 ) N ;
END COMPONENTS
END DESIGN
