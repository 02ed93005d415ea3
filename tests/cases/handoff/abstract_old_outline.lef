# An abstract of an older, taller outline
# expect: differs from the die
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dbf_beam
  FOREIGN dbf_beam 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 130 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3614 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  89.9 119 90.1 120 ;
    END
  END clk_core
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  84.9 119 85.1 120 ;
    END
  END rst_n
  PIN sym_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.6559 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  79.9 119 80.1 120 ;
    END
  END sym_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  17 0 23 120 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  57 0 63 120 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 120 ;
  END
END dbf_beam
END LIBRARY
