VERSION 5.8 ;
MACRO reserved_tracks
  CLASS BLOCK ;
  SIZE 0.64 BY 1.0 ;
  OBS
    LAYER M6 ;
     RECT  0 0 0.64 1.0 ;
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
     RECT  0.064 0 0.160 1.0 ;
     RECT  0.256 0 0.352 1.0 ;
     RECT  0.448 0 0.544 1.0 ;
  END
END reserved_tracks
END LIBRARY
