# Hand-written engine abstract with a pin shape that the check does not read, read by scripts/handoff_lef.py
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
        POLYGON  40 49.916 40.024 49.916 40.024 50 40 50 ;
    END
  END qcmd_valid
END rila_pli
END LIBRARY
