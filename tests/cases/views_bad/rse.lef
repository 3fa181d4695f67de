# ======================================================================
# rse.lef  abstract with faults for the views abstract check
# ======================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rse
  FOREIGN rse 0 0 ;
  CLASS BLOCK ;
  SIZE 400.00 BY 140.00 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  399.28 70.00 400.00 70.20 ;
    END
  END core_clk
  PIN bb_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.00 139.28 20.20 140.00 ;
    END
  END bb_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT  30.00 2.00 33.20 138.00 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 400.00 140.00 ;
    LAYER TopMetal1 ;
     RECT  0 0 400.00 140.00 ;
    LAYER TopMetal2 ;
     RECT  0 0 400.00 140.00 ;
  END
END rse

END LIBRARY
