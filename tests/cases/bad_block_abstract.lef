VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bad_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN bad_block 0 0 ;
  SIZE 4.32 BY 2.16 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 3.432 0 3.456 0.048 ;
    END
  END core_clk
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 0.720 2.096 0.752 2.160 ;
    END
  END q
  OBS
    LAYER M6 ;
      RECT 0 0 4.32 2.16 ;
    LAYER M7 ;
      RECT 0.080 0 0.112 2.16 ;
      RECT 0.200 0 0.240 2.16 ;
  END
END bad_block

END LIBRARY
