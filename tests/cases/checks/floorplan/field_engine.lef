VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO field_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN field_engine 0 0 ;
  SIZE 230.04 BY 128.52 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 229.896 64.224 230.04 64.296 ;
    END
  END clk
END field_engine

END LIBRARY
