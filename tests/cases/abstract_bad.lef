# ==============================================================================
# abstract_bad.lef : block abstract that breaks the hand-off rules
# ==============================================================================
#
# scripts/check_abstract.py must fail on it against abstract_bad.def: in_data[1]
# is missing, in_valid stands one track off its place, VSS has no pin, M3 has
# no obstruction and M8 has one.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rxb
  FOREIGN rxb 0 0 ;
  CLASS BLOCK ;
  SIZE 24 BY 12 ;
  PIN cfg_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 0 12.024 0.084 ;
    END
  END cfg_clk
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.168 0 3.192 0.084 ;
    END
  END clk_core
  PIN host_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  23.916 4.128 24 4.152 ;
    END
  END host_valid
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.608 0.084 4.632 ;
    END
  END in_data[0]
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.176 0.084 4.2 ;
    END
  END in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  1.328 1.08 1.872 10.8 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 24 12 ;
    LAYER M2 ;
     RECT  0 0 24 12 ;
    LAYER M4 ;
     RECT  0 0 24 12 ;
    LAYER M5 ;
     RECT  0 0 24 12 ;
    LAYER M6 ;
     RECT  0 0 24 12 ;
    LAYER M7 ;
     RECT  0 0 24 12 ;
    LAYER M8 ;
     RECT  0 0 24 12 ;
  END
END rxb

END LIBRARY
