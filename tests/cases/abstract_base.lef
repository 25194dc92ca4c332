# Written for the project: a two-layer block abstract, the base revision
# of scripts/keep_abstract_obstructions.py's bad input (abstract_below.lef).
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tdu_block
  FOREIGN tdu_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20.0 BY 10.0 ;
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.000 9.712 4.024 10.000 ;
    END
  END din
  OBS
    LAYER M1 ;
     RECT  2.16 0.256 17.84 10.0 ;
    LAYER M2 ;
     RECT  2.16 0.256 17.84 10.0 ;
  END
END tdu_block

END LIBRARY
