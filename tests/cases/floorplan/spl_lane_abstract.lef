VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO spl_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 140.000 BY 140.000 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
      RECT 0.000 70.000 0.024 70.048 ;
    END
  END core_clk
  PIN line_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 139.976 10.000 140.000 10.048 ;
    END
  END line_valid
  PIN skew_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 70.000 139.976 70.048 140.000 ;
    END
  END skew_valid
END spl_lane

END LIBRARY
