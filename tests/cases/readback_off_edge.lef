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
        RECT  11.04 19 11.064 19.5 ;
    END
  END desc_ready
  PIN desc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 19.5 12.024 20 ;
    END
  END desc_data[0]
  PIN desc_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.96 19.5 12.984 20 ;
    END
  END desc_data[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.16 0 8.184 0.5 ;
    END
  END clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.12 0 9.144 0.5 ;
    END
  END ring_clk
  PIN dec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.08 0 10.104 0.5 ;
    END
  END dec_ready
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.04 0 11.064 0.5 ;
    END
  END dec_valid
  PIN dec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 0 12.024 0.5 ;
    END
  END dec_data[0]
  PIN dec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.96 0 12.984 0.5 ;
    END
  END dec_data[1]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.92 0 13.944 0.5 ;
    END
  END ring_in_valid
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.88 0 14.904 0.5 ;
    END
  END ring_in_data[0]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.84 0 15.864 0.5 ;
    END
  END ring_out_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.8 0 16.824 0.5 ;
    END
  END ring_out_data[0]
  PIN pt_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 6.4 0.5 6.432 ;
    END
  END pt_in[0]
  PIN pt_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  29.5 6.4 30 6.432 ;
    END
  END pt_out[0]
  PIN pt_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 9.6 0.5 9.632 ;
    END
  END pt_in[1]
  PIN pt_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  29.5 9.6 30 9.632 ;
    END
  END pt_out[1]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4 1 5.6 19 ;
        RECT  24 1 25.6 19 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  14 1 15.6 19 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 30 20 ;
    LAYER M2 ;
     RECT  0 0 30 20 ;
    LAYER M3 ;
     RECT  0 0 30 20 ;
    LAYER M4 ;
     RECT  0 0 30 20 ;
    LAYER M5 ;
     RECT  0 0 30 20 ;
    LAYER M6 ;
     RECT  0 0 30 20 ;
    LAYER M7 ;
     RECT  0 0 30 20 ;
    LAYER M8 ;
     RECT  1 2 29 3.6 ;
  END
END frs
END LIBRARY
