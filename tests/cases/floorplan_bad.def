VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hogfish ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1880160 1455300 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3875 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_mem_nf.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 20160 1306990 ) N ;
    - u_mem_l2.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 1017600 1224190 ) N ;
    - u_mem_mv.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 1440000 1306990 ) N ;
    - u_mem_c3.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 119150 723435 ) FS ;
    - u_mem_l1.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 1075680 723435 ) N ;
    - u_mem_p.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 512095 ) N ;
    - u_mem_d.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1075680 512095 ) N ;
    - u_mem_c1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 20160 11340 ) FS ;
    - u_mem_c2.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 725760 11340 ) FS ;
    - u_mem_ef.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 1430880 11340 ) W ;
    - wheel_due_reg sg13g2_dfrbpq_1 + PLACED ( 600000 490000 ) N ;
    - notify_buffer sg13g2_buf_4 + PLACED ( 30000 900000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1216740 ) N ;
    - notify_valid + NET notify_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1879800 754740 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -360 -100 ) ( 360 100 )
        + PLACED ( 900000 1454940 ) N ;
END PINS
END DESIGN
