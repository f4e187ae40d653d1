VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hpt_slice
  FOREIGN hpt_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 10.8 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.000 10.770 1.024 10.800 ;
    END
  END core_clk
  PIN cpl_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.432 10.770 1.456 10.800 ;
    END
  END cpl_valid
  PIN cfg_threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.864 10.770 1.888 10.800 ;
    END
  END cfg_threshold[0]
  PIN cfg_threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.296 10.770 2.320 10.800 ;
    END
  END cfg_threshold[1]
  PIN cfg_threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.728 10.770 2.752 10.800 ;
    END
  END cfg_threshold[2]
  PIN cpl_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.160 10.770 3.184 10.800 ;
    END
  END cpl_ready
  PIN mwr_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.592 10.770 3.616 10.800 ;
    END
  END mwr_addr[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 1.000 10.800 1.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 2.000 10.800 2.288 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.800 10.800 ;
  END
END hpt_slice

END LIBRARY
