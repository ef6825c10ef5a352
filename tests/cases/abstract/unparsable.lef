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
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.06 0 20.26 0.72 ;
    END
  END rst_n
  PIN tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
