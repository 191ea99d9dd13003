VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pnc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1800000 1200000 ) ;
ROW ROW_0 CoreSite 30240 15120 N DO 3600 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30240 1181880 FS DO 3600 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_trace_ram0.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 230400 15120 ) N ;
    - u_trace_ram1.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 846720 15120 ) FS ;
    - u_est_ram.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1400000 15120 ) FS ;
    - u_kernel_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 500000 500000 ) N ;
    - u_out_i_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 30240 994540 ) N ;
    - u_out_q_ram.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 834720 994540 ) N ;
    - u_resid_ram.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + PLACED ( 1350000 994540 ) N ;
    - u_lane_a_rx.rise_capture_0 sg13g2_dfrbpq_1 + PLACED ( 600000 150000 ) N ;
    - u_lane_a_rx.fall_capture_0 sg13g2_sdfrbpq_1 + PLACED ( 60000 30240 ) N ;
    - u_core_rst_sync.stage1 sg13g2_sdfrbpq_1 + PLACED ( 900000 400000 ) N ;
    - u_lane_a_clk_mux.u_cell sg13g2_mux2_2 + PLACED ( 100000 30240 ) N ;
END COMPONENTS
PINS 6 ;
    - lane_a_clk + NET lane_a_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 500 ) + PLACED ( 100000 1199500 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -80 0 ) ( 80 500 ) + PLACED ( 820000 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -80 0 ) ( 80 500 ) + PLACED ( 500 300000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -80 0 ) ( 80 500 ) + PLACED ( 500 45360 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -80 0 ) ( 80 500 ) + PLACED ( 500 49980 ) E ;
    - pt_in_valid + NET pt_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -80 0 ) ( 80 500 ) + PLACED ( 1799500 700000 ) W ;
END PINS
NETS 6 ;
    - lane_a_clk ( PIN lane_a_clk ) ( u_lane_a_clk_mux.u_cell A0 ) ;
    - lane_a_clk_int ( u_lane_a_clk_mux.u_cell X ) ( u_lane_a_rx.fall_capture_0 CLK ) ( u_lane_a_rx.rise_capture_0 CLK ) ;
    - core_clk ( PIN core_clk ) ( u_core_rst_sync.stage1 CLK ) ;
    - scan_en ( PIN scan_en ) ( u_lane_a_rx.fall_capture_0 SCE ) ( u_core_rst_sync.stage1 SCE ) ( u_lane_a_clk_mux.u_cell S ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_rst_sync.stage1 SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core_rst_sync.stage1 Q ) ;
END NETS
END DESIGN
