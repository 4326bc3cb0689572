# pin_shift_new.lef : the same pins on a narrower die for pin_shift.py
MACRO block
  SIZE 98 BY 80 ;
  PIN a
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.000 79.916 10.024 80.000 ;
    END
  END a
  PIN b
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.500 79.916 19.524 80.000 ;
    END
  END b
END block
