VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pin_antennas_bad
  FOREIGN pin_antennas_bad 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.16 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 0 9.9 0.8 10.1 ;
    END
  END a
  PIN ghost
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.16 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 0 14.9 0.8 15.1 ;
    END
  END ghost
  PIN spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 0 4.9 0.8 5.1 ;
    END
  END spare
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 19.2 9.9 20 10.1 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT 2 0 4 20 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT 16 0 18 20 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 20 20 ;
  END
END pin_antennas_bad

END LIBRARY
