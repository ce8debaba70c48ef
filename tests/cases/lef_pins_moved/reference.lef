# ------------------------------------------------------------------
# reference.lef   two pins of a block view, as released
# ------------------------------------------------------------------
VERSION 5.8 ;
MACRO massasauga_tas
  CLASS BLOCK ;
  SIZE 265.464 BY 60.75 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.912 60.666 126.936 60.75 ;
    END
  END core_clk
  PIN txd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.048 0 150.072 0.084 ;
    END
  END txd_valid
END massasauga_tas
END LIBRARY
