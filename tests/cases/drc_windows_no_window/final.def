VERSION 5.8 ;
DESIGN massasauga_tas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 265464 60750 ) ;
NETS 1 ;
    - net_a ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 9000 * ) ;
END NETS
END DESIGN
