# ------------------------------------------------------------------
# routed.def
# Three routed nets on M1 to M4
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zaurak_tpf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
NETS 3 ;
    - net_a ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1215 ) ( 9000 * )
      NEW M2 ( 1000 1215 ) VIA12
      NEW M2 ( 9000 1215 ) VIA12 ;
    - net_b ( u_b Y ) ( u_c A ) ( u_d A ) + USE SIGNAL
      + ROUTED M3 ( 9000 1215 ) ( * 7000 )
      NEW M3 ( 9000 7000 ) ( 15000 * )
      NEW M2 ( 9000 1215 ) VIA23
      NEW M3 ( 9000 7000 ) VIA34
      NEW M4 ( 9000 7000 ) ( 15000 * )
      NEW M3 ( 15000 7000 ) VIA34
      NEW M2 ( 15000 7000 ) RECT ( -9 -9 9 9 ) ;
    - net_c ( u_c Y ) ( u_e A ) + USE CLOCK
      + ROUTED M2 ( 15000 1215 ) ( 19000 * )
      NEW M1 ( 15000 1215 ) VIA12
      NEW M1 ( 19000 1215 ) VIA12 ;
END NETS
END DESIGN
