VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kythira_sf
  FOREIGN kythira_sf 0 0 ;
  CLASS BLOCK ;
  SIZE 624.996 BY 342.36 ;
  PIN mclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  293.184 0 293.216 0.069 ;
    END
  END mclk
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 167.664 0.084 167.688 ;
    END
  END req_valid
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  624.912 163.728 624.996 163.752 ;
    END
  END rsp_valid
  OBS
    LAYER M1 ;
     RECT  0 0 624.996 342.36 ;
  END
END kythira_sf
END LIBRARY
