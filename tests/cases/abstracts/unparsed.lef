VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bad_block
  FOREIGN bad_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN desc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    PORT
      LAYER M4 ;
        RECT  0 4.008 0.084 4.032 ;
    END
  END desc_valid
  PIN disp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 4.008 20 4.032 ;
    END
  END disp_valid
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M7 ;
     RECT  0 0 1.000 10 ;
     RECT  2.000 0 3.000 10 ;
     RECT  3.000 0 20 4.000 ;
     RECT  3.000 6.000 20 10 ;
  END
END bad_block

END LIBRARY
