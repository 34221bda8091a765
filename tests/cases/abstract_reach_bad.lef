VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  FOREIGN abstract_case 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN covered
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  2.98 0 3.18 1.5 ;
    END
  END covered
  PIN beside_wide
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  8.26 0 8.46 1.5 ;
    END
  END beside_wide
  PIN clear
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  14.02 0 14.22 1.5 ;
    END
  END clear
  OBS
    LAYER Metal4 ;
     RECT  1 0.8 6 19 ;
     RECT  8.68 0.3 11 19 ;
     RECT  12 1.74 19 19 ;
    LAYER Metal5 ;
     RECT  1 1 19 19 ;
  END
END abstract_case

END LIBRARY
