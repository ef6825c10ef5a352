VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hogfish
  FOREIGN hogfish 0 0 ;
  CLASS BLOCK ;
  SIZE 60.48 BY 52.92 ;
  OBS
    LAYER Metal1 ;
     RECT  0 0 60.48 52.92 ;
    LAYER Metal2 ;
     RECT  0 0 19.85 52.92 ;
     RECT  20.47 0 60.48 52.92 ;
    LAYER Metal3 ;
     RECT  0.93 0 59.55 52.92 ;
    LAYER TopMetal2 ;
     RECT  0 0 8.4 52.92 ;
     RECT  22.4 0 38.1 52.92 ;
     RECT  52.1 0 60.48 52.92 ;
  END
END hogfish

END LIBRARY
