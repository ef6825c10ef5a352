# Same abstract as the reference, with the pins, ports and rectangle corners in
# another order, numbers in another form, and another blockage
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 2000 ;
END UNITS

MACRO hogfish
  CLASS BLOCK ;
  FOREIGN hogfish 0.000 0.000 ;
  SIZE 60.480 BY 52.920 ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  40.1 4.34 50.1 8.34 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  50.1 48.34 40.1 44.34 ;
    END
  END VSS
  PIN tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6772 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  40.220 52.200 40.420 52.920 ;
    END
  END tdo
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 2.9016 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT 0 26.36 0.72 26.56 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.06 0.0 20.26 0.72 ;
    END
  END rst_n
  PIN eligible_queue[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  59.76 12.2 60.48 12.4 ;
    END
  END eligible_queue[4]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  10.4 4.34 20.4 8.34 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  10.4 44.34 20.4 48.34 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 60.48 52.92 ;
    LAYER Metal2 ;
     RECT  0 0 60.48 52.92 ;
    LAYER Metal3 ;
     RECT  0 0 60.48 52.92 ;
  END
END hogfish

END LIBRARY
