VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rds_scanner
  FOREIGN rds_scanner 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.904 29.8 9.928 30 ;
    END
  END core_clk
  PIN refresh_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.8 12.992 20 13.016 ;
    END
  END refresh_ready
  PIN refresh_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.8 14.144 20 14.168 ;
    END
  END refresh_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.288 29.8 10.312 30 ;
    END
  END ring_clk
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.056 29.8 11.08 30 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.248 29.8 11.272 30 ;
    END
  END ring_out_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.56 2.151 6.16 27.849 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  12.16 2.151 13.76 27.849 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 30 ;
    LAYER M2 ;
     RECT  0 0 20 30 ;
    LAYER M3 ;
     RECT  0 0 20 30 ;
    LAYER M4 ;
     RECT  0 0 20 30 ;
    LAYER M5 ;
     RECT  0 0 20 30 ;
    LAYER M6 ;
     RECT  0 0 20 30 ;
    LAYER M7 ;
     RECT  0 0 20 30 ;
    LAYER M8 ;
     RECT  0 0 20 30 ;
    LAYER M9 ;
     RECT  0 0 20 30 ;
  END
END rds_scanner
END LIBRARY
