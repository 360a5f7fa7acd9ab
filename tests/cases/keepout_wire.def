VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 163080 163080 ) ;
NETS 1 ;
    - crossing
      + ROUTED M2 ( 40000 81540 ) ( 70000 81540 ) ;
END NETS
END DESIGN
