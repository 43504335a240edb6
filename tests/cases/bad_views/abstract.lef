# Abstract of bad_block with desc_valid on the east edge, disp_valid left out and a pin the netlist lacks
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
  PIN desc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.272 1.068 4.32 1.092 ;
    END
  END desc_valid
  PIN ack_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.008 2.112 1.032 2.16 ;
    END
  END ack_valid
  PIN spare
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.016 0 2.040 0.048 ;
    END
  END spare
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 0 0.4 4.32 0.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 0 1.4 4.32 1.8 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 4.32 2.16 ;
  END
END bad_block

END LIBRARY
