VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mll_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 432000 144000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 8000 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_lane_pair0 mll_lane_pair + FIXED ( 0 100000 ) N ;
    - u_lane_pair1 mll_lane_pair + FIXED ( 30000 100000 ) N ;
    - u_lane_pair2 mll_lane_pair + FIXED ( 60000 100000 ) N ;
    - u_lane_pair3 mll_lane_pair + FIXED ( 90000 100000 ) N ;
    - u_flit mll_flit + FIXED ( 200000 0 ) N ;
    - trunk_root BUFx12f_ASAP7_75t_SL + FIXED ( 0 0 ) N ;
    - spine_0 BUFx12f_ASAP7_75t_SL + FIXED ( 1080 0 ) N ;
    - u_xbar.lane_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - u_xbar.lane_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u_xbar.lane_q\[2\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - _200_ NAND2xp5_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 5616 0 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( trunk_root A ) + USE CLOCK ;
    - clk_trunk ( trunk_root Y ) ( spine_0 A ) ( u_xbar.lane_q\[0\]$_DFF_P_ CLK ) ( u_xbar.lane_q\[1\]$_DFF_P_ CLK )
      ( u_xbar.lane_q\[2\]$_DFF_P_ CLK ) + USE CLOCK ;
    - clk_spine ( spine_0 Y ) ( u_lane_pair0 core_clk ) ( u_lane_pair1 core_clk ) ( u_lane_pair2 core_clk )
      ( u_lane_pair3 core_clk ) ( u_flit core_clk ) + USE CLOCK ;
    - lane_ready ( u_flit lane_ready ) ( _200_ A ) + USE SIGNAL ;
END NETS
END DESIGN
