VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rse_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 364392 363960 ) ;
PINS 2 ;
    - desc0_valid + NET desc0_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 45612 363918 ) N ;
    - evt_valid + NET evt_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 181980 ) N ;
END PINS
NETS 2 ;
    - desc0_valid ( PIN desc0_valid ) ;
    - evt_valid ( PIN evt_valid ) ;
END NETS
END DESIGN
