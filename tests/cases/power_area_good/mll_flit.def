VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mll_flit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 54000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_tx.u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_tx.payload_q_reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - u_tx.payload_q_reg\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 2484 0 ) N ;
    - u_tx.seq_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3888 0 ) N ;
    - clkinv_0 INVx1_ASAP7_75t_SL + PLACED ( 5292 0 ) N ;
    - clkinv_1 INVx1_ASAP7_75t_SL + PLACED ( 5508 0 ) N ;
    - u_tx.u_replay_ram fakeram7_64x256 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_tx.u_gate.u_icg CLK ) ( u_tx.seq_q\[0\]$_DFF_P_ CLK ) ( u_tx.u_replay_ram clk ) + USE CLOCK ;
    - gclk ( u_tx.u_gate.u_icg GCLK ) ( clkinv_0 A ) + USE CLOCK ;
    - gclk_n ( clkinv_0 Y ) ( clkinv_1 A ) + USE CLOCK ;
    - gclk_leaf ( clkinv_1 Y ) ( u_tx.payload_q_reg\[0\] CLK ) ( u_tx.payload_q_reg\[1\] CLK ) + USE CLOCK ;
END NETS
END DESIGN
