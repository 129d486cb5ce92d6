VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO frs
  FOREIGN frs 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  19.2 1 20.8 19 ;
        RECT  9.2 1 10.8 19 ;
    END
  END VDD
  PIN desc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.08 19.5 10.104 20 ;
    END
  END desc_valid
  PIN desc_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.28 19.5 11.304 20 ;
    END
  END desc_ready
  PIN pt_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 5.028 0.5 5.052 ;
    END
  END pt_in[0]
  OBS
    LAYER M1 ;
     RECT  0 0 30 20 ;
  END
END frs

END LIBRARY
