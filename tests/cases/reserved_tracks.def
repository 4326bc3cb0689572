VERSION 5.8 ;
DESIGN reserved_tracks ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 640 1000 ) ;
TRACKS X 16 DO 10 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 15 STEP 64 LAYER M7 ;
NETS 1 ;
- n1
  + ROUTED M7 ( 80 100 ) ( 80 900 ) ;
END NETS
END DESIGN
