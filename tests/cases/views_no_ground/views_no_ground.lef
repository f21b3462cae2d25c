# Abstract of a block whose ground pins were left out
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO replica_subtractor
  FOREIGN replica_subtractor 0 0 ;
  CLASS BLOCK ;
  SIZE 184.248 BY 132.84 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.992 0 71.016 0.084 ;
    END
  END clk
  PIN rx_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 43.712 0.069 43.744 ;
    END
  END rx_tvalid
  PIN out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  184.179 53.824 184.248 53.856 ;
    END
  END out_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  179.56 2.151 181.56 131.16 ;
        RECT  172.36 2.151 174.36 131.16 ;
    END
  END VDD
END replica_subtractor

END LIBRARY
