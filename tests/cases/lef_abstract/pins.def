VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sample_queue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209682 133920 ) ;
COMPONENTS 1 ;
    - u_sensor_interface.u_sensor_macro thermal_droop_sensor + FIXED ( 92448 4050 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -62919 ) ( 800 62919 )
        + LAYER M9 ( -6000 -62919 ) ( -4400 62919 )
        + FIXED ( 10000 66960 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -62919 ) ( 800 62919 )
        + FIXED ( 12600 66960 ) N ;
    - in_record[0] + NET in_record[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 30012 133800 ) N ;
    - in_record[64] + NET in_record[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 8076 ) N ;
    - in_record[128] + NET in_record[128] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -16 ) ( 120 16 )
        + FIXED ( 120 40000 ) N ;
    - smp_valid + NET smp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -120 -12 ) ( 120 12 )
        + FIXED ( 209562 20000 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 100012 120 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 150012 120 ) N ;
END PINS
END DESIGN
