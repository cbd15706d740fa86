VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mll_lane_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 29160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - tree_root BUFx12f_ASAP7_75t_SL + FIXED ( 0 0 ) N ;
    - u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - clkbuf_0_gated BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2160 0 ) N ;
    - u_lane.data_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - u_lane.data_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4104 0 ) N ;
    - u_lane.count_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 5508 0 ) N ;
    - u_lane.count_q\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 6642 0 ) N ;
    - u_lane.state_q$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 7776 0 ) N ;
    - _123_ BUFx2_ASAP7_75t_L + PLACED ( 8910 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 270 ) FS ;
    - input1 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 270 270 ) FS ;
    - output1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 540 270 ) FS ;
    - _100_ NAND2xp5_ASAP7_75t_L + PLACED ( 864 270 ) FS ;
    - spare01_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 270 ) FS ;
    - spare01_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 2322 270 ) FS ;
    - u_ram fakeregfile_64x64 + FIXED ( 10000 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2538 270 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2700 270 ) FS ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 10800 29160 ) S ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 12 ;
    - core_clk ( PIN core_clk ) ( tree_root A ) + USE CLOCK ;
    - clk_root ( tree_root Y ) ( u_gate.u_icg CLK ) ( u_lane.count_q\[0\]$_DFF_P_ CLK )
      ( u_lane.count_q\[1\]$_DFF_P_ CLK ) ( _123_ A ) ( u_ram wclk ) ( u_ram rclk ) + USE CLOCK
      + ROUTED M4 ( 500 300 ) ( 9000 * )
      NEW M3 ( 9000 300 ) ( * 1000 ) ;
    - gclk ( u_gate.u_icg GCLK ) ( clkbuf_0_gated A ) + USE CLOCK ;
    - gclk_leaf ( clkbuf_0_gated Y ) ( u_lane.data_q\[0\]$_DFF_P_ CLK ) ( u_lane.data_q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - state_clk ( _123_ Y ) ( u_lane.state_q$_DFF_P_ CLK ) + USE SIGNAL ;
    - din ( PIN din ) ( input1 A ) + USE SIGNAL ;
    - din_buffered ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - din_held ( hold1 Y ) ( _100_ A ) ( u_lane.data_q\[0\]$_DFF_P_ D ) ( u_lane.data_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - enable ( _100_ Y ) ( u_gate.u_icg ENA ) + USE SIGNAL ;
    - dout_raw ( u_lane.state_q$_DFF_P_ QN ) ( output1 A ) + USE SIGNAL ;
    - dout ( PIN dout ) ( output1 Y ) + USE SIGNAL ;
    - spare01_low ( spare01_tielo_0 L ) ( spare01_flop_0 CLK ) ( spare01_flop_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
