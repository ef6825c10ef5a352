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
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 1.4508 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 26.36 0.72 26.56 ;
    END
  END clk
  PIN eligible_queue[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6772 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  59.76 12.2 60.48 12.4 ;
    END
  END eligible_queue[4]
  PIN tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.22 52.2 40.42 52.92 ;
    END
  END tdo
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  10.4 44.34 20.4 48.34 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  10.4 4.34 20.4 8.34 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  40.1 44.34 50.1 48.34 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  40.1 4.34 50.1 8.34 ;
    END
  END VSS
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
