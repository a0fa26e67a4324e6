VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hawthorn_nse
  FOREIGN hawthorn_nse 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10.08 ;
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.004 9.916 5.028 10 ;
    END
  END m_axis_tvalid
  PIN sample_bus_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 4.992 0.084 5.016 ;
    END
  END sample_bus_in[0]
  PIN sample_bus_out[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.916 4.992 20 5.016 ;
    END
  END sample_bus_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0 1.2 20 2.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  0 7.2 20 8.8 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
    LAYER M4 ;
     RECT  0.084 0 19.916 10 ;
     RECT  0 0 0.084 4.992 ;
     RECT  0 5.016 0.084 10 ;
     RECT  19.916 0 20 4.992 ;
     RECT  19.916 5.016 20 10 ;
    LAYER M5 ;
     RECT  0 0 20 10 ;
    LAYER M6 ;
     RECT  0 0 20 10 ;
    LAYER M7 ;
     RECT  0 0 12 10 ;
     RECT  12 0 20 10 ;
  END
END hawthorn_nse

END LIBRARY
