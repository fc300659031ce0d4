VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dcc
  FOREIGN dcc 0 0 ;
  CLASS BLOCK ;
  SIZE 147.96 BY 207.36 ;
  PIN miss_req_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.000 0 40.024 0.192 ;
    END
  END miss_req_valid[0]
  PIN mem_cmd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.768 60.000 147.96 60.024 ;
    END
  END mem_cmd_valid
  PIN pt_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  147.768 190.000 147.96 190.024 ;
    END
  END pt_req_valid
  PIN ahb_sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.000 0 10.024 0.192 ;
    END
  END ahb_sel
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  7.48 1.071 9.08 206.289 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 147.96 207.36 ;
    LAYER M2 ;
     RECT  0 0 147.96 207.36 ;
    LAYER M3 ;
     RECT  0 0 147.96 182.36 ;
     RECT  0 182.36 122.96 207.36 ;
    LAYER M4 ;
     RECT  0 0 147.96 182.36 ;
     RECT  0 182.36 122.96 207.36 ;
    LAYER M5 ;
     RECT  0 0 147.96 207.36 ;
    LAYER M7 ;
     RECT  0 0 147.96 100 ;
  END
END dcc
END LIBRARY
