VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mll_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - logic1 NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
    - logic2 NAND2xp5_ASAP7_75t_L + PLACED ( 540 0 ) FS ;
    - logic3 NOR2xp33_ASAP7_75t_L + PLACED ( 1080 0 ) FS ;
    - logic4 INVx1_ASAP7_75t_L + PLACED ( 1620 0 ) FS ;
    - logic5 INVx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - logic6 DFFHQNx1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - input7 HB4xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 0 540 ) FS ;
    - rebuffer12 HB4xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 540 540 ) FS ;
    - split3 HB3xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1080 540 ) FS ;
    - tap1 TAPCELL_ASAP7_75t_L + FIXED ( 0 810 ) N ;
END COMPONENTS
END DESIGN
