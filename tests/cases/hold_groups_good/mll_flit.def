VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mll_flit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - hold1 HB4xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - r_ctrl DFFHQNx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1620 0 ) N ;
END COMPONENTS
PINS 2 ;
    - ctrl_tx_valid + NET ctrl_tx_valid + DIRECTION INPUT + USE SIGNAL ;
    - ctrl_tx_ready + NET ctrl_tx_ready + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - ctrl_tx_valid ( PIN ctrl_tx_valid ) ( hold1 A ) + USE SIGNAL ;
    - valid_d ( hold1 Y ) ( r_ctrl D ) + USE SIGNAL ;
    - ctrl_tx_ready ( r_ctrl QN ) ( PIN ctrl_tx_ready ) + USE SIGNAL ;
END NETS
END DESIGN
