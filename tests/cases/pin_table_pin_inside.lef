VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bira
  FOREIGN bira 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 45 ;
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20 10 20.024 10.084 ;
    END
  END apb_psel
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15 0 15.024 0.084 ;
    END
  END clk
  PIN fail_mask[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21 0.084 21.024 ;
    END
  END fail_mask[0]
  PIN fail_mask[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22 0.084 22.024 ;
    END
  END fail_mask[1]
  PIN fail_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23 0.084 23.024 ;
    END
  END fail_ready
  PIN fail_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20 0.084 20.024 ;
    END
  END fail_valid
  PIN fuse_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  29.916 20 30 20.024 ;
    END
  END fuse_data[0]
  PIN fuse_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  29.916 21 30 21.024 ;
    END
  END fuse_data[1]
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17 0 17.024 0.084 ;
    END
  END pclk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16 0 16.024 0.084 ;
    END
  END rst_n
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  24 1 25.6 44 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  26 1 27.6 44 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 30 45 ;
  END
END bira

END LIBRARY
