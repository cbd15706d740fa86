VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mll_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_lane_pair0 mll_lane_pair + FIXED ( 0 10000 ) N ;
    - u_flit mll_flit + FIXED ( 30000 10000 ) N ;
    - rebuffer1 HB1xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r_top DFFHQNx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - hold1 HB2xp67_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
    - u_core_reset_sync.stage2_n$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - core_rst_q_n$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - load_slew1 HB1xp67_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
    - hold3 HB1xp67_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - hold4 HB1xp67_ASAP7_75t_L + PLACED ( 5940 0 ) N ;
    - hold5 HB1xp67_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - hold6 HB1xp67_ASAP7_75t_L + PLACED ( 7020 0 ) N ;
    - r_apb DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 8640 0 ) N ;
END COMPONENTS
PINS 3 ;
    - phy_rx_data[0] + NET phy_rx_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL ;
    - ctrl_rx_valid + NET ctrl_rx_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - lane_rx ( u_lane_pair0 xbar_rx_data[0] ) ( rebuffer1 A ) + USE SIGNAL ;
    - lane_rx_late ( rebuffer1 Y ) ( r_top D ) + USE SIGNAL ;
    - phy_rx_data[0] ( PIN phy_rx_data[0] ) ( hold1 A ) + USE SIGNAL ;
    - phy_late ( hold1 Y ) ( u_lane_pair0 phy_rx_data[0] ) + USE SIGNAL ;
    - sync_q ( u_core_reset_sync.stage2_n$_DFF_P_ QN ) ( hold2 A ) + USE SIGNAL ;
    - sync_late ( hold2 Y ) ( core_rst_q_n$_DFF_P_ D ) + USE SIGNAL ;
    - core_rst_q_n ( core_rst_q_n$_DFF_P_ QN ) ( load_slew1 A ) + USE SIGNAL ;
    - core_rst_late ( load_slew1 Y ) ( u_lane_pair0 core_rst_n ) ( u_flit core_rst_n ) + USE SIGNAL ;
    - lane_scan_out ( u_lane_pair0 scan_out ) ( hold3 A ) + USE SIGNAL ;
    - flit_scan_in ( hold3 Y ) ( u_flit scan_in ) + USE SIGNAL ;
    - top_q ( r_top QN ) ( hold4 A ) + USE SIGNAL ;
    - flit_rx ( hold4 Y ) ( u_flit xbar_rx_flit[0] ) + USE SIGNAL ;
    - flit_valid ( u_flit ctrl_rx_valid ) ( hold5 A ) + USE SIGNAL ;
    - ctrl_rx_valid ( hold5 Y ) ( PIN ctrl_rx_valid ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) ( hold6 A ) + USE SIGNAL ;
    - psel_late ( hold6 Y ) ( r_apb D ) + USE SIGNAL ;
END NETS
END DESIGN
