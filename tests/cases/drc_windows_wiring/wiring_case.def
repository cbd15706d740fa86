VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wiring_case ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 54000 34000 ) ;
COMPONENTS 4 ;
    - u1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 4000 ) N ;
    - u2 BUFx2_ASAP7_75t_R + PLACED ( 38000 22000 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 16000 30000 ) FS ;
    - u4 INVx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 36 + SHAPE FOLLOWPIN ( 0 1080 ) ( 54000 1080 ) ;
END SPECIALNETS
NETS 4 ;
    - net_a ( u1 QN ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 4000 6000 ) ( 40000 * )
      NEW M3 ( 40000 6000 ) ( * 24000 )
      NEW M2 ( 40000 6000 ) VIA23 ;
    - net_b ( u2 Y ) ( u3 A )
      ( u4 A ) + USE SIGNAL
      + ROUTED M4 ( 8000 32000 ) ( 26000 * ) VIA45 ( * 20000 )
      NEW M2 ( 52000 2000 ) RECT ( -100 -20 100 20 )
      NEW M3 TAPER ( 18000 10000 ) ( * 17000 )
      NEW M2 ( 1000 17000 ) ( 13000 * ) ;
    - clk ( PIN clk ) ( u1 CLK ) + USE CLOCK
      + ROUTED M5 ( 52000 30000 0 ) ( 44000 * ) ;
    - open_net ( u4 Y ) ;
END NETS
END DESIGN
