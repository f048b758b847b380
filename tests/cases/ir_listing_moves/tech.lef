# ============================================================================
# tech.lef    Layers M4 to M6 and one fixed via
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M4

LAYER V4
  TYPE CUT ;
END V4

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END M5

LAYER V5
  TYPE CUT ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
END M6

VIA VIA45 DEFAULT
  LAYER M4 ;
    RECT -0.052 -0.012 0.052 0.012 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M5 ;
    RECT -0.060 -0.023 0.060 0.023 ;
END VIA45

END LIBRARY
