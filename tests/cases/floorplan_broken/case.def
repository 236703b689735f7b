# ============================================================================
# case.def
# Partition with a turned tap, a lost halo and a long chain
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 700000 ) ;
COMPONENTS 6 ;
    - tap0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 80000 553000 ) N ;
    - tap1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 800000 553000 ) N ;
    - tap2 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 14400 15120 ) N ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 1200000 100000 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 1220000 100000 ) N ;
    - u_sync.stage\[0\]\[0\] sg13g2_sdfrbpq_1 + PLACED ( 1240000 100000 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 500 )
        + PLACED ( 1500000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 0 ) ( 100 500 )
        + PLACED ( 0 300000 ) E ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 500 )
        + PLACED ( 1580000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 80000 513000 ) ( 782830 553000 ) ;
END BLOCKAGES
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) + USE SIGNAL ;
    - chain0 ( flop0 Q ) ( flop1 SCD ) + USE SIGNAL ;
    - chain1 ( flop1 Q ) ( u_sync.stage\[0\]\[0\] SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_sync.stage\[0\]\[0\] Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
