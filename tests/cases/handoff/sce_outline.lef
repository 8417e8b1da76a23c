# Small stand-in of the abstract of sce with the wrong outline for the hand-off checks' self-test
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sce
  FOREIGN sce 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 17.28 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.388 0 5.412 0.5 ;
    END
  END clk
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 8.084 0.5 8.116 ;
    END
  END a[0]
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 9.044 0.5 9.076 ;
    END
  END a[1]
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.3 8.084 10.8 8.108 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  5.04 0.5 5.584 15.7 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  4.048 0.5 4.592 15.7 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 16.2 ;
    LAYER M2 ;
     RECT  0 0 10.8 16.2 ;
    LAYER M3 ;
     RECT  0 0 10.8 16.2 ;
    LAYER M4 ;
     RECT  0 0 10.8 16.2 ;
    LAYER M5 ;
     RECT  0 0 10.8 16.2 ;
    LAYER M6 ;
     RECT  0 0 10.8 16.2 ;
    LAYER M7 ;
     RECT  0 0 10.8 16.2 ;
  END
END sce

END LIBRARY
