VERSION 5.8 ;
MACRO case
  CLASS BLOCK ;
  SIZE 100.0 BY 50.0 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 10.0 0.0 10.2 0.72 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 11.0 0.0 11.2 0.72 ;
    END
  END b
END case
END LIBRARY
