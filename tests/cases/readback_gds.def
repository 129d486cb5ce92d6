VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -9000 ) ( 800 9000 )
        + LAYER M9 ( -10800 -9000 ) ( -9200 9000 )
        + FIXED ( 20000 10000 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 10092 19750 ) N ;
    - desc_ready + NET desc_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 11052 19750 ) N ;
    - pt_in[0] + NET pt_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 5040 ) N ;
END PINS
NETS 3 ;
    - desc_valid ( PIN desc_valid ) ;
    - desc_ready ( PIN desc_ready ) ;
    - pt_in[0] ( PIN pt_in[0] ) ;
END NETS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
END DESIGN
