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
  PIN scan_up_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 1.000 0 1.018 0.144 ;
    END
  END scan_up_in[0]
  PIN scan_up_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 1.200 37.116 1.218 37.26 ;
    END
  END scan_up_out[0]
  PIN scan_up_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 1.500 0 1.518 0.144 ;
    END
  END scan_up_in[1]
  PIN scan_up_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 1.700 37.116 1.718 37.26 ;
    END
  END scan_up_out[1]
  PIN scan_up_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.000 0 2.018 0.144 ;
    END
  END scan_up_in[2]
  PIN scan_up_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.200 37.116 2.218 37.26 ;
    END
  END scan_up_out[2]
  PIN scan_up_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.500 0 2.518 0.144 ;
    END
  END scan_up_in[3]
  PIN scan_up_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.700 37.116 2.718 37.26 ;
    END
  END scan_up_out[3]
  PIN scan_up_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.000 0 3.018 0.144 ;
    END
  END scan_up_in[4]
  PIN scan_up_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.200 37.116 3.218 37.26 ;
    END
  END scan_up_out[4]
  PIN scan_up_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.500 0 3.518 0.144 ;
    END
  END scan_up_in[5]
  PIN scan_up_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.700 37.116 3.718 37.26 ;
    END
  END scan_up_out[5]
  PIN scan_up_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.000 0 4.018 0.144 ;
    END
  END scan_up_in[6]
  PIN scan_up_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.200 37.116 4.218 37.26 ;
    END
  END scan_up_out[6]
  PIN scan_up_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.500 0 4.518 0.144 ;
    END
  END scan_up_in[7]
  PIN scan_up_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.700 37.116 4.718 37.26 ;
    END
  END scan_up_out[7]
  PIN scan_down_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 5.000 37.116 5.018 37.26 ;
    END
  END scan_down_in[0]
  PIN scan_down_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 5.200 0 5.218 0.144 ;
    END
  END scan_down_out[0]
  PIN scan_down_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 5.500 37.116 5.518 37.26 ;
    END
  END scan_down_in[1]
  PIN scan_down_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 5.700 0 5.718 0.144 ;
    END
  END scan_down_out[1]
  PIN scan_down_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.000 37.116 6.018 37.26 ;
    END
  END scan_down_in[2]
  PIN scan_down_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.200 0 6.218 0.144 ;
    END
  END scan_down_out[2]
  PIN scan_down_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.500 37.116 6.518 37.26 ;
    END
  END scan_down_in[3]
  PIN scan_down_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.700 0 6.718 0.144 ;
    END
  END scan_down_out[3]
  PIN scan_down_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 7.000 37.116 7.018 37.26 ;
    END
  END scan_down_in[4]
  PIN scan_down_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 7.200 0 7.218 0.144 ;
    END
  END scan_down_out[4]
  PIN scan_down_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 7.500 37.116 7.518 37.26 ;
    END
  END scan_down_in[5]
  PIN scan_down_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 7.700 0 7.718 0.144 ;
    END
  END scan_down_out[5]
  PIN scan_down_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.000 37.116 8.018 37.26 ;
    END
  END scan_down_in[6]
  PIN scan_down_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.200 0 8.218 0.144 ;
    END
  END scan_down_out[6]
  PIN scan_down_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.500 37.116 8.518 37.26 ;
    END
  END scan_down_in[7]
  PIN scan_down_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.700 0 8.718 0.144 ;
    END
  END scan_down_out[7]
END icu_tile

END LIBRARY
