VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO box
  FOREIGN box 0 0 ;
  CLASS BLOCK ;
  SIZE 10.368 BY 8.64 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 8.34 5.016 8.64 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.284 4.032 10.368 4.056 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  2.0 0 2.12 8.64 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT  0 0 10.368 3.96 ;
     RECT  0 3.96 10.368 4.128 ;
     RECT  0 4.128 10.368 8.64 ;
    LAYER M5 ;
     RECT  0 -0.2 10.368 8.268 ;
     RECT  0 8.268 4.92 8.64 ;
     RECT  5.088 8.268 10.368 8.64 ;
  END
END box

END LIBRARY
