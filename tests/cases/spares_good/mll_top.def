VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mll_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 4320 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 108 0 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 21384 4050 ) FS ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 10800 3780 ) N ;
    - clkbuf_0_apb_pclk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 16200 3780 ) N ;
    - u_seq.u_gate ICGx1_ASAP7_75t_L + PLACED ( 7020 1080 ) N ;
    - u_seq.state_q SDFHx1_ASAP7_75t_L + PLACED ( 540 270 ) FS ;
    - u_seq.count_q SDFHx1_ASAP7_75t_L + PLACED ( 8100 540 ) N ;
    - u_regs.ctrl_q SDFHx1_ASAP7_75t_L + PLACED ( 18360 3510 ) FS ;
    - u_seq.next_state NAND2x1_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
    - u_regs.irq_or NOR2x1_ASAP7_75t_L + PLACED ( 12960 540 ) N ;
    - u_seq.link_up_inv INVx1_ASAP7_75t_L + PLACED ( 21060 0 ) N ;
    - spare01_flop_0 SDFHx1_ASAP7_75t_L + FIRM ( 4320 1620 ) N ;
    - spare01_icg_0 ICGx2_ASAP7_75t_L + FIRM ( 4482 1890 ) FS ;
    - spare01_nand2_0 NAND2x1_ASAP7_75t_L + FIRM ( 4482 2160 ) N ;
    - spare01_nand2_1 NAND2x1_ASAP7_75t_L + FIRM ( 4806 2160 ) N ;
    - spare01_tielo_0 TIELOx1_ASAP7_75t_L + FIRM ( 5130 2160 ) N ;
    - spare01_tiehi_0 TIEHIx1_ASAP7_75t_L + FIRM ( 5292 2160 ) N ;
    - spare02_flop_0 SDFHx1_ASAP7_75t_L + FIRM ( 14310 1620 ) N ;
    - spare02_icg_0 ICGx2_ASAP7_75t_L + FIRM ( 14472 1890 ) FS ;
    - spare02_nand2_0 NAND2x1_ASAP7_75t_L + FIRM ( 14472 2160 ) N ;
    - spare02_nand2_1 NAND2x1_ASAP7_75t_L + FIRM ( 14796 2160 ) N ;
    - spare02_tielo_0 TIELOx1_ASAP7_75t_L + FIRM ( 15120 2160 ) N ;
    - spare02_tiehi_0 TIEHIx1_ASAP7_75t_L + FIRM ( 15282 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -64 ) ( 16 64 )
        + FIXED ( 10800 4256 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + FIXED ( 50 3024 ) N ;
    - ctrl_link_up + NET ctrl_link_up + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -64 ) ( 16 64 )
        + FIXED ( 20000 4256 ) N ;
END PINS
NETS 13 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_seq.u_gate CLK ) ( u_seq.state_q CLK ) + USE CLOCK ;
    - u_seq.gated_clk ( u_seq.u_gate GCLK ) ( u_seq.count_q CLK ) ( spare01_flop_0 CLK ) + USE CLOCK ;
    - apb_pclk ( PIN apb_pclk ) ( clkbuf_0_apb_pclk A ) + USE CLOCK ;
    - clknet_0_apb_pclk ( clkbuf_0_apb_pclk Y ) ( u_regs.ctrl_q CLK ) ( spare02_flop_0 CLK ) + USE CLOCK ;
    - u_seq.count_en ( u_seq.next_state Y ) ( u_seq.u_gate ENA ) + USE SIGNAL ;
    - u_seq.link_up_n ( u_seq.state_q QN ) ( u_seq.link_up_inv A ) + USE SIGNAL ;
    - ctrl_link_up ( PIN ctrl_link_up ) ( u_seq.link_up_inv Y ) + USE SIGNAL ;
    - spare01_low ( spare01_tielo_0 L ) ( spare01_flop_0 D ) ( spare01_flop_0 SE ) ( spare01_flop_0 SI )
      ( spare01_icg_0 ENA ) ( spare01_icg_0 SE ) ( spare01_icg_0 CLK ) + USE SIGNAL ;
    - spare01_high ( spare01_tiehi_0 H ) ( spare01_nand2_0 A ) ( spare01_nand2_0 B ) ( spare01_nand2_1 A )
      ( spare01_nand2_1 B ) + USE SIGNAL ;
    - spare01_nand2_0_y ( spare01_nand2_0 Y ) + USE SIGNAL ;
    - spare02_low ( spare02_tielo_0 L ) ( spare02_flop_0 D ) ( spare02_flop_0 SE ) ( spare02_flop_0 SI )
      ( spare02_icg_0 ENA ) ( spare02_icg_0 SE ) ( spare02_icg_0 CLK ) + USE SIGNAL ;
    - spare02_high ( spare02_tiehi_0 H ) ( spare02_nand2_0 A ) ( spare02_nand2_0 B ) ( spare02_nand2_1 A )
      ( spare02_nand2_1 B ) + USE SIGNAL ;
END NETS
END DESIGN
