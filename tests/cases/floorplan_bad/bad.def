VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wbm_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2420160 597240 ) ;
COMPONENTS 8 ;
- u_fs_even.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + PLACED ( 10080 11340 ) FS ;
- u_page_map.u_macro RM_IHPSG13_1P_512x16_c2_bm_bist + PLACED ( 775570 11340 ) FS ;
- u_contexts.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 1092370 11340 ) N ;
- u_fs_odd.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + PLACED ( 1589010 50000 ) FS ;
- u_scan_flop sg13g2_sdfrbpq_1 + PLACED ( 800000 210000 ) N ;
- u_plain_flop sg13g2_dfrbpq_1 + PLACED ( 1200000 500000 ) N ;
- u_near_memory sg13g2_buf_1 + PLACED ( 900000 210000 ) N ;
- u_enable_buffer sg13g2_buf_1 + PLACED ( 2300000 400000 ) N ;
END COMPONENTS
PINS 6 ;
- mac_rx_valid + NET mac_rx_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2420060 300000 ) N ;
- bw_valid + NET bw_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 300000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal5 ( -100 -100 ) ( 100 100 ) + PLACED ( 2420060 310000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2420060 320000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER TopMetal1 ( -100 -100 ) ( 100 100 ) + PLACED ( 2420060 330000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 2420060 340000 ) N ;
END PINS
NETS 7 ;
- mac_rx_valid ( PIN mac_rx_valid ) ( u_near_memory A ) ;
- bw_valid ( PIN bw_valid ) ( u_plain_flop Q ) ;
- scan_en ( PIN scan_en ) ( u_enable_buffer A ) ;
- scan_enable_tree ( u_enable_buffer X ) ( u_scan_flop SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_scan_flop SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_scan_flop Q ) ;
- core_clk ( PIN core_clk ) ( u_scan_flop CLK ) ( u_plain_flop CLK ) ;
END NETS
END DESIGN
