VERSION 5.8 ;
DESIGN wires ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - kept ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M5 ( 3000 2000 ) ( * 6400 ) ;
    - joined ( c Y ) ( d A ) ( e B ) + USE SIGNAL
      + ROUTED M2 ( 1000 4000 ) ( 2000 * )
      NEW M3 ( 2000 4000 ) ( * 5000 ) VIA23 ;
END NETS
END DESIGN
