# Hand-written engine abstract with planted faults, read by scripts/handoff_lef.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rila_pli
  FOREIGN rila_pli 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN qcmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40 49.916 40.024 50 ;
    END
  END qcmd_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  99.916 20 100 20.024 ;
    END
  END res_valid
  PIN ring_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 30 0.084 30.024 ;
    END
  END ring_in[0]
  PIN fill_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  60 0 60.024 0.084 ;
    END
  END fill_ready
  PIN breq_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50 20 50.024 20.084 ;
    END
  END breq_valid
  PIN spare_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70 0 70.024 0.084 ;
    END
  END spare_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0 10 100 10.544 ;
      LAYER M9 ;
        RECT  10 0 11.6 50 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  20 0 21.6 50 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 100 50 ;
    LAYER M2 ;
     RECT  0 0 100 50 ;
    LAYER M4 ;
     RECT  0 0 100 50 ;
    LAYER M5 ;
     RECT  0 0 100 50 ;
    LAYER M6 ;
     RECT  0 0 100 50 ;
    LAYER M7 ;
     RECT  0 0 100 50 ;
    LAYER M9 ;
     RECT  0 0 100 50 ;
  END
END rila_pli
END LIBRARY
