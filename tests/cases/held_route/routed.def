VERSION 5.8 ;
DESIGN held ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 10500 10500 ) ( 12500 * )
      NEW M3 ( 12500 10500 ) ( * 13500 )
      NEW M2 ( 12500 10500 ) VIA23 ;
END NETS
END DESIGN
