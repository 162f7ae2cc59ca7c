VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sqrd
  FOREIGN sqrd 0 0 ;
  CLASS BLOCK ;
  SIZE 32.4 BY 32.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.008 0 1.032 0.084 ;
    END
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.872 0 1.896 0.084 ;
    END
  END din
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.600 0 3.624 0.084 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.000 0.5 2.544 31.900 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4.000 0.5 4.544 31.900 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0.5 0.2 31.900 32.200 ;
    LAYER M2 ;
     RECT  0.5 0.2 31.900 32.200 ;
    LAYER M3 ;
     RECT  0.5 0.2 31.900 32.200 ;
    LAYER M4 ;
     RECT  0.5 0.2 31.900 32.200 ;
    LAYER M5 ;
     RECT  0.5 0.2 31.900 32.200 ;
    LAYER M6 ;
     RECT  0.5 0.2 31.900 32.200 ;
    LAYER M7 ;
     RECT  0.5 0.2 31.900 32.200 ;
  END
END sqrd
END LIBRARY
