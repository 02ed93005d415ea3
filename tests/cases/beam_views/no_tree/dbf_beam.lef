VERSION 5.8 ;
MACRO dbf_beam
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN clk_core
    DIRECTION INPUT ;
    ANTENNAPARTIALMETALAREA 0.002900 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT 0 0 1 1 ;
    END
  END clk_core
END dbf_beam
END LIBRARY
