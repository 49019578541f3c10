VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fec_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2947200 1316780 ) ;
COMPONENTS 15 ;
    - g_chan\[0\].u_deint/u_di64/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 489120 1111320 ) N ;
    - g_chan\[0\].u_deint/u_di32/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1276320 1111320 ) N ;
    - g_chan\[1\].u_deint/u_di64/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1732800 1111320 ) N ;
    - g_chan\[1\].u_deint/u_di32/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2520480 1111320 ) N ;
    - g_chan\[2\].u_deint/u_di64/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 489120 718200 ) N ;
    - g_chan\[2\].u_deint/u_di32/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1276320 718200 ) FS ;
    - g_chan\[3\].u_deint/u_di64/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1732800 718200 ) FS ;
    - g_chan\[3\].u_deint/u_di32/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2520480 718200 ) FS ;
    - u_sv0/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 800640 457380 ) N ;
    - u_sv1/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1525920 457380 ) N ;
    - u_cw/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2251200 457380 ) N ;
    - u_traceback/state_q_reg sg13g2_sdfrbpq_1 + PLACED ( 1600320 430920 ) N ;
    - u_sym_in/count_q_reg sg13g2_sdfrbpq_1 + PLACED ( 100320 60480 ) N ;
    - g_engine\[5\].u_engine/_1234_ sg13g2_nand2_1 + PLACED ( 1600320 1000080 ) N ;
    - u_dec_out/_45_ sg13g2_inv_1 + PLACED ( 1000320 540540 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 300000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 310080 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 320160 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 330240 0 ) N ;
    - sym_valid + NET sym_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 200160 1316780 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 210240 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 33080 0 ) ( 33080 1316780 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 100000 ) ( 2947200 100000 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_traceback/state_q_reg CLK ) ( u_sym_in/count_q_reg CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_traceback/state_q_reg SCE ) ( u_sym_in/count_q_reg SCE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_sym_in/count_q_reg SCD ) + USE SIGNAL ;
    - n1 ( u_sym_in/count_q_reg Q ) ( u_traceback/state_q_reg D ) + USE SIGNAL ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( u_traceback/state_q_reg Q ) + USE SIGNAL ;
END NETS
END DESIGN
