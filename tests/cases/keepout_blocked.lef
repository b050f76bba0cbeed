# ----------------------------------------------------------------------------
# keepout_blocked.lef
# Abstract with Metal1 over the keep-out and Metal5 supply pins
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO az_focuser
  FOREIGN az_focuser 0 0 ;
  CLASS BLOCK ;
  SIZE 2019.84 BY 1262.52 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1011.74 1261.8 1011.94 1262.52 ;
    END
  END core_clk
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2019.12 900.53 2019.84 900.73 ;
    END
  END m_axis_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT  10.08 100 2009.76 102 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT  10.08 152.92 2009.76 154.92 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2019.84 1262.52 ;
    LAYER Metal2 ;
     RECT  0 252.504 2019.84 1262.52 ;
     RECT  0 0 1767.336 252.504 ;
    LAYER Metal3 ;
     RECT  0 252.504 2019.84 1262.52 ;
     RECT  0 0 1767.336 252.504 ;
    LAYER Metal4 ;
     RECT  0 0 2019.84 1262.52 ;
    LAYER Metal5 ;
     RECT  0 0 2019.84 1262.52 ;
    LAYER TopMetal1 ;
     RECT  0 0 2019.84 1262.52 ;
  END
END az_focuser
END LIBRARY
