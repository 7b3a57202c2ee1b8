VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO iecc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 214.436 BY 97.47 ;
  PIN us_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.928 97.23 20.952 97.47 ;
    END
  END us_req_valid
  PIN us_req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.216 97.23 21.240 97.47 ;
    END
  END us_req_ready
END iecc
END LIBRARY
