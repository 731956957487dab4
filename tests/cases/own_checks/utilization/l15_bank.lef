VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l15_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15 0 15.024 0.1 ;
    END
  END clk
END l15_bank

END LIBRARY
