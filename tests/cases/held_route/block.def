VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN held ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
    - u1 BUFx2_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u2 BUFx2_ASAP7_75t_R + PLACED ( 12500 13500 ) N ;
    - far BUFx2_ASAP7_75t_R + PLACED ( 90000 90000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 0 ) ;
END SPECIALNETS
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL ;
    - b ( u1 A ) ( far Y ) + USE SIGNAL
      + ROUTED M2 ( 10500 12500 ) ( 19000 * )
      NEW M2 ( 19000 12500 ) ( * 12700 0 )
      NEW M1 ( 10500 12500 ) VIA12
      NEW M2 ( 19000 12500 ) RECT ( -23 -9 0 9 ) ;
    - c ( far A ) + USE SIGNAL
      + ROUTED M2 ( 90000 90000 ) ( 91000 * ) ;
END NETS
END DESIGN
