# ---------------------------------------------------------------------------
# cut.lef : the same technology with M8 left in
# ---------------------------------------------------------------------------
VERSION 5.8 ;

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
END M7


LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.08 ;
  WIDTH 0.04 ;
END M8


END LIBRARY
