VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sqrd_lane
  FOREIGN sqrd_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 10.8 ;
  PIN cg_test
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.008 0 1.032 0.084 ;
    END
  END cg_test
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.872 0 1.896 0.084 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.736 0 2.760 0.084 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.600 0 3.624 0.084 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2.000 0.5 2.544 10.300 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  4.000 0.5 4.544 10.300 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0.5 0.2 10.300 10.600 ;
    LAYER M2 ;
     RECT  0.5 0.2 10.300 10.600 ;
    LAYER M3 ;
     RECT  0.5 0.2 10.300 10.600 ;
    LAYER M4 ;
     RECT  0.5 0.2 10.300 10.600 ;
    LAYER M5 ;
     RECT  0.5 0.2 10.300 10.600 ;
    LAYER M6 ;
     RECT  0.5 0.2 10.300 10.600 ;
    LAYER M7 ;
     RECT  0.5 0.2 10.300 10.600 ;
  END
END sqrd_lane
END LIBRARY
