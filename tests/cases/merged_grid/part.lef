VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO grid_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 60 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 8 0 12 60 ;
    END
  END VDD
END grid_part

END LIBRARY
