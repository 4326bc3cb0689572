# pin_shift_bad.lef : the two pins swapped for pin_shift.py
MACRO block
  SIZE 100 BY 80 ;
  PIN a
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.000 79.916 30.024 80.000 ;
    END
  END a
  PIN b
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.000 79.916 20.024 80.000 ;
    END
  END b
END block
