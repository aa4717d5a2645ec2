VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO icu_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 74.52 BY 37.26 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 37.236 0 37.26 0.144 ;
    END
  END clk
END icu_tile

END LIBRARY
