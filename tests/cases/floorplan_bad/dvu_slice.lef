VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO dvu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.008 BY 100.08 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 99.808 50.004 100.008 50.028 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.5 10.0 99.5 10.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.5 20.0 99.5 20.288 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 100.008 100.08 ;
    LAYER M7 ;
      RECT 0 0 100.008 100.08 ;
  END
END dvu_slice
END LIBRARY
