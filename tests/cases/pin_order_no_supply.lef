VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO knickpoint_tl
  FOREIGN knickpoint_tl 0 0 ;
  CLASS BLOCK ;
  SIZE 284.04 BY 190.08 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.432 0 6.456 0.084 ;
    END
  END clk
  PIN lrx_ack_nak
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.952 0.084 47.976 ;
    END
  END lrx_ack_nak
END knickpoint_tl
END LIBRARY
