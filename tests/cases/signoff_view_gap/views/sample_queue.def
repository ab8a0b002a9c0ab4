VERSION 5.8 ;
DESIGN sample_queue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209682 133920 ) ;
END DESIGN
