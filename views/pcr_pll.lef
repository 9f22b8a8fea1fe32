VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pcr_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pcr_pll 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN clk_core
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 16.416 0.000 16.440 0.600 ;
    END
  END clk_core
  PIN clk_axi
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 16.896 0.000 16.920 0.600 ;
    END
  END clk_axi
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.376 0.000 17.400 0.600 ;
    END
  END lock
  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.856 0.000 17.880 0.600 ;
    END
  END reset
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 18.336 0.000 18.360 0.600 ;
    END
  END ref_clk
  PIN fb_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.816 0.000 18.840 0.600 ;
    END
  END fb_div[0]
  PIN fb_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.296 0.000 19.320 0.600 ;
    END
  END fb_div[1]
  PIN fb_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.776 0.000 19.800 0.600 ;
    END
  END fb_div[2]
  PIN fb_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.256 0.000 20.280 0.600 ;
    END
  END fb_div[3]
  PIN fb_div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.736 0.000 20.760 0.600 ;
    END
  END fb_div[4]
  PIN fb_div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.216 0.000 21.240 0.600 ;
    END
  END fb_div[5]
  PIN fb_div[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.696 0.000 21.720 0.600 ;
    END
  END fb_div[6]
  PIN fb_div[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.176 0.000 22.200 0.600 ;
    END
  END fb_div[7]
  PIN out_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.656 0.000 22.680 0.600 ;
    END
  END out_div[0]
  PIN out_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.136 0.000 23.160 0.600 ;
    END
  END out_div[1]
  PIN out_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.616 0.000 23.640 0.600 ;
    END
  END out_div[2]
  PIN out_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.096 0.000 24.120 0.600 ;
    END
  END out_div[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 7.712 0.000 8.288 30.000 ;
        RECT 23.712 0.000 24.288 30.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 15.712 0.000 16.288 30.000 ;
        RECT 31.712 0.000 32.288 30.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 16.000 30.000 ;
      RECT 24.600 0.000 40.000 30.000 ;
      RECT 16.000 1.200 24.600 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 16.000 30.000 ;
      RECT 24.600 0.000 40.000 30.000 ;
      RECT 16.000 1.200 24.600 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 16.000 30.000 ;
      RECT 24.600 0.000 40.000 30.000 ;
      RECT 16.000 1.200 24.600 30.000 ;
  END
END pcr_pll

END LIBRARY
