VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gyor_ipu
  FOREIGN gyor_ipu 0 0 ;
  CLASS BLOCK ;
  SIZE 211.68 BY 132.3 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.012 0.084 3.036 ;
    END
  END clk
  PIN pair_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  211.596 61.284 211.68 61.308 ;
    END
  END pair_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  200.96 2.151 202.56 130.149 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  195.56 2.151 197.16 130.149 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  2.16 2.16 209.52 130.14 ;
  END
END gyor_ipu

END LIBRARY
