VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN baq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1155360 1155360 ) ;
COMPONENTS 8 ;
    - u_tile_buffer/g_bank_0/u_sram/u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 7680 900000 ) N ;
    - u_tile_buffer/g_bank_1/u_sram/u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 7680 700000 ) N ;
    - u_tile_buffer/g_bank_2/u_sram/u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 500000 400000 ) N ;
    - u_tile_buffer/g_bank_3/u_sram/u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 7680 100000 ) FS ;
    - u_coder/count_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 700000 500000 ) N ;
    - u_coder/count_q\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 706240 500000 ) N ;
    - u_coder/count_q\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 712480 500000 ) N ;
    - u_coder/count_q\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 718720 500000 ) N ;
END COMPONENTS
PINS 113 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 20000 ) E ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 28000 ) W ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 36000 ) W ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 44000 ) W ;
    - fe_data[0] + NET fe_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 52000 ) E ;
    - fe_data[1] + NET fe_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 60000 ) W ;
    - fe_data[2] + NET fe_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 68000 ) W ;
    - fe_data[3] + NET fe_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 76000 ) W ;
    - fe_data[4] + NET fe_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 84000 ) E ;
    - fe_data[5] + NET fe_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 92000 ) W ;
    - fe_data[6] + NET fe_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 100000 ) W ;
    - fe_data[7] + NET fe_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 108000 ) W ;
    - fe_data[8] + NET fe_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 116000 ) E ;
    - fe_data[9] + NET fe_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 124000 ) W ;
    - fe_data[10] + NET fe_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 132000 ) W ;
    - fe_data[11] + NET fe_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 140000 ) W ;
    - fe_data[12] + NET fe_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 148000 ) E ;
    - fe_data[13] + NET fe_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 156000 ) W ;
    - fe_data[14] + NET fe_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 164000 ) W ;
    - fe_data[15] + NET fe_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 172000 ) W ;
    - fe_valid + NET fe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 180000 ) E ;
    - fe_tile_start + NET fe_tile_start + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 188000 ) W ;
    - bg_words[0] + NET bg_words[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 196000 ) W ;
    - bg_words[1] + NET bg_words[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 204000 ) W ;
    - bg_words[2] + NET bg_words[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 212000 ) E ;
    - bg_words[3] + NET bg_words[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 220000 ) W ;
    - bg_words[4] + NET bg_words[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 228000 ) W ;
    - bg_words[5] + NET bg_words[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 236000 ) W ;
    - bg_words[6] + NET bg_words[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 244000 ) E ;
    - bg_words[7] + NET bg_words[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 252000 ) W ;
    - bg_words[8] + NET bg_words[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 260000 ) W ;
    - bg_skip + NET bg_skip + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 268000 ) W ;
    - bg_valid + NET bg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 276000 ) E ;
    - cs_credit + NET cs_credit + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 284000 ) W ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 292000 ) W ;
    - ring_in_data[1] + NET ring_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 300000 ) W ;
    - ring_in_data[2] + NET ring_in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 308000 ) E ;
    - ring_in_data[3] + NET ring_in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 316000 ) W ;
    - ring_in_data[4] + NET ring_in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 324000 ) W ;
    - ring_in_data[5] + NET ring_in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 332000 ) W ;
    - ring_in_data[6] + NET ring_in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 340000 ) E ;
    - ring_in_data[7] + NET ring_in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 348000 ) W ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 356000 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 364000 ) W ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 372000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 380000 ) W ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 388000 ) W ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 396000 ) W ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 404000 ) E ;
    - cs_data[0] + NET cs_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 412000 ) W ;
    - cs_data[1] + NET cs_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 420000 ) W ;
    - cs_data[2] + NET cs_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 428000 ) W ;
    - cs_data[3] + NET cs_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 436000 ) E ;
    - cs_data[4] + NET cs_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 444000 ) W ;
    - cs_data[5] + NET cs_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 452000 ) W ;
    - cs_data[6] + NET cs_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 460000 ) W ;
    - cs_data[7] + NET cs_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 468000 ) E ;
    - cs_data[8] + NET cs_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 476000 ) W ;
    - cs_data[9] + NET cs_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 484000 ) W ;
    - cs_data[10] + NET cs_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 492000 ) W ;
    - cs_data[11] + NET cs_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 500000 ) E ;
    - cs_data[12] + NET cs_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 508000 ) W ;
    - cs_data[13] + NET cs_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 516000 ) W ;
    - cs_data[14] + NET cs_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 524000 ) W ;
    - cs_data[15] + NET cs_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 532000 ) E ;
    - cs_data[16] + NET cs_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 540000 ) W ;
    - cs_data[17] + NET cs_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 548000 ) W ;
    - cs_data[18] + NET cs_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 556000 ) W ;
    - cs_data[19] + NET cs_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 564000 ) E ;
    - cs_data[20] + NET cs_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 572000 ) W ;
    - cs_data[21] + NET cs_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 580000 ) W ;
    - cs_data[22] + NET cs_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 588000 ) W ;
    - cs_data[23] + NET cs_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 596000 ) E ;
    - cs_data[24] + NET cs_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 604000 ) W ;
    - cs_data[25] + NET cs_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 612000 ) W ;
    - cs_data[26] + NET cs_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 620000 ) W ;
    - cs_data[27] + NET cs_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 628000 ) E ;
    - cs_data[28] + NET cs_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 636000 ) W ;
    - cs_data[29] + NET cs_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 644000 ) W ;
    - cs_data[30] + NET cs_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 652000 ) W ;
    - cs_data[31] + NET cs_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 660000 ) E ;
    - cs_valid + NET cs_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 668000 ) W ;
    - cs_last + NET cs_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 676000 ) W ;
    - vr_data[0] + NET vr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 684000 ) W ;
    - vr_data[1] + NET vr_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 692000 ) E ;
    - vr_data[2] + NET vr_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 700000 ) W ;
    - vr_data[3] + NET vr_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 708000 ) W ;
    - vr_data[4] + NET vr_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 716000 ) W ;
    - vr_data[5] + NET vr_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 724000 ) E ;
    - vr_data[6] + NET vr_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 732000 ) W ;
    - vr_data[7] + NET vr_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 740000 ) W ;
    - vr_data[8] + NET vr_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 748000 ) W ;
    - vr_data[9] + NET vr_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 756000 ) E ;
    - vr_data[10] + NET vr_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 764000 ) W ;
    - vr_data[11] + NET vr_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 772000 ) W ;
    - vr_data[12] + NET vr_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 780000 ) W ;
    - vr_data[13] + NET vr_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 788000 ) E ;
    - vr_data[14] + NET vr_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 796000 ) W ;
    - vr_data[15] + NET vr_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 804000 ) W ;
    - vr_valid + NET vr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 812000 ) W ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 820000 ) E ;
    - ring_out_data[1] + NET ring_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 828000 ) W ;
    - ring_out_data[2] + NET ring_out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 836000 ) W ;
    - ring_out_data[3] + NET ring_out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 844000 ) W ;
    - ring_out_data[4] + NET ring_out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 852000 ) E ;
    - ring_out_data[5] + NET ring_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 860000 ) W ;
    - ring_out_data[6] + NET ring_out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 868000 ) W ;
    - ring_out_data[7] + NET ring_out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 876000 ) W ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 884000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 892000 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 900000 ) W ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 1155360 908000 ) W ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 0 916000 ) E ;
