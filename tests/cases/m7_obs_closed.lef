VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 6 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 0 5.016 0.084 ;
    END
  END data_in
  OBS
    LAYER M6 ;
     RECT  0 0 10 6 ;
    LAYER M7 ;
     RECT  0 0 10 6 ;
    LAYER M8 ;
     RECT  0 0 10 6 ;
  END
END small_block
END LIBRARY
