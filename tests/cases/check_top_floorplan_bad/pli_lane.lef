# Hand-written lane abstract for the planted-fault case of scripts/check_top_floorplan.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO pli_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pli_lane 0 0 ;
  SIZE 54.000 BY 153.000 ;
  SYMMETRY X Y ;
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 152.600 10.012 153.000 ;
    END
  END cmd_valid
  PIN fill_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 0.000 10.012 0.400 ;
    END
  END fill_credit
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 2.040 0.000 2.160 153.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 2.232 0.000 2.352 153.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 54.000 153.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 54.000 153.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 54.000 153.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 54.000 153.000 ;
  END
END pli_lane
END LIBRARY
