VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mll_lane_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - r_phy DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - input2 HB2xp67_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - r_xbar DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - inv1 INVx1_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - r_seq DFFHQNx1_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
    - hold3 HB1xp67_ASAP7_75t_L + PLACED ( 5940 0 ) N ;
    - r_scan SDFHx1_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - hold4 HB1xp67_ASAP7_75t_L + PLACED ( 7830 0 ) N ;
    - r_chain SDFHx1_ASAP7_75t_L + PLACED ( 8370 0 ) N ;
    - hold5 HB3xp67_ASAP7_75t_L + PLACED ( 9720 0 ) N ;
    - r_pair DFFHQNx1_ASAP7_75t_L + PLACED ( 10260 0 ) N ;
    - hold6 HB1xp67_ASAP7_75t_L + PLACED ( 11340 0 ) N ;
    - nand1 NAND2xp5_ASAP7_75t_L + PLACED ( 11880 0 ) N ;
    - r_pair2 DFFHQNx1_ASAP7_75t_L + PLACED ( 12420 0 ) N ;
    - hold7 HB1xp67_ASAP7_75t_L + PLACED ( 13500 0 ) N ;
    - r_mix SDFHx1_ASAP7_75t_L + PLACED ( 14040 0 ) N ;
    - r_mix2 DFFHQNx1_ASAP7_75t_L + PLACED ( 15390 0 ) N ;
    - hold8 BUFx2_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - r_async DFFASRHQNx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - delay1 HB1xp67_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
    - hold9 HB1xp67_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
    - hold10 HB1xp67_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 3780 270 ) N ;
    - nand2 NAND2xp5_ASAP7_75t_L + PLACED ( 4320 270 ) N ;
    - hold11 HB2xp67_ASAP7_75t_L + PLACED ( 4860 270 ) N ;
    - r_other DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 270 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 16740 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 16848 0 ) N ;
END COMPONENTS
PINS 8 ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - phy_rx_data[0] + NET phy_rx_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - xbar_tx_data[0] + NET xbar_tx_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - seq_lane_enable + NET seq_lane_enable + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - phy_tx_data[0] + NET phy_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 31 ;
    - phy_rx_data[0] ( PIN phy_rx_data[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - phy_d ( hold1 Y ) ( r_phy D ) + USE SIGNAL ;
    - xbar_tx_data[0] ( PIN xbar_tx_data[0] ) ( input2 A ) + USE SIGNAL ;
    - xbar_d ( input2 Y ) ( r_xbar D ) ( nand2 B ) + USE SIGNAL ;
    - seq_lane_enable ( PIN seq_lane_enable ) ( inv1 A ) + USE SIGNAL ;
    - seq_n ( inv1 Y ) ( hold2 A ) + USE SIGNAL ;
    - seq_d ( hold2 Y ) ( r_seq D ) + USE SIGNAL ;
    - phy_q ( r_phy QN ) ( hold3 A ) + USE SIGNAL ;
    - scan_hop ( hold3 Y ) ( r_scan SI ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( hold4 A ) + USE SIGNAL ;
    - scan_first ( hold4 Y ) ( r_chain SI ) + USE SIGNAL ;
    - xbar_q ( r_xbar QN ) ( hold5 A ) + USE SIGNAL ;
    - pair_d ( hold5 Y ) ( r_pair D ) + USE SIGNAL ;
    - seq_q ( r_seq QN ) ( hold6 A ) + USE SIGNAL ;
    - seq_late ( hold6 Y ) ( nand1 A ) + USE SIGNAL ;
    - pair2_d ( nand1 Y ) ( r_pair2 D ) + USE SIGNAL ;
    - pair_q ( r_pair QN ) ( hold7 A ) + USE SIGNAL ;
    - mix_d ( hold7 Y ) ( r_mix SI ) ( r_mix2 D ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( hold8 A ) + USE SIGNAL ;
    - rst_late ( hold8 Y ) ( r_async RESETN ) + USE SIGNAL ;
    - pair2_q ( r_pair2 QN ) ( delay1 A ) ( nand2 A ) + USE SIGNAL ;
    - set_late ( delay1 Y ) ( r_async SETN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( hold9 A ) + USE SIGNAL ;
    - scan_en_late ( hold9 Y ) ( r_scan SE ) ( r_chain SE ) ( r_mix SE ) + USE SIGNAL ;
    - async_q ( r_async QN ) ( hold10 A ) + USE SIGNAL ;
    - tx_late ( hold10 Y ) ( output1 A ) + USE SIGNAL ;
    - phy_tx_data[0] ( output1 Y ) ( PIN phy_tx_data[0] ) + USE SIGNAL ;
    - mixed_n ( nand2 Y ) ( hold11 A ) + USE SIGNAL ;
    - other_d ( hold11 Y ) ( r_other D ) + USE SIGNAL ;
    - scan_out ( r_mix2 QN ) ( PIN scan_out ) + USE SIGNAL ;
END NETS
END DESIGN
