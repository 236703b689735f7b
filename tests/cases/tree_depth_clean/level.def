# Cluster c00 of the routed four-lane partition, cut down to its spare cells and their nets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1879680 729540 ) ;
COMPONENTS 20 ;
    - spare_c00_aoi21_0 sg13g2_a21oi_2 + FIXED ( 805920 151200 ) FS ;
    - spare_c00_buf_0 sg13g2_buf_4 + FIXED ( 812160 143640 ) FS ;
    - spare_c00_buf_1 sg13g2_buf_4 + FIXED ( 812160 147420 ) N ;
    - spare_c00_dff_0 sg13g2_sdfrbpq_1 + FIXED ( 795360 143640 ) FS ;
    - spare_c00_dff_1 sg13g2_sdfrbpq_1 + FIXED ( 795360 147420 ) N ;
    - spare_c00_inv_0 sg13g2_inv_2 + FIXED ( 818880 147420 ) N ;
    - spare_c00_inv_1 sg13g2_inv_2 + FIXED ( 819360 151200 ) FS ;
    - spare_c00_mux2_0 sg13g2_mux2_2 + FIXED ( 795360 151200 ) FS ;
    - spare_c00_mux2_1 sg13g2_mux2_2 + FIXED ( 800640 151200 ) FS ;
    - spare_c00_nand2_0 sg13g2_nand2_2 + FIXED ( 813600 151200 ) FS ;
    - spare_c00_nand2_1 sg13g2_nand2_2 + FIXED ( 816000 143640 ) FS ;
    - spare_c00_nor2_0 sg13g2_nor2_2 + FIXED ( 816000 147420 ) N ;
    - spare_c00_nor2_1 sg13g2_nor2_2 + FIXED ( 816480 151200 ) FS ;
    - spare_c00_oai21_0 sg13g2_o21ai_1 + FIXED ( 818880 143640 ) FS ;
    - spare_c00_tiehi_0 sg13g2_tiehi + FIXED ( 823200 143640 ) FS ;
    - spare_c00_tielo_0 sg13g2_tielo + FIXED ( 820800 147420 ) N ;
    - spare_c00_tielo_1 sg13g2_tielo + FIXED ( 821280 143640 ) FS ;
    - spare_c00_tielo_2 sg13g2_tielo + FIXED ( 821280 151200 ) FS ;
    - spare_c00_tielo_3 sg13g2_tielo + FIXED ( 822720 147420 ) N ;
    - spare_c00_xor2_0 sg13g2_xor2_1 + FIXED ( 809760 151200 ) FS ;
END COMPONENTS
NETS 6 ;
- clknet_leaf_17_clk ( clkbuf_leaf_17_clk X ) ( spare_c00_dff_0 CLK ) ( spare_c00_dff_1 CLK ) + USE CLOCK ;
    - spare_c00_hi_0 ( spare_c00_tiehi_0 L_HI ) ( spare_c00_dff_0 RESET_B ) ( spare_c00_dff_1 RESET_B ) + USE SIGNAL ;
    - spare_c00_lo_0 ( spare_c00_tielo_0 L_LO ) ( spare_c00_inv_0 A ) ( spare_c00_inv_1 A ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A ) ( spare_c00_nand2_1 B )
      ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) + USE SIGNAL ;
    - spare_c00_lo_1 ( spare_c00_tielo_1 L_LO ) ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B ) ( spare_c00_aoi21_0 B1 ) ( spare_c00_aoi21_0 A2 ) ( spare_c00_aoi21_0 A1 ) ( spare_c00_oai21_0 B1 )
      ( spare_c00_oai21_0 A1 ) ( spare_c00_oai21_0 A2 ) + USE SIGNAL ;
    - spare_c00_lo_2 ( spare_c00_tielo_2 L_LO ) ( spare_c00_mux2_0 A0 ) ( spare_c00_mux2_0 A1 ) ( spare_c00_mux2_0 S ) ( spare_c00_mux2_1 A0 ) ( spare_c00_mux2_1 A1 ) ( spare_c00_mux2_1 S )
      ( spare_c00_xor2_0 B ) ( spare_c00_xor2_0 A ) + USE SIGNAL ;
    - spare_c00_lo_3 ( spare_c00_tielo_3 L_LO ) ( spare_c00_buf_0 A ) ( spare_c00_buf_1 A ) ( spare_c00_dff_0 SCD ) ( spare_c00_dff_0 D ) ( spare_c00_dff_0 SCE ) ( spare_c00_dff_1 SCD )
      ( spare_c00_dff_1 D ) ( spare_c00_dff_1 SCE ) + USE SIGNAL ;
END NETS
END DESIGN
