# ============================================================================
# outline_pin_outside.lef    Slice abstract with a pin past its south edge
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ore_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 107.568 BY 140.4 ;
  PIN beat_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.968 -0.144 1.992 0.144 ;
    END
  END beat_valid
  PIN rel_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.032 0 40.056 0.288 ;
    END
  END rel_valid
  OBS
    LAYER M1 ;
      RECT 0 0 107.568 140.4 ;
  END
END ore_slice

END LIBRARY
