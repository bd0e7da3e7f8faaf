VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_small
  FOREIGN views_small 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 4.000 0.024 4.024 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 6.000 0.024 6.024 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.976 5.000 10.000 5.024 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  0.000 1.000 10.000 1.096 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  0.000 2.000 10.000 2.096 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0.500 0.500 9.500 9.500 ;
  END
END views_small

END LIBRARY
