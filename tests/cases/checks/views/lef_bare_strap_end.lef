VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO hondara_mtx
  FOREIGN hondara_mtx 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 5.4 ;
  SYMMETRY X Y ;
  PIN log_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.064 5.316 8.088 5.4 ;
    END
  END log_valid
  PIN stim_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.688 0.084 2.712 ;
    END
  END stim_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.728 0 2.272 1 ;
    END
    PORT
      LAYER M7 ;
        RECT 1.728 4.4 2.272 5.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 5.728 0 6.272 1 ;
    END
  END VSS
  OBS
    LAYER M4 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M5 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M6 ;
      RECT 2.989 3.2 4.075 3.232 ;
      RECT 4.021 4.992 8.099 5.024 ;
    LAYER M7 ;
      RECT 1.728 0 2.272 5.4 ;
      RECT 5.728 0 6.272 5.4 ;
      RECT 4.032 3.189 4.064 5.035 ;
  END
END hondara_mtx

END LIBRARY
