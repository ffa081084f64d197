VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layers_bad ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 40000 1080 )
      NEW M4 544 + SHAPE STRIPE ( 0 20000 ) ( 40000 20000 )
      NEW M3 34 + SHAPE DRCFILL ( 100 200 ) ( 600 200 )
      NEW M6 0 + SHAPE STRIPE ( 20000 20000 ) VIA67 ;
END SPECIALNETS
NETS 2 ;
    - net_ok ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 9000 * ) VIA23
      NEW M3 ( 9000 1000 ) ( * 5000 ) ;
    - net_high ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M7 ( 1000 3000 ) ( * 9000 ) VIA78
      NEW M8 ( 1000 9000 ) ( 30000 * )
      NEW M1 ( 500 500 ) RECT ( -10 -10 10 10 ) ;
END NETS
END DESIGN
