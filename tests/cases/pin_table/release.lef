VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lstm_engine
  FOREIGN lstm_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 495.936 BY 309.96 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.328 0 5.352 0.216 ;
    END
  END clk
  PIN emb_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.736 0.216 92.76 ;
    END
  END emb_tdata[0]
  PIN out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  495.72 100.0 495.936 100.024 ;
    END
  END out_tdata[0]
  OBS
      LAYER M1 ;
        RECT  0 0 495.936 309.96 ;
  END
END lstm_engine

END LIBRARY
