# Case: spare_list_clean with one inverter put between spare_c00_dff_0/Q and spare_c00_dff_1/SCD,
# so that the chain link holds an odd count of inverters
# Cut from build/mlse_branch/final/final.def (four lanes) down to cluster c00, every net on its
# cells with the cells on them, and the clock paths from clk to the spare flip-flops and to one register
# of their reset leaf. Routing is left out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mlse_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1879680 729540 ) ;
COMPONENTS 50 ;
    - _15452_ sg13g2_a22oi_1 + PLACED ( 846720 136080 ) FS ;
    - clk_port_0_4135 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 1803840 7560 ) FS ;
    - clkbuf_0__00206_ sg13g2_buf_8 + SOURCE TIMING + PLACED ( 649440 362880 ) FS ;
    - clkbuf_0_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 1784640 11340 ) N ;
    - clkbuf_1_0_0_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 1384800 109620 ) N ;
    - clkbuf_2_0__f_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 1014720 287280 ) FS ;
    - clkbuf_2_1__f__00206_ sg13g2_buf_16 + SOURCE TIMING + PLACED ( 970560 370440 ) FS ;
    - clkbuf_3_1_0_clk sg13g2_buf_4 + SOURCE TIMING + PLACED ( 1106880 272160 ) FS ;
    - clkbuf_4_1_0_clk sg13g2_buf_4 + SOURCE TIMING + PLACED ( 1130880 294840 ) FS ;
    - clkbuf_5_1__f_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 956160 162540 ) N ;
    - clkbuf_leaf_17_clk sg13g2_buf_4 + SOURCE TIMING + PLACED ( 881280 158760 ) FS ;
    - clkbuf_leaf_2_clk sg13g2_buf_16 + SOURCE TIMING + PLACED ( 815520 306180 ) N ;
    - clkbuf_leaf_8__00206_ sg13g2_buf_4 + SOURCE TIMING + PLACED ( 822240 177660 ) N ;
    - fanout_tree_1229 sg13g2_buf_2 + PLACED ( 792960 151200 ) FS ;
    - fanout_tree_1762 sg13g2_buf_2 + PLACED ( 788160 147420 ) N ;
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
    - spare_c00_tielo_0 sg13g2_tielo + FIXED ( 820800 147420 ) N ;
    - spare_c00_tielo_1 sg13g2_tielo + FIXED ( 821280 143640 ) FS ;
    - spare_c00_tielo_2 sg13g2_tielo + FIXED ( 821280 151200 ) FS ;
    - spare_c00_tielo_3 sg13g2_tielo + FIXED ( 822720 147420 ) N ;
    - spare_c00_xor2_0 sg13g2_xor2_1 + FIXED ( 809760 151200 ) FS ;
    - u_tap_hold.entry_load\[13\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 903360 162540 ) N ;
    - u_tap_hold.entry_load\[14\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 894240 154980 ) N ;
    - u_tap_hold.entry_load\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 905280 173880 ) FS ;
    - u_tap_hold.g_entry\[0\].stored\[88\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 774720 170100 ) N ;
    - u_tap_hold.g_entry\[0\].u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 652800 355320 ) FS ;
    - u_tap_hold.g_entry\[12\].stored\[50\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 796800 124740 ) N ;
    - u_tap_hold.g_entry\[12\].stored\[59\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 776160 128520 ) FS ;
    - u_tap_hold.g_entry\[14\].stored\[58\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 831840 128520 ) FS ;
    - u_tap_hold.g_entry\[15\].stored\[58\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 814560 109620 ) N ;
    - u_tap_hold.g_entry\[1\].stored\[50\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 796320 166320 ) FS ;
    - u_tap_hold.g_entry\[1\].stored\[88\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 779520 166320 ) FS ;
    - u_tap_hold.g_entry\[20\].stored\[50\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 787680 139860 ) N ;
    - u_tap_hold.g_entry\[20\].stored\[59\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 777600 143640 ) FS ;
    - u_tap_hold.g_entry\[2\].stored\[88\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 776160 151200 ) FS ;
    - u_tap_hold.g_entry\[3\].stored\[50\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 790080 154980 ) N ;
    - chain_inverter sg13g2_inv_1 + PLACED ( 800000 143640 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 24 ;
    - _00206_ ( u_tap_hold.g_entry\[0\].u_gate.u_cell GCLK ) ( clkbuf_0__00206_ A ) + USE CLOCK ;
    - clk ( PIN clk ) ( clk_port_0_4135 A ) + USE CLOCK ;
    - clk_port_0_4127 ( clk_port_0_4135 X ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0__00206_ ( clkbuf_0__00206_ X ) ( clkbuf_2_1__f__00206_ A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_1_0_0_clk A ) + USE CLOCK ;
    - clknet_1_0_0_clk ( clkbuf_1_0_0_clk X ) ( clkbuf_2_0__f_clk A ) + USE CLOCK ;
    - clknet_2_0__f_clk ( clkbuf_2_0__f_clk X ) ( clkbuf_leaf_2_clk A ) + USE CLOCK ;
    - clknet_2_1__f__00206_ ( clkbuf_2_1__f__00206_ X ) ( clkbuf_leaf_8__00206_ A ) + USE CLOCK ;
    - clknet_3_1_0_clk ( clkbuf_3_1_0_clk X ) ( clkbuf_4_1_0_clk A ) + USE CLOCK ;
    - clknet_4_1_0_clk ( clkbuf_4_1_0_clk X ) ( clkbuf_5_1__f_clk A ) + USE CLOCK ;
    - clknet_5_1__f_clk ( clkbuf_5_1__f_clk X ) ( clkbuf_leaf_17_clk A ) + USE CLOCK ;
    - clknet_leaf_17_clk ( clkbuf_leaf_17_clk X ) ( spare_c00_dff_0 CLK ) ( spare_c00_dff_1 CLK ) ( u_tap_hold.entry_load\[14\]$_DFF_PN0_ CLK ) ( u_tap_hold.entry_load\[13\]$_DFF_PN0_ CLK ) ( u_tap_hold.entry_load\[3\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - clknet_leaf_2_clk ( clkbuf_leaf_2_clk X ) ( u_tap_hold.g_entry\[0\].u_gate.u_cell CLK ) ( clkbuf_3_1_0_clk A ) + USE CLOCK ;
    - clknet_leaf_8__00206_ ( clkbuf_leaf_8__00206_ X ) ( u_tap_hold.g_entry\[0\].stored\[88\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - scan_17541_q ( spare_c00_dff_0 Q ) ( chain_inverter A ) + USE SIGNAL ;
    - scan_17541_inverted ( chain_inverter Y ) ( spare_c00_dff_1 SCD ) + USE SIGNAL ;
    - scan_17542_q ( spare_c00_dff_1 Q ) ( u_tap_hold.g_entry\[15\].stored\[58\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - spare_c00_lo_0 ( spare_c00_tielo_0 L_LO ) ( spare_c00_inv_0 A ) ( spare_c00_inv_1 A ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A )
      ( spare_c00_nand2_1 B ) ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) + USE SIGNAL ;
    - spare_c00_lo_1 ( spare_c00_tielo_1 L_LO ) ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B ) ( spare_c00_aoi21_0 B1 ) ( spare_c00_aoi21_0 A2 ) ( spare_c00_aoi21_0 A1 )
      ( spare_c00_oai21_0 B1 ) ( spare_c00_oai21_0 A1 ) ( spare_c00_oai21_0 A2 ) + USE SIGNAL ;
    - spare_c00_lo_2 ( spare_c00_tielo_2 L_LO ) ( spare_c00_mux2_0 A0 ) ( spare_c00_mux2_0 A1 ) ( spare_c00_mux2_0 S ) ( spare_c00_mux2_1 A0 ) ( spare_c00_mux2_1 A1 )
      ( spare_c00_mux2_1 S ) ( spare_c00_xor2_0 B ) ( spare_c00_xor2_0 A ) + USE SIGNAL ;
    - spare_c00_lo_3 ( spare_c00_tielo_3 L_LO ) ( spare_c00_buf_0 A ) ( spare_c00_buf_1 A ) ( spare_c00_dff_0 D ) ( spare_c00_dff_1 D ) + USE SIGNAL ;
    - tree_net_1229 ( fanout_tree_1229 X ) ( u_tap_hold.g_entry\[0\].stored\[88\]$_DFF_PN0_ RESET_B ) ( u_tap_hold.g_entry\[20\].stored\[59\]$_DFF_PN0_ RESET_B ) ( u_tap_hold.g_entry\[2\].stored\[88\]$_DFF_PN0_ RESET_B ) ( u_tap_hold.g_entry\[1\].stored\[88\]$_DFF_PN0_ RESET_B ) ( u_tap_hold.g_entry\[3\].stored\[50\]$_DFF_PN0_ RESET_B )
      ( u_tap_hold.g_entry\[1\].stored\[50\]$_DFF_PN0_ RESET_B ) ( spare_c00_dff_0 RESET_B ) ( spare_c00_dff_1 RESET_B ) + USE SIGNAL ;
    - tree_net_1762 ( fanout_tree_1762 X ) ( u_tap_hold.g_entry\[12\].stored\[50\]$_DFF_PN0_ SCE ) ( u_tap_hold.g_entry\[12\].stored\[59\]$_DFF_PN0_ SCE ) ( u_tap_hold.g_entry\[20\].stored\[50\]$_DFF_PN0_ SCE ) ( u_tap_hold.g_entry\[20\].stored\[59\]$_DFF_PN0_ SCE ) ( spare_c00_dff_0 SCE )
      ( spare_c00_dff_1 SCE ) ( u_tap_hold.g_entry\[2\].stored\[88\]$_DFF_PN0_ SCE ) ( u_tap_hold.g_entry\[3\].stored\[50\]$_DFF_PN0_ SCE ) + USE SIGNAL ;
    - u_tap_hold.g_entry\[14\].stored\[58\] ( _15452_ B1 ) ( u_tap_hold.g_entry\[14\].stored\[58\]$_DFF_PN0_ Q ) ( spare_c00_dff_0 SCD ) + USE SIGNAL ;
END NETS
END DESIGN
