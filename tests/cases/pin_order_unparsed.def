VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN knickpoint_tl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 284040 190080 ) ;
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6444 42 ) N ;
    - lrx_ack_nak + NET lrx_ack_nak + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 )
        + FIXED ( 42 47964 ) N ;
END PINS
END DESIGN