END PINS
NETS 113 ;
    - clk ( PIN clk ) ;
    - ring_clk ( PIN ring_clk ) ;
    - rst_n ( PIN rst_n ) ;
    - ring_rst_n ( PIN ring_rst_n ) ;
    - fe_data[0] ( PIN fe_data[0] ) ;
    - fe_data[1] ( PIN fe_data[1] ) ;
    - fe_data[2] ( PIN fe_data[2] ) ;
    - fe_data[3] ( PIN fe_data[3] ) ;
    - fe_data[4] ( PIN fe_data[4] ) ;
    - fe_data[5] ( PIN fe_data[5] ) ;
    - fe_data[6] ( PIN fe_data[6] ) ;
    - fe_data[7] ( PIN fe_data[7] ) ;
    - fe_data[8] ( PIN fe_data[8] ) ;
    - fe_data[9] ( PIN fe_data[9] ) ;
    - fe_data[10] ( PIN fe_data[10] ) ;
    - fe_data[11] ( PIN fe_data[11] ) ;
    - fe_data[12] ( PIN fe_data[12] ) ;
    - fe_data[13] ( PIN fe_data[13] ) ;
    - fe_data[14] ( PIN fe_data[14] ) ;
    - fe_data[15] ( PIN fe_data[15] ) ;
    - fe_valid ( PIN fe_valid ) ;
    - fe_tile_start ( PIN fe_tile_start ) ;
    - bg_words[0] ( PIN bg_words[0] ) ;
    - bg_words[1] ( PIN bg_words[1] ) ;
    - bg_words[2] ( PIN bg_words[2] ) ;
    - bg_words[3] ( PIN bg_words[3] ) ;
    - bg_words[4] ( PIN bg_words[4] ) ;
    - bg_words[5] ( PIN bg_words[5] ) ;
    - bg_words[6] ( PIN bg_words[6] ) ;
    - bg_words[7] ( PIN bg_words[7] ) ;
    - bg_words[8] ( PIN bg_words[8] ) ;
    - bg_skip ( PIN bg_skip ) ;
    - bg_valid ( PIN bg_valid ) ;
    - cs_credit ( PIN cs_credit ) ;
    - ring_in_data[0] ( PIN ring_in_data[0] ) ;
    - ring_in_data[1] ( PIN ring_in_data[1] ) ;
    - ring_in_data[2] ( PIN ring_in_data[2] ) ;
    - ring_in_data[3] ( PIN ring_in_data[3] ) ;
    - ring_in_data[4] ( PIN ring_in_data[4] ) ;
    - ring_in_data[5] ( PIN ring_in_data[5] ) ;
    - ring_in_data[6] ( PIN ring_in_data[6] ) ;
    - ring_in_data[7] ( PIN ring_in_data[7] ) ;
    - ring_in_valid ( PIN ring_in_valid ) ;
    - scan_en ( PIN scan_en ) ;
    - test_mode ( PIN test_mode ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ;
    - cs_data[0] ( PIN cs_data[0] ) ;
    - cs_data[1] ( PIN cs_data[1] ) ;
    - cs_data[2] ( PIN cs_data[2] ) ;
    - cs_data[3] ( PIN cs_data[3] ) ;
    - cs_data[4] ( PIN cs_data[4] ) ;
    - cs_data[5] ( PIN cs_data[5] ) ;
    - cs_data[6] ( PIN cs_data[6] ) ;
    - cs_data[7] ( PIN cs_data[7] ) ;
    - cs_data[8] ( PIN cs_data[8] ) ;
    - cs_data[9] ( PIN cs_data[9] ) ;
    - cs_data[10] ( PIN cs_data[10] ) ;
    - cs_data[11] ( PIN cs_data[11] ) ;
    - cs_data[12] ( PIN cs_data[12] ) ;
    - cs_data[13] ( PIN cs_data[13] ) ;
    - cs_data[14] ( PIN cs_data[14] ) ;
    - cs_data[15] ( PIN cs_data[15] ) ;
    - cs_data[16] ( PIN cs_data[16] ) ;
    - cs_data[17] ( PIN cs_data[17] ) ;
    - cs_data[18] ( PIN cs_data[18] ) ;
    - cs_data[19] ( PIN cs_data[19] ) ;
    - cs_data[20] ( PIN cs_data[20] ) ;
    - cs_data[21] ( PIN cs_data[21] ) ;
    - cs_data[22] ( PIN cs_data[22] ) ;
    - cs_data[23] ( PIN cs_data[23] ) ;
    - cs_data[24] ( PIN cs_data[24] ) ;
    - cs_data[25] ( PIN cs_data[25] ) ;
    - cs_data[26] ( PIN cs_data[26] ) ;
    - cs_data[27] ( PIN cs_data[27] ) ;
    - cs_data[28] ( PIN cs_data[28] ) ;
    - cs_data[29] ( PIN cs_data[29] ) ;
    - cs_data[30] ( PIN cs_data[30] ) ;
    - cs_data[31] ( PIN cs_data[31] ) ;
    - cs_valid ( PIN cs_valid ) ;
    - cs_last ( PIN cs_last ) ;
    - vr_data[0] ( PIN vr_data[0] ) ;
    - vr_data[1] ( PIN vr_data[1] ) ;
    - vr_data[2] ( PIN vr_data[2] ) ;
    - vr_data[3] ( PIN vr_data[3] ) ;
    - vr_data[4] ( PIN vr_data[4] ) ;
    - vr_data[5] ( PIN vr_data[5] ) ;
    - vr_data[6] ( PIN vr_data[6] ) ;
    - vr_data[7] ( PIN vr_data[7] ) ;
    - vr_data[8] ( PIN vr_data[8] ) ;
    - vr_data[9] ( PIN vr_data[9] ) ;
    - vr_data[10] ( PIN vr_data[10] ) ;
    - vr_data[11] ( PIN vr_data[11] ) ;
    - vr_data[12] ( PIN vr_data[12] ) ;
    - vr_data[13] ( PIN vr_data[13] ) ;
    - vr_data[14] ( PIN vr_data[14] ) ;
    - vr_data[15] ( PIN vr_data[15] ) ;
    - vr_valid ( PIN vr_valid ) ;
    - ring_out_data[0] ( PIN ring_out_data[0] ) ;
    - ring_out_data[1] ( PIN ring_out_data[1] ) ;
    - ring_out_data[2] ( PIN ring_out_data[2] ) ;
    - ring_out_data[3] ( PIN ring_out_data[3] ) ;
    - ring_out_data[4] ( PIN ring_out_data[4] ) ;
    - ring_out_data[5] ( PIN ring_out_data[5] ) ;
    - ring_out_data[6] ( PIN ring_out_data[6] ) ;
    - ring_out_data[7] ( PIN ring_out_data[7] ) ;
    - ring_out_valid ( PIN ring_out_valid ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - scan_out[2] ( PIN scan_out[2] ) ;
    - scan_out[3] ( PIN scan_out[3] ) ;
END NETS
END DESIGN
