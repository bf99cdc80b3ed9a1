VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO htf_sector
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 124 BY 102 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 123.976 50.000 124.000 50.024 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 123.976 58.000 124.000 58.024 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 123.976 62.000 124.000 62.024 ;
    END
  END scan_out[0]
END htf_sector

END LIBRARY
