VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN baq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4017120 3451140 ) ;
COMPONENTS 8 ;
    - u_lane0 baq_lane + FIXED ( 20160 1534680 ) N ;
    - u_lane1 baq_lane + FIXED ( 20160 18900 ) N ;
    - u_lane2 baq_lane + FIXED ( 2508480 18900 ) FN ;
    - u_lane3 baq_lane + FIXED ( 2508480 1534680 ) FN ;
    - u_buffer0/u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1550400 2109240 ) N ;
    - u_buffer1/u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1800000 200340 ) FS ;
    - u_buffer2/u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1800000 400680 ) N ;
    - u_buffer3/u_sram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2050080 2109240 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -2000 -2000 ) ( 2000 2000 ) + FIXED ( 2000 100000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal2 ( -2000 -2000 ) ( 2000 2000 ) + FIXED ( 2000 200000 ) N ;
    - fe0_valid + NET fe0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 500 3200000 ) E ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -200 -500 ) ( 200 500 ) + PLACED ( 2000000 500 ) N ;
    - dl_ready + NET dl_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -200 ) ( 500 200 ) + PLACED ( 4016620 1521450 ) W ;
    - dl_valid + NET dl_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -200 -500 ) ( 200 500 ) + PLACED ( 2100000 500 ) N ;
END PINS
NETS 4 ;
    - fe0_valid ( PIN fe0_valid ) ;
    - clk ( PIN clk ) ;
    - dl_ready ( PIN dl_ready ) ;
    - dl_valid ( PIN dl_valid ) ;
END NETS
END DESIGN
