VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sample_queue
  FOREIGN sample_queue 0 0 ;
  CLASS BLOCK ;
  SIZE 209.682 BY 133.92 ;
  PIN in_record[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30 133.68 30.024 133.92 ;
    END
  END in_record[0]
  PIN in_record[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.064 0.24 8.088 ;
    END
  END in_record[64]
  PIN in_record[128]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 39.984 0.24 40.016 ;
    END
  END in_record[128]
  PIN smp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  209.442 19.988 209.682 20.012 ;
    END
  END smp_valid
  PIN axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100 0 100.024 0.24 ;
    END
  END axi_awvalid
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150 0 150.024 0.24 ;
    END
  END clk_core
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  11.8 4.041 13.4 129.879 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 209.682 133.92 ;
    LAYER M2 ;
     RECT  0 0 209.682 133.92 ;
    LAYER M3 ;
     RECT  0 0 209.682 133.92 ;
    LAYER M4 ;
     RECT  0 0 209.682 133.92 ;
    LAYER M5 ;
     RECT  0 0 209.682 133.92 ;
    LAYER M7 ;
     RECT  0 0 209.682 133.92 ;
    LAYER M8 ;
     RECT  0 0 209.682 133.92 ;
    LAYER M9 ;
     RECT  0 0 209.682 133.92 ;
  END
END sample_queue
END LIBRARY
